# Global routing layers for the tile

set_routing_layers -signal Metal2-Metal4

# Reserve Metal2 for pin access, since crowding it slows detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
