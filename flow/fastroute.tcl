# GLOBAL ROUTING LAYERS
# Signals stay on Metal2 to Metal5, under the partition's TopMetal1 grid.
# Metal2 carries the cells' pin access and Metal3 most local wiring, so the
# router reserves more of them than of the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
