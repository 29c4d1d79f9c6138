# ROUTING LAYERS OF SINGLE NETS
proc route_nets_on_layers {names layers} {
    set_net_routing -layers $layers $names
}
