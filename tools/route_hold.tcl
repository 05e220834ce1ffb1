# ============================================================================
# route_hold.tcl : laypnr holds long nets to their guides' layers
# ============================================================================

# Layer range of each held net, a dict of net name and min-max. The global
# router, the repairs and detailed_route keep to it as far as they can.
proc hold_net_layers {layers_by_net} {
    dict for {name layers} $layers_by_net {
        set_net_routing -layers $layers [get_nets $name]
    }
}

proc release_net_layers {names} {
    set_net_routing -reset [get_nets $names]
}

# The held nets are routed first and give way last. The call keeps its
# timing. With -no_timing the held nets also keep clear of their
# neighbours, and their capacitance a micron then parts from that of the
# other nets, which one value a layer cannot follow.
proc route_held_nets {names args} {
    detailed_route {*}$args -first_nets $names
    report_net_routing -violators
}
