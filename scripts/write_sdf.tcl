source flow/settings.tcl

proc verdict {text code} {
    puts "write_sdf: $text"
    exit $code
}

# INPUTS
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
    verdict "FAIL, CORNER must be slow or fast" 1
}
set corner $::env(CORNER)
foreach name {DEF SPEF SDF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict "FAIL, $name is not given" 1
    }
}
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set sdf_file $::env(SDF)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : $func_sdc}]
set libs [set ${corner}_libs]
foreach file [concat $lef_files $libs [list $def_file $spef_file $sdc_file]] {
    if {![file exists $file] || [file size $file] == 0} {
        verdict "FAIL, no $file" 1
    }
}

# ROUTED LAYOUT
set_thread_count 4
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file

# The timer leaves the arcs from a flop's reset pin untimed unless asked, and
# the SDF would give them no delay. The reset paths are what the simulation
# is about, so they are timed.
set sta_preset_clear_arcs_enabled 1
read_spef $spef_file

# PARASITICS
# Drivers without a load (spare cells, unused SRAM outputs and inputs) have
# no wire to extract. Any other driver left out would be written with no
# wire delay.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set annotation [split $text \n]
set first [lsearch -regexp $annotation {Found \d+ unannotated drivers}]
if {$first < 0} {
    verdict "FAIL, the parasitic annotation report could not be read" 1
}
set bare {}
foreach line [lrange $annotation $first+1 end] {
    set name [string trim $line]
    if {[string match Found* $name]} {
        break
    }
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    verdict "FAIL, $spef_file leaves [llength $bare] loaded drivers unannotated: [lrange $bare 0 4]" 1
}

# DELAYS
file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -no_timestamp -no_version $sdf_file
if {![file exists $sdf_file] || [file size $sdf_file] == 0} {
    verdict "FAIL, no $sdf_file written" 1
}
verdict "PASS, $sdf_file at the $corner corner from $def_file and $spef_file" 0
