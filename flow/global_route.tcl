source flow/settings.tcl
set ::clock_tree_built 1
load_stage clock_tree $flow_sdc {slow fast}

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
# The route stops on any overflow, and the map tells where. A route that
# ends clean writes no map, so the map of an earlier run is removed first.
file delete -force $report_dir/global_route_congestion.rpt
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_unrepaired

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
