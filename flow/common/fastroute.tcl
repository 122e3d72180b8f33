# GLOBAL ROUTING CAPACITY
# Metal2 keeps the largest reserve, 20%, for the cells' pin access from Metal1; detailed
# routing takes well under a minute with it. Metal3 and Metal4 keep only a small reserve,
# because Metal2 to Metal4 are the only signal layers, and Metal3, the only horizontal one,
# is no pin layer. With 30% and 10%, other placements of the same netlist ended one to four
# tracks over, on Metal3 and in the band where the lanes reach the snapshot (Partition
# route 5).
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
