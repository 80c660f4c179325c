# nerite_htf global route setup

source $::env(FLOW_DIR)/nerite_htf/tile_antennas.tcl

# Metal5 over the macros
# The global router gives the top routing layer no capacity over a macro
# whose obstructions reach the layer below it: with Metal2 to Metal5 no
# route could cross a tile or an SRAM from west to east, although the
# tile's abstract leaves Metal5 open (run R08). With TopMetal1 in the range
# at no capacity, Metal5 keeps its tracks over the macros and TopMetal1
# takes no route. The range returns to Metal2-Metal5 once the global route
# is written (global_route_done.tcl), so that the detailed router stays
# under TopMetal1, which carries the supply straps.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
