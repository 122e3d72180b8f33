# GLOBAL ROUTING CAPACITY
# Metal2 is derated most because detailed routing slows down where it is crowded. The
# others keep only a small reserve, because Metal2 to Metal4 are the only signal layers.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
