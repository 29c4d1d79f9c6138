source flow/settings.tcl
source flow/eco1_settings.tcl
set ::clock_tree_built 1
set flow_dir $eco1_flow_dir
set report_dir $flow_dir/reports
load_stage eco1_patch $flow_sdc {slow fast}

# PARASITICS
# Sign-off's own extraction of the patched layout, one file a corner.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_PARASITICS)/[dict get $corner_names $corner].spef
}
report_stage eco1_before

# REPAIR
# The cells of the release keep their masters and places: repair may only
# add buffers and size the cells that the patch added. Every cell that
# stands now is locked, so only new cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells {eco1_* *_block*}]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $eco1_hold_margin
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/eco1_drc.rpt -verbose 1
puts "eco1: [check_antennas -report_file $report_dir/eco1_antennas.rpt] antenna violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage eco1

check_names
save_stage eco1
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco1.v
