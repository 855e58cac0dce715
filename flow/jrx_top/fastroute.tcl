# GLOBAL ROUTING LAYERS
# The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for its
# supply straps. The crossbar's east-west nets ride on Metal3 and Metal5, so
# these keep more of their tracks than in the partition. TopMetal1 loses a
# share to the strip's straps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
