source flow/settings.tcl
set ::clock_tree_built 1
load_stage global_route $flow_sdc {slow fast}

# ROUTE
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/detail_route_drc.rpt -verbose 1

# ANTENNAS
# Diodes go in only where the route left a net over the ratio, and the
# touched nets are routed again.
if {[check_antennas -report_file $report_dir/detail_route_antennas.rpt] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $report_dir/detail_route_drc.rpt -verbose 1
}
puts "detail_route: [check_antennas -report_file $report_dir/detail_route_antennas.rpt] antenna violations"

save_stage detail_route
