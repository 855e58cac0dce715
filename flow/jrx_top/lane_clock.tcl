# LANE CLOCK ARRIVALS
# A lane's flops see core_clk at its pin's arrival plus the insertion delay
# of its own tree, which its timing view gives as min_clock_tree_path and
# max_clock_tree_path tables over the pin's slew. The midpoint of the two,
# for a rising edge, moved by the mean's distance from it that the lane's
# flow writes beside the view (NAME.mean), is taken as the lane's insertion
# delay. Without that distance the gated registers, which come late, put
# the lanes 0.15 ns early at the slow corner.
proc lane_view_insertion {lib slew} {
    set mean_file [file rootname $lib].mean
    if {![file exists $mean_file]} {
        error "lane clock: no mean arrival beside $lib"
    }
    set channel [open $mean_file]
    set offset [string trim [read $channel]]
    close $channel
    if {![string is double -strict $offset]} {
        error "lane clock: $mean_file holds no number"
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        error "lane clock: no core_clk pin in $lib"
    }
    set values {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row]} {
            error "lane clock: no ${kind}_clock_tree_path on core_clk in $lib"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "lane clock: no index of $template in $lib"
        }
        set index [split $index ,]
        set row [split $row ,]
        set value [lindex $row end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            if {$slew <= $x1 || $i == [llength $index] - 1} {
                set y0 [lindex $row [expr {$i - 1}]]
                set y1 [lindex $row $i]
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0 + $offset}
}

# A pin's arrival is midway between its early and late arrival, so that the
# derates cancel.
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "lane clock: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# The clock pins of a clock's flops in the top, the partitions left out.
proc top_flop_pins {clock} {
    set block [ord::get_db_block]
    lmap pin [all_registers -clock_pins -clock $clock] {
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
        set pin
    }
}

# The partitions, by name.
proc lane_names {} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "jrx_lane"} continue
        $inst getName
    }]
}

# Each lane's arrival at its flops against the mean of the top's flops at
# one corner, as a dict of lane to {pin insertion flops offset}, with the
# top's mean under the key top.
proc lane_clock_offsets {corner lane_lib} {
    set arrivals [lmap pin [top_flop_pins core_clk] {clock_arrival $pin $corner core_clk}]
    set top [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set offsets [dict create top $top]
    foreach lane [lane_names] {
        set pin [get_pins $lane/core_clk]
        set at_pin [clock_arrival $pin $corner core_clk]
        set insertion [lane_view_insertion $lane_lib [get_property $pin slew_max_rise]]
        set flops [expr {$at_pin + $insertion}]
        dict set offsets $lane [list $at_pin $insertion $flops [expr {$flops - $top}]]
    }
    return $offsets
}

# LANE CLOCK BALANCE
# The tree builder takes each lane's insertion delay from its view, but it
# balances on estimates, and a lane whose flops come out early against the
# top's costs hold buffers on its bus, while the SerDes ports, whose nets
# are held, cannot be padded at all. So the clock is timed on global
# routes, and each lane whose flops run early at the fast corner, where
# hold is judged, gets buffers in front of its core_clk pin, one at a time,
# as long as the slow corner stays within the bound below. A buffer adds
# about 0.1 ns at the slow corner and 0.04 ns at the fast one. Estimated
# with the platform's layer values, the trunks to the top's flops came out
# 0.3 ns late and this step put 24 buffers in; with the extraction rules
# (estimate_rules.tcl) the lanes lie within 0.06 ns and it adds none.
#
# Each corner's offset is estimated with that corner's RC, maximum at slow and
# minimum at fast. Estimated with the maximum at both, lanes 2 and 3 looked
# 0.06 ns early at the fast corner and each got a buffer, and once routed
# they came out 0.19 ns late at the slow corner.
proc lane_offsets {lane} {
    set offsets {}
    foreach corner {slow fast} rules [list $::env(RC_MAX_RULES) $::env(RC_MIN_RULES)] {
        estimate_with_rules $rules
        lappend offsets [lindex [dict get [lane_clock_offsets $corner [dict get $::lane_libs $corner]] $lane] 3]
    }
    estimate_with_rules $::env(RCX_RULES)
    return $offsets
}
proc balance_lane_clocks {} {
    set delay_cell sg13g2_buf_2
    set tolerance 0.02      ;# fast corner, ns
    set slow_limit 0.3      ;# lanes late at the slow corner, ns
    set ::lane_libs [dict create \
        slow [lsearch -inline -glob $::env(SLOW_LIB_FILES) */jrx_lane_slow.lib] \
        fast [lsearch -inline -glob $::env(FAST_LIB_FILES) */jrx_lane_fast.lib]]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set added 0
    foreach lane [lane_names] {
        set offsets [lane_offsets $lane]
        puts [format "lane clock: %s %+.3f ns slow, %+.3f ns fast from the top's mean" $lane {*}$offsets]
        set step {0.1 0.04}
        for {set count 0} {$count < 8} {incr count} {
            lassign $offsets slow fast
            if {$fast > -$tolerance || $slow + [lindex $step 0] > $slow_limit} break
            set pin [[$block findInst $lane] findITerm core_clk]
            set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
            set y [expr {[[$pin getBBox] yMax] / $dbu + 3.0}]
            global_route -start_incremental
            set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $lane/core_clk] \
                -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay -location [list $x $y]]
            [$block findInst [get_full_name $buffer]] setDoNotTouch 1
            detailed_placement
            global_route -end_incremental -allow_congestion
            estimate_parasitics -global_routing
            set before $offsets
            set offsets [lane_offsets $lane]
            set step [lmap now $offsets was $before {expr {$now - $was}}]
            puts [format "lane clock: %s with %d more %s, %+.3f ns slow, %+.3f ns fast" $lane [expr {$count + 1}] \
                $delay_cell {*}$offsets]
            incr added
        }
    }
    puts "lane clock: $added $delay_cell added in front of the partitions' clock pins"
}
