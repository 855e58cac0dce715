# REPAIR BEHIND THE TREE
# Setup and hold are repaired at both corners against the budgets as they
# stand once the tree is built, and the new cells legalized.
source $::env(PROJECT)/flow/tree_constraints.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
