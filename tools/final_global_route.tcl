# FINAL GLOBAL ROUTE
# The incremental routes after each repair leave a few gcell edges one track
# over the adjusted capacity (GRT-9010), which only a full route negotiates
# away. The repaired design is therefore routed once more from scratch, and
# the guides for the detailed router are written again from that route.
# Where the timing-driven order of the nets still leaves edges over, a route
# without timing follows; the routed repair works on the extracted wires
# later.
proc full_route {args} {
    utl::teeStringBegin
    global_route -congestion_iterations 100 -allow_congestion -verbose {*}$args
    set text [utl::teeStringEnd]
    regexp {GRT-9010} $text
}

# POWER RECOVERY
# Where the level sets RECOVER_POWER_MARGIN, the setup slack beyond that
# margin on the global routes goes back into smaller cells and fewer
# buffers before the final route.
if {[info exists ::env(RECOVER_POWER_MARGIN)]} {
    estimate_parasitics -global_routing
    repair_timing -recover_power 100 -setup_margin $::env(RECOVER_POWER_MARGIN)
    detailed_placement
    check_placement
}

puts "final global route"
if {[full_route]} {
    puts "final global route without timing"
    full_route -critical_nets_percentage 0
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
