# nerite_htf global route setup

source $::env(FLOW_DIR)/nerite_htf/tile_antennas.tcl

# Route Metal2 to Metal5
# Metal5 keeps its capacity over the tiles because the tile's view has no
# Metal4 obstruction and the floorplan blocks Metal4 with an obstruction of
# its own (tile_route_lef.tcl).
set_routing_layers -signal Metal2-Metal5
