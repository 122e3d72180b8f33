# GLOBAL ROUTING CAPACITY
# Metal2 keeps the largest reserve, 30% as at the top, for the cells' pin access from
# Metal1. The others keep only a small reserve, because Metal2 to Metal4 are the only
# signal layers. A reserve of 40%, kept before for the detailed router's speed, left
# global routing 2 tracks over on Metal3 once the east edge strap was in (Partition
# route 4); detailed routing takes 13 s.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
