source flow/settings.tcl
load_stage detail_place $flow_sdc {slow fast}

# BANK CLOCKS
# A level that names a bank clock buffer gives each bank one, which drives
# the macro and its pin registers (flow/bank_clock.tcl).
if {$bank_clock_buffer ne ""} {
    source flow/bank_clock.tcl
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}$clock_tree_options
if {$bank_clock_buffer ne ""} {
    bank_clock_attach
}

# The port budgets count from the tree's mean arrival, so the constraints
# are read again over the built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_skew -digits 3

# SRAM CLOCKS
# Each bank must see its edge with its read-data registers, or the read
# path and the hold at the SRAM inputs pay for the difference. A bank hung
# above its registers' leaves on purpose may lead them further.
set lead_limit [expr {$bank_clock_buffer eq "" ? $clock_skew_limit : $bank_clock_lead_limit}]
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $macro]
    set bank [string map {[ \\[ ] \\]} [string range $name 0 [string first .u_sram $name]-1]]
    set clock_pin [get_pins $name/A_CLK]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells $bank.read_data*] -filter "name == CLK"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $registers}]
    puts [format "clock_tree: %s clocked %.3f ns after its read-data registers" $name $offset]
    if {$offset > $clock_skew_limit || $offset < -$lead_limit} {
        error "the clock of $name is $offset ns away from its read-data registers"
    }
}

# REPAIR
# Both corners are loaded, so hold is repaired at the fast one as well.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage clock_tree

save_stage clock_tree
