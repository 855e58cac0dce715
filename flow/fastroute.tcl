# GLOBAL ROUTING LAYERS
# Signals stay on Metal2 to Metal5, under the partition's TopMetal1 grid.
# Metal2 carries the cells' pin access and Metal3 most local wiring, so the
# router reserves more of them than of the upper layers. Metal2 keeps 45%
# rather than 35%, because it also carries the north-south buses in the side
# columns, which overflowed at 35% once the outline was shrunk to 52%.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
