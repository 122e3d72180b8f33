# GLOBAL ROUTING CAPACITY
# The top keeps less of Metal2 in reserve than the partition. The columns beside the
# accumulator tables carry the south partitions' links north, and Metal2 and Metal4 are
# the only upright signal layers there.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
