# CLOCK NETS OVER THE CLOCK-PATH TRANSITION
# Lists the nets of a routed database whose clock pins exceed the
# constraints' clock-path transition bound at the slow corner, with the
# extraction spread as for the hand-off views (flow/views_spef.tcl). The
# metal stage drives each listed net through a spare buffer. It runs in
# OpenROAD, from the database's DEF, in a session of its own that saves
# nothing. CLOCK_SLEW_START names the database without its extension and
# CLOCK_SLEW_OUT the list, a line a net: net, driver pin, worst pin, ns.
source flow/settings.tcl
source flow/clock_slew.tcl

set start $::env(CLOCK_SLEW_START)
set out $::env(CLOCK_SLEW_OUT)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $start.def
set ::clock_tree_built 1
read_sdc $func_sdc

set spef [file rootname $out].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set scale [dict get $rc_spread slow]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $spef
read_spef $spef

set limit [sdc_clock_slew_limit $func_sdc]
set slews [clock_pin_slews]
set nets {}
foreach entry $slews {
    lassign $entry name slew
    if {$slew <= $limit} {
        break
    }
    set net [get_nets -of_objects [get_pins $name]]
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name]} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock_slew_nets: $net_name has [llength $driver] driving pins"
        }
        dict set nets $net_name [list $net_name [get_full_name $driver] $name [format %.4f $slew]]
    }
}
set file [open $out w]
foreach line [dict values $nets] {
    puts $file [join $line \t]
}
close $file
lassign [lindex $slews 0] worst_pin worst_slew
puts [format "clock_slew_nets: %d clock pins, worst %s %.4f ns against %.3f ns; %d nets over" \
    [llength $slews] $worst_pin $worst_slew $limit [dict size $nets]]
foreach line [dict values $nets] {
    puts "clock_slew_nets: [join $line { }]"
}
