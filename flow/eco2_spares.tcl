source flow/settings.tcl
source flow/eco_steps.tcl
source flow/spares.tcl
source flow/eco2_settings.tcl
set ::clock_tree_built 1
set flow_dir $eco2_start_dir
load_stage $eco2_start_stage $flow_sdc {slow fast}
set flow_dir $eco2_flow_dir
set report_dir $flow_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_cells [eco_start_cells]
eco_open

set grid [spare_grid]
set spares [spare_clusters $grid]
puts "eco2: [llength $grid] clusters, [llength $spares] cells added"

# LEGALIZE
eco_legalize $start_cells
check_placement -verbose

set far [report_clusters $grid eco2]
puts "eco2: $far clusters more than 20 um from their grid point"

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
            && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr moved
    }
}
puts "eco2: $moved start cells moved or resized"

# ROUTE
eco_route [eco_touched_nets $start_cells] eco2

# FILL
eco_fill
estimate_parasitics -global_routing
report_stage eco2

check_names
save_stage eco2
write_verilog -remove_cells [get_lib_cells $fill_cells] $flow_dir/eco2.v
