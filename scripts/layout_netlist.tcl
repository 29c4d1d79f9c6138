source flow/settings.tcl
set_thread_count 4

# The netlist of a layout stage, for a stage that wrote none.
set layout $::env(NETLIST_LAYOUT)
if {![file exists $layout]} {
    puts "layout_netlist: FAIL, no $layout"
    exit 1
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $layout
}
write_verilog $::env(NETLIST)
puts "layout_netlist: [llength [[ord::get_db_block] getInsts]] instances of [file tail $layout] in $::env(NETLIST)"
