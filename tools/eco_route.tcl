# DETAILED ROUTE OF A METAL-ONLY CHANGE
# laypnr routes only the nets without wires and keeps the others, moving
# them only to make way. -bridge_antennas cures antenna violations with metal
# alone and -no_timing keeps repeaters out, so no cell is added. The check
# afterwards counts the markers left in its report, and check_wiring the
# opens and dead ends.
detailed_route -bridge_antennas -no_timing -verbose 1 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(ECO_DRC)
file delete $::env(ECO_DRC)
detailed_route -check_only -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $::env(ECO_DRC)
if {![file exists $::env(ECO_DRC)]} {
    fail "the router wrote no report of violations"
}
set source [open $::env(ECO_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
set opens [check_wiring]
