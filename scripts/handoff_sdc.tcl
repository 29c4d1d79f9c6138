# LIBRARIES AND NETLIST
foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design ibfb

# HAND-OFF SDC
# The file must load with the timer's own commands alone, so source is
# disabled before it is read.
proc source {args} {
    error "source $args: the file reads another file"
}
with_output_to_variable messages {
    set ::failed [catch {read_sdc $::env(CHECK_SDC)} ::reason]
}
puts -nonewline $messages
if {$::failed} {
    puts "handoff_sdc: FAIL, $::reason"
    exit 1
}

# CONSTRAINTS AS READ
write_sdc -no_timestamp $::env(CHECK_READBACK)
set results [open $::env(CHECK_RESULTS) w]
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        puts $results "message\t$line"
    }
}
foreach port [get_ports *] {
    puts $results "port\t[get_full_name $port]\t[get_property $port direction]"
}

# REFERENCE PINS
# Each reference must be the clock pin of a rising-edge register of its
# clock. The SRAMs do not count as registers of the tree.
set file [open $::env(CHECK_READBACK)]
set referenced [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $file]]]
close $file
foreach clock [all_clocks] {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
            dict set sinks [get_full_name $pin] 1
        }
    }
    foreach words $referenced {
        regexp {\{([^\}]*)\}} $words -> name
        if {[dict exists $sinks $name]} {
            puts $results "register\t[get_name $clock]\t$name"
        }
    }
}
puts $results "end"
close $results
puts "handoff_sdc: loaded $::env(CHECK_SDC)"
