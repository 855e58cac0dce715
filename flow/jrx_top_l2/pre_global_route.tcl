source [file join [file dirname [info script]] .. jrx_top pre_global_route.tcl]

# LANE CLOCKS AT THE SLOW CORNER
# Once more after the full link's second balance (lane_clock_slow.tcl).
source [file join [file dirname [info script]] lane_clock_slow.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
balance_lane_clocks_slow
global_connect
detailed_placement
check_placement -verbose
