# ROUTED DESIGN
# The routed netlists are linked flat, with each level's own parasitics.
define_corners slow fast
foreach lib $::env(REACH_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(REACH_FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach netlist $::env(REACH_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(REACH_TOP)

set period $::env(REACH_PERIOD)
create_clock -name core_clk -period $period [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(REACH_SPEF_$corner)
    foreach partition $::env(REACH_PARTITIONS) {
        read_spef -corner $corner -path $partition $::env(REACH_PARTITION_SPEF_$corner)
    }
}

# PINS
# The register port acknowledges an access one edge after it, unless the
# core reset has reached acc_done and ack_level by then. Every core flop
# takes the reset from the synchronizer's second stage onward, so the
# assertion must reach both reset pins within one period of that stage's
# output, less a margin for the flops' own recovery window.
set source [get_pins -quiet {u_core_reset.stage2$_DFF_PN0_/Q}]
if {[llength $source] != 1} {
    error "reset reach: no output pin of u_core_reset's second stage"
}
set targets {}
foreach name {u_reg_port.acc_done u_reg_port.ack_level} {
    set cells [get_cells -quiet "$name\$_DFF_*"]
    if {[llength $cells] != 1} {
        error "reset reach: [llength $cells] flops named $name"
    }
    set pin [get_pins -quiet -of_objects $cells -filter {name == RESET_B}]
    if {[llength $pin] != 1} {
        error "reset reach: $name has no RESET_B pin"
    }
    lappend targets $name $pin
}

# The latest falling arrival, from the edge that launches the release, at
# the fast and slow corner in turn.
proc fall_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r [-0-9.]+:[-0-9.]+ f ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "reset reach: no falling arrival at [get_full_name $pin] in\n$text"
    }
    return $late
}

# REACH
set margin $::env(REACH_MARGIN)
set limit [expr {$period - $margin}]
set faults 0
foreach corner {slow fast} {
    set start [fall_arrival $source $corner]
    foreach {name pin} $targets {
        set reach [expr {[fall_arrival $pin $corner] - $start}]
        set line [format "reset reach %s %-20s %.3f ns after u_core_reset's output, limit %.3f ns" \
            $corner $name $reach $limit]
        if {$reach < 0.0 || $reach > $limit} {
            puts "FAIL $line"
            incr faults
        } else {
            puts $line
        }
    }
}
if {$faults} {
    error "reset reach: $faults faults"
}
puts [format "reset reach: the core reset reaches acc_done and ack_level within %.3f ns at both corners" $limit]
