# GLOBAL ROUTING LAYERS
# The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for its
# supply straps. The crossbar's east-west nets ride on Metal3 and Metal5, so
# these keep more of their tracks than in the partition. TopMetal1 loses a
# share to the strip's straps. At 0.3 on Metal3 the edges over capacity all
# lay beside the via stacks of the strip's TopMetal1 straps, where the
# stacks already take their tracks as obstructions, while the detailed
# router finished every top run with no violation. The trunks on Metal3 and
# Metal5 are long straight wires with vias only at the repeater in each
# column, so these layers keep 15% and 10%; at 25% on Metal3 one edge beside
# a strap's via stack stayed a track over once the lane outputs had their
# buffers (runs/top-route-4.rst), and at 20% one edge among the trunks of
# column 3 once the crossbar had its clock gates (runs/power-2.rst). At 0.65
# on Metal2 the last edges
# over capacity were vertical, where each lane's bus halves rise into its
# station; Metal2 keeps 55%, as in the partition.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15
