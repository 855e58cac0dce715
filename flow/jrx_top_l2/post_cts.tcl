# REPAIR BEHIND THE TREE
# The constraints are read again, so that the budgets count from the mean
# arrival behind the tree, the clock ports' loads are split for the fanout
# limit, and the lanes' clock pins are balanced against the top's flops on
# global routes, first at the fast corner (lane_clock.tcl) and then at the
# slow one. Setup is then repaired at both corners on the same estimates,
# and the new cells legalized. Hold is repaired once, behind the global
# route, on the balanced tree, as in the full link, where a repair here
# while the lanes still ran early put 1,600 hold buffers on the buses.
source $::env(PROJECT)/flow/tree_constraints.tcl
source [file join [file dirname [info script]] port_clock_loads.tcl]
source [file join [file dirname [info script]] .. jrx_top lane_clock.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
balance_lane_clocks
source [file join [file dirname [info script]] lane_clock_slow.tcl]
balance_lane_clocks_slow
estimate_parasitics -global_routing
repair_timing_helper -setup
detailed_placement
check_placement -verbose
