source flow/settings.tcl
load_stage scan_stitch

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# REPAIR
# The scan links add a load to every flop output, so limits are mended once
# more. Setup is repaired against ideal clocks before the tree is built.
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage detail_place
check_setup -verbose > $report_dir/detail_place_check_setup.rpt

save_stage detail_place
