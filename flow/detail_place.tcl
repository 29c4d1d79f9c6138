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
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/detail_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_limits.rpt
check_setup -verbose > $report_dir/detail_place_check_setup.rpt
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage detail_place
