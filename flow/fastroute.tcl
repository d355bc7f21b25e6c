# Global routing layers

# capacity held back per layer
# The bands between the SRAM rows run short of vertical tracks first, so Metal2 and Metal4 keep less in hand than the
# horizontal layers.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.2

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
