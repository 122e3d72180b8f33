# GLOBAL ROUTING CAPACITY
# Metal2 is derated most because detailed routing slows down where it is crowded.
# Metal3 stays light since there is no Metal5 for signals to spill onto.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
