# ESTIMATES FROM THE EXTRACTION RULES
# laypnr's estimates go by set_wire_rc and set_layer_rc alone unless the
# extraction rules are named (EST-0322). With the platform's layer values,
# the trunks of the top's clock tree came out 0.25 ns later at global route
# than the routed extraction found them, and the lanes' clock pins were
# balanced against that. Named here, placement and global-route estimates
# follow the rules of the final extraction.
set_extraction_rules_file $::env(RCX_RULES)

# Estimates from the global routes with one set of rules, for a figure that
# needs one corner's RC, such as the lanes' clock arrivals at the fast corner.
proc estimate_with_rules {rules} {
    set_extraction_rules_file $rules
    estimate_parasitics -global_routing
}
