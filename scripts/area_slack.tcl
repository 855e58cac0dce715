# SESSION
# Both corners as the stage reports set them, on placement estimates. The
# session writes nothing back.
define_corners slow fast
foreach lib $::env(AREA_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(AREA_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(AREA_DB)
set ::clock_tree_built 1
read_sdc $::env(AREA_SDC)
set_propagated_clock [all_clocks]
source $::env(AREA_RC)
set block [ord::get_db_block]
set group $::env(AREA_GROUP)

proc read_list {file} {
    set channel [open $file]
    set entries [read $channel]
    close $channel
    if {![llength $entries]} {
        error "area slack: $file lists no cell"
    }
    return $entries
}

# BUFFERS OUT
# One name a line. remove_buffers with no instance takes out every buffer,
# the clock tree's too, so the list must name each one. It also keeps a
# buffer whose neighbour is marked dont_touch, such as the hold delay in
# front of an output's port cell, so the marks are lifted first.
if {[info exists ::env(AREA_REMOVE)]} {
    set names [read_list $::env(AREA_REMOVE)]
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        error "area slack: $group names [llength $names] cells, of which [llength $cells] are in the design"
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    remove_buffers $cells
    set left [lmap name $names {
        if {[$block findInst $name] eq "NULL"} continue
        set name
    }]
    if {[llength $left]} {
        error "area slack: $group kept [llength $left] of its [llength $names] buffers: [lrange $left 0 9]"
    }
    puts "area slack $group: [llength $names] buffers removed"
}

# CELLS BACK TO THEIR SIZE
# Pairs of instance and master
if {[info exists ::env(AREA_RESIZE)]} {
    set pairs [read_list $::env(AREA_RESIZE)]
    foreach {name master_name} $pairs {
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "area slack: $group has no cell $name or master $master_name"
        }
        if {![$inst swapMaster $master]} {
            error "area slack: $name takes no $master_name"
        }
    }
    puts "area slack $group: [expr {[llength $pairs] / 2}] cells back to their size"
}

estimate_parasitics -placement

# SLACK AND LIMITS
puts [format "session %s: setup_wns %.4f setup_tns %.4f setup_failing %d hold_wns %.4f hold_tns %.4f hold_failing %d slew %d capacitance %d fanout %d" \
    $group [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [sta::endpoint_violation_count max] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

report_checks -path_delay max -scene slow -format end -group_path_count 10
report_checks -path_delay min -scene fast -format end -group_path_count 10
report_checks -path_delay max -scene slow

# CLOCK ARRIVALS
# Each pin's arrival is midway between its early and late arrival, so that
# the derates cancel, as in the stage reports.
if {[info exists ::env(AREA_CLOCK)]} {
    set flop_pins {}
    set sram_pins {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins $pin
        } else {
            lappend flop_pins $pin
        }
    }
    proc arrivals {pins corner} {
        lmap pin $pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "area slack: no rising arrival of core_clk at [get_full_name $pin]"
            }
            expr {($early + $late) / 2.0}
        }
    }
    foreach corner {slow fast} {
        set flops [arrivals $flop_pins $corner]
        set srams [arrivals $sram_pins $corner]
        puts [format "clock %s: mean %.4f flops %d earliest %.4f latest %.4f sram_earliest %.4f sram_latest %.4f" $corner \
            [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [llength $flops] [tcl::mathfunc::min {*}$flops] \
            [tcl::mathfunc::max {*}$flops] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    report_clock_skew -scenes slow
    report_clock_skew -scenes fast
}
