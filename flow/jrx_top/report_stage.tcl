# STAGE REPORT
# Slack in one mode (SIGNOFF_MODE) at both corners, and the clock arrivals
# that the budgets rest on: the mean at the top's flops, and at each
# partition's core_clk pin with the insertion delay that the lane's timing
# view adds behind it.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_DB)

# Extracted wires come as one SPEF for each corner, at that corner's RC. They
# are read before the constraints as well as after them, as sign-off reads
# them, because the register that a budget counts from is chosen from the
# arrivals that stand while the constraints are read.
set parasitics $::env(STAGE_PARASITICS)
proc read_extracted {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(STAGE_SPEF_$corner)
    }
}
if {$parasitics ni {placement global_routing}} {
    read_extracted
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_RC)
if {[info exists ::env(STAGE_ESTIMATES)]} {
    source $::env(STAGE_ESTIMATES)
}
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
    set source $parasitics
} else {
    read_extracted
    set source "[file tail $::env(STAGE_SPEF_slow)] (slow), [file tail $::env(STAGE_SPEF_fast)] (fast)"
}
puts "stage [file rootname [file tail $::env(STAGE_DB)]] in $::env(SIGNOFF_MODE), parasitics from $source"

# CELLS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set count 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        incr buffers
    }
}
puts [format "cells %d (%d buffers, inverters and delay cells), standard-cell area %.0f um2" $count $buffers $area]

# SLACK
foreach corner $corners {
    puts [format "setup %s: WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
    puts [format "hold %s: WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# CLOCK ARRIVALS
source [file join [file dirname [info script]] lane_clock.tcl]
foreach corner $corners {
    foreach clock {core_clk reg_clk} {
        set arrivals [lmap pin [top_flop_pins $clock] {clock_arrival $pin $corner $clock}]
        puts [format "clock %s %s: top flops %.3f ns mean of %d, %.3f to %.3f ns" $corner $clock \
            [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}] [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    set lane_lib [lsearch -inline -glob $::env([string toupper $corner]_LIBS) */jrx_lane_$corner.lib]
    set offsets [lane_clock_offsets $corner $lane_lib]
    foreach lane [lane_names] {
        lassign [dict get $offsets $lane] at_pin insertion flops offset
        puts [format "lane %s %s: core_clk pin %.3f ns, view insertion %.3f ns, lane flops %.3f ns, %+.3f ns from the top's mean" \
            $corner $lane $at_pin $insertion $flops $offset]
    }
}

# WORST PATHS
if {[info exists ::env(STAGE_ENDPOINTS)]} {
    source $::env(PROJECT)/flow/endpoint_slack.tcl
    write_endpoint_slack $::env(STAGE_ENDPOINTS)
}
report_checks -path_delay max -scene slow -format end -group_path_count 10
report_checks -path_delay min -scene fast -format end -group_path_count 10
report_checks -path_delay max -scene slow
report_checks -path_delay min -scene fast
