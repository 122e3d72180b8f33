# GLOBAL ROUTING CAPACITY
# The top keeps less of Metal2 in reserve than the partition. The columns beside the
# accumulator tables carry the south partitions' links north, and Metal2 and Metal4 are
# the only upright signal layers there. Nearly all that global routing left over its
# capacity was upright; at a reserve of 30% four draws of the placement ended 10 to 134
# tracks over, at 20% 5 to 20 (Top route 7). Detailed routing takes under a minute.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
