# REPAIR ON EXTRACTED WIRES
# laypnr's repair_routed_timing extracts the routed wires, repairs setup and
# hold at both corners, routes the changes and keeps a round only if it
# gained. The hold margin is the flow's ROUTED_HOLD_MARGIN.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
