# nerite_htf after the global route

# Back to the signal layers of the top (see global_route.tcl)
set_routing_layers -signal Metal2-Metal5
