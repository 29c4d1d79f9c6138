# CLOCK MARGINS
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OPERATING CONDITIONS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# SLEW LIMITS
# Data nets stay below the 0.64 ns point of the cells' delay tables and the
# SRAM pins' own 0.595 ns, and clock pins at the 0.15 ns that the tree keeps
# at typical, at every corner.
set_max_transition 0.595 [current_design]
set_max_transition -clock_path 0.15 [all_clocks]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SLICES AND MARKER
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 2.8 [get_ports slice_data*]
set_input_delay {*}$core_edge -min 0.0 [get_ports slice_data*]
set_input_delay {*}$core_edge -max 3.5 [get_ports rev_marker]
set_input_delay {*}$core_edge -min 0.0 [get_ports rev_marker]

# KICKS
set_output_delay {*}$core_edge -max 2.8 [get_ports {kick_data* kick_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {kick_data* kick_valid}]

# REGISTER PORT
set port_edge [at_mean_arrival reg_clk]
set_input_delay {*}$port_edge -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_edge -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$port_edge -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {reg_ack reg_rdata*}]

# SCAN CHAINS
# Chains 0 to 5 are stitched in the clk domain and chains 6 and 7 in the
# reg_clk domain.
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set port_scan_in {scan_in[6] scan_in[7]}
set port_scan_out {scan_out[6] scan_out[7]}
set_input_delay {*}$core_edge -max 2.0 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$port_edge -max 2.0 [get_ports $port_scan_in]
set_input_delay {*}$port_edge -min 0.0 [get_ports $port_scan_in]
set_output_delay {*}$port_edge -max 2.0 [get_ports $port_scan_out]
set_output_delay {*}$port_edge -min 0.0 [get_ports $port_scan_out]

# RESETS
# Both resets assert asynchronously. Their release is retimed by a reset
# synchronizer in each domain (bypassed only under scan_mode), so the port
# paths are bounded to one core period instead of being timed to an edge.
# The zero delay on each reset's own clock only marks the port as timed.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay {*}$port_edge 0.0 [get_ports reg_rst_n]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. Only two-flop synchronizers and words
# held stable under their handshake cross, so every crossing is bounded to
# one core period, the least time between a word settling and its
# synchronized qualifier being seen, and has no hold relation.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
