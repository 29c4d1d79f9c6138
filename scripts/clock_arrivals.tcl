source flow/settings.tcl

# INPUTS
set corner $::env(CORNER)
set sdc_file $::env(ARRIVALS_SDC)
set output_file $::env(ARRIVALS)
foreach file [concat $lef_files [set ${corner}_libs] [list $::env(ROUTED_DEF) $::env(ARRIVALS_SPEF) $sdc_file]] {
    if {![file exists $file] || [file size $file] == 0} {
        error "clock_arrivals: no $file"
    }
}

# ROUTED LAYOUT
# Only this corner's libraries are loaded, as for the clock figures.
set_thread_count 4
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(ARRIVALS_SPEF)

# A clock driver that the SPEF leaves out would be timed without its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [regexp -inline {Found \d+ unannotated drivers\.?\n(.*?)Found \d+ partially} $annotation]
if {![llength $listed]} {
    error "clock_arrivals: the parasitic annotation report could not be read"
}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
foreach name [split [lindex $listed 1] \n] {
    set name [string map {\\ {}} [string trim $name]]
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$name in $clock_ports || ([llength $pin] && [get_property $pin clocks] ne "")} {
        error "clock_arrivals: $::env(ARRIVALS_SPEF) leaves the clock driver $name unannotated"
    }
}

# REGISTER CLOCK PINS
# Each rising-edge register counts with the midpoint of its early and late
# clock arrival. The SRAMs and any cell that passes the clock on, such as a
# clock gate, are no sinks of the tree and are left out.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [lindex [$clock waveform] 0]
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set passes 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output clocks] ne ""} {
                set passes 1
            }
        }
        if {$passes} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "clock_arrivals: $name does not reach [get_full_name $pin]"
        }
        lappend lines [format "%s\t%s\t%s\t%.6f" $corner $name [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]]
        incr count
    }
    if {$count == 0} {
        error "clock_arrivals: $name reaches no register"
    }
    puts "clock_arrivals: $corner $name, $count register clock pins"
}

set file [open $output_file w]
puts $file [join $lines \n]
close $file
