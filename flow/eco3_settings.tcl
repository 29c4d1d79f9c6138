# ECO 3
# Release 1.2's routed database is rewired in metal and vias alone.
set eco3_start_dir build/eco2/flow
set eco3_start_stage eco2
set eco3_flow_dir build/eco3/flow

# ROUTING
# The changed nets are routed on Metal2 to Metal4, below the power grid's
# layers. Every other net that has wire on those layers, or vias onto them,
# is held as it is. A net that only loses a pin keeps its wire, and the
# router trims the branch. Metal3 as the top would save the masks of Via3
# and Metal4, but every net that carries address bit 2 has wire on Metal4.
set eco3_route_layers Metal2-Metal4
set eco3_fixed_layers {Metal5 TopMetal1 TopMetal2}

# The detailed router may leave the global route's layers, so the changed
# nets need a layer range of their own. Only the layout tool in use can set
# one, and its command stands with the tools.
proc route_nets_on_layers {names layers} {
    error "eco3: the layout tool in use sets no layer range for single nets"
}
if {[info exists ::env(LAYOUT_ECO_OPTIONS)]} {
    source $::env(LAYOUT_ECO_OPTIONS)
}

# SEARCH
# Levels of logic below the address registers in which the decode looks
# for nets that carry a product of address bits.
set eco3_decode_levels 3
set eco3_max_fanout 8
