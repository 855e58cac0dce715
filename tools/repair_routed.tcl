# REPAIR ON EXTRACTED WIRES
# laypnr's repair_routed_timing extracts the routed wires, repairs setup and
# hold at both corners, routes the changes and keeps a round only if it
# gained. It extracts with one set of rules for both corners, so it runs
# twice: with the slow corner's maximum capacitance, which setup needs, and
# then with the fast corner's minimum, which hold needs. The margins are
# the flow's ROUTED_SETUP_MARGIN and ROUTED_HOLD_MARGIN.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RC_MAX_RULES)]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RC_MIN_RULES)]
