# ECO 1
# The kick mask is patched into the routed database of release 1.0, which
# the release flow leaves in flow_dir.
set eco1_flow_dir build/eco1/flow
set eco1_netlist build/eco1/synth/ibfb.v
set eco1_hold_margin $eco_hold_margin
# Farthest leaf, in um, that a new flop joins before a branch is copied for
# it. The clk flops already use 0.136 of the 0.15 ns skew limit, so new clk
# flops go to the leaves that have room, wherever these are. The reg_clk
# leaves have room for 11 flops in all and its skew is 0.054 ns, so its
# flops get copied branches near their logic.
set leaf_reach {clk 600.0 reg_clk 150.0}
set leaf_distance_weight 0.0002    ;# ns of arrival that a um of distance counts as
