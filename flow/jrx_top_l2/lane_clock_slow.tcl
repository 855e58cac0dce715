# LANE CLOCKS AT THE SLOW CORNER
# The full link's balance (lane_clock.tcl) stops once a lane's flops are
# within 0.02 ns of the top's mean at the fast corner. Here that left both
# lanes 0.14 ns early at the slow corner, and the SerDes inputs, whose nets
# are held and whose budget counts from the mean, missed setup at the
# lanes' sd_data pins by 0.10 ns on the global routes. With one buffer
# each, lane 0 stayed 0.032 ns early and its sd_data inputs missed by
# 0.02 ns on the extracted wires. So a lane more than 0.01 ns early at the
# slow corner gets one more buffer in front of its core_clk pin, one at a
# time, as long as its flops stay within 0.1 ns late at the fast corner.
# The lane's inputs held at least 0.145 ns at the fast corner in that
# layout, so they can take that much.
proc balance_lane_clocks_slow {} {
    set delay_cell sg13g2_buf_2
    set slow_target -0.01   ;# ns
    set fast_limit 0.1      ;# ns
    set ::lane_libs [dict create \
        slow [lsearch -inline -glob $::env(SLOW_LIB_FILES) */jrx_lane_slow.lib] \
        fast [lsearch -inline -glob $::env(FAST_LIB_FILES) */jrx_lane_fast.lib]]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    foreach lane [lane_names] {
        set offsets [lane_offsets $lane]
        set step {0.1 0.04}
        for {set count 0} {$count < 4} {incr count} {
            lassign $offsets slow fast
            if {$slow >= $slow_target || $fast + [lindex $step 1] > $fast_limit} break
            set pin [[$block findInst $lane] findITerm core_clk]
            set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
            set y [expr {[[$pin getBBox] yMax] / $dbu + 3.0}]
            global_route -start_incremental
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $lane/core_clk] \
                -buffer_name ${lane}_clock_slow -net_name ${lane}_clock_slow -location [list $x $y]]
            [$block findInst [get_full_name $buffer]] setDoNotTouch 1
            detailed_placement
            global_route -end_incremental -allow_congestion
            estimate_parasitics -global_routing
            set before $offsets
            set offsets [lane_offsets $lane]
            set step [lmap now $offsets was $before {expr {$now - $was}}]
            puts [format "lane clock slow: %s with %d more %s, %+.3f ns slow, %+.3f ns fast" $lane [expr {$count + 1}] \
                $delay_cell {*}$offsets]
            incr added
        }
    }
    puts "lane clock slow: $added $delay_cell added for the slow corner"
}
