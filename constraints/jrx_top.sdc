# MODE
# The timer names the mode in SIGNOFF_MODE (func or shift). The flow leaves it
# unset and times the functional clocks with test_mode and scan_en free, so
# that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# SPEED GRADE
# One layout serves two grades of the core clock: 150 MHz (6.667 ns) and
# 133.33 MHz (7.5 ns). The environment's SPEED_GRADE (150 or 133) picks the
# functional period that a timer checks, 150 when unset. The flow's own mode
# always closes the layout at 150 MHz. Only the core period and the bounds of
# one core period move with the grade. The port budgets are absolute times.
set grade 150
if {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
}
if {$mode eq "flow"} {
    set grade 150
}
set core_func_period [dict get {150 6.667 133 7.5} $grade]
set core_period [dict get [list func $core_func_period shift 40.0 flow $core_func_period] $mode]
set reg_period [dict get {func 20.0 shift 40.0 flow 20.0} $mode]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# REGISTER CLOCK
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode holds both test inputs low, so the clock gates follow
    # their enables alone and the test bypass of the reset synchronizers is
    # off.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "shift"} {
    # Shift holds both high. There is no at-speed capture, and a capture
    # pulse at the shift clocks is covered by the func mode.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLOCK CROSSINGS
# The register port crosses between the two clocks by a four-phase handshake
# through two-stage synchronizers, with address and data held stable while
# the request is up. Each crossing path is bounded to one core period, so a
# level reaches its synchronizer within one core cycle whatever the tree
# delays, and has no hold check between the unrelated clocks.
set crossing_bound $core_func_period
set into_core_bound $crossing_bound
if {$mode eq "flow"} {
    # The flow's timer keeps the capture clock's insertion in a bound that
    # sign-off takes without it, which gave the register-port read crossing
    # (hold_addr to rd_hold) 1.6 ns of credit: +0.7 ns in the flow, -0.12 ns
    # at sign-off. The flow's own mode takes the top's insertion at the slow
    # corner, about 2.0 ns (runs/top-route-1), off the bound into core_clk.
    set into_core_bound [expr {$crossing_bound - 2.0}]
}
set_max_delay $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk] -ignore_clock_latency
set_max_delay $into_core_bound -from [get_clocks reg_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# RESETS
# Both resets are asserted asynchronously and released through a two-stage
# synchronizer in their own domain, so the inputs carry no port budget. The
# register side samples core_rst_n through a two-stage synchronizer on
# reg_clk. Every reset path is bounded to one core period and has no hold
# check. The bound keeps the register side's first sample of a core reset
# within one reg_clk cycle of the port, which the interface's window for an
# acknowledge at a core reset counts on. The zero input delays only name
# each reset's own clock, so that the ports count as constrained.
set resets [get_ports {core_rst_n reg_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set_max_delay $crossing_bound -from $resets -ignore_clock_latency
set_false_path -hold -from $resets

# BUDGETS
# Every budget counts from the mean clock arrival at this level's registers.
# A session of one corner names it in SIGNOFF_CORNER and takes each mean as a
# number, so that a budget counts from the mean itself. The flow's stages
# load both corners and count from the register nearest the mean at both (a
# reference pin), where the timer takes that register's early or late
# arrival instead, up to 0.19 ns away from the mean on the SerDes outputs
# (runs/correlation-1.rst).
source /opt/signoff/sdc.tcl
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set core_mean [mean_clock_arrival core_clk]
    set reg_mean [mean_clock_arrival reg_clk]
    set core_outside [list -clock core_clk]
    set reg_outside [list -clock reg_clk]
} else {
    set core_mean 0.0
    set reg_mean 0.0
    set core_outside [at_mean_arrival core_clk]
    set reg_outside [at_mean_arrival reg_clk]
}

# SERDES
set serdes_in [get_ports {lane*_sd_data[*] lane*_sd_ready}]
set serdes_out [get_ports {lane*_sd_reset lane*_sd_polarity}]
set_input_delay {*}$core_outside -max [expr {4.9 + $core_mean}] $serdes_in
set_input_delay {*}$core_outside -min [expr {0.0 + $core_mean}] $serdes_in
set_output_delay {*}$core_outside -max [expr {4.9 - $core_mean}] $serdes_out
set_output_delay {*}$core_outside -min [expr {0.0 - $core_mean}] $serdes_out

# CONVERTER BUS
# The flow's own mode asks 0.1 ns more hold of the bus. In the flat design
# the lanes' flops, four times as many as the top's, set the mean that the
# bus counts from, and at the fast corner they lie about 0.06 ns after the
# top's own flops, which this level's mean alone does not see.
set converter [get_ports {dac_data[*] dac_valid}]
set converter_hold [expr {$mode eq "flow" ? -0.1 : 0.0}]
set_output_delay {*}$core_outside -max [expr {3.4 - $core_mean}] $converter
set_output_delay {*}$core_outside -min [expr {$converter_hold - $core_mean}] $converter

# SYSREF
set_input_delay {*}$core_outside -max [expr {3.0 + $core_mean}] [get_ports sysref]
set_input_delay {*}$core_outside -min [expr {0.0 + $core_mean}] [get_ports sysref]

# REGISTER PORT
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {9.0 + $reg_mean}] $register_in
set_input_delay {*}$reg_outside -min [expr {0.0 + $reg_mean}] $register_in
set_output_delay {*}$reg_outside -max [expr {9.0 - $reg_mean}] $register_out
set_output_delay {*}$reg_outside -min [expr {0.0 - $reg_mean}] $register_out

# SCAN
# Chains 0 to 18 shift on core_clk and chain 19 on reg_clk. In shift the
# top's scan ports take a quarter of the period, which leaves another
# quarter for the wires to the lanes' chain pins, whose own budgets are half
# the period. In func the chains carry no data and the budgets only keep the
# paths constrained: the ports take 1.0 ns and the lanes leave the top all
# but 2.0 ns, for wires of up to 3.6 mm to the farthest lane.
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set reg_scan_in [get_ports {scan_in[19]}]
set reg_scan_out [get_ports {scan_out[19]}]
set core_scan_budget [expr {$mode eq "shift" ? $core_period / 4.0 : 1.0}]
set reg_scan_budget [expr {$mode eq "shift" ? $reg_period / 4.0 : 1.0}]
set_input_delay {*}$core_outside -max [expr {$core_scan_budget + $core_mean}] $core_scan_in
set_input_delay {*}$core_outside -min [expr {0.0 + $core_mean}] $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_scan_budget - $core_mean}] $core_scan_out
set_output_delay {*}$core_outside -min [expr {0.0 - $core_mean}] $core_scan_out
set_input_delay {*}$reg_outside -max [expr {$reg_scan_budget + $reg_mean}] $reg_scan_in
set_input_delay {*}$reg_outside -min [expr {0.0 + $reg_mean}] $reg_scan_in
set_output_delay {*}$reg_outside -max [expr {$reg_scan_budget - $reg_mean}] $reg_scan_out
set_output_delay {*}$reg_outside -min [expr {0.0 - $reg_mean}] $reg_scan_out

# The test controls reach registers on both clocks. The flow's own mode
# gives them the whole cycle, as in the lanes.
set core_control_budget [expr {$mode eq "flow" ? 0.0 : $core_scan_budget}]
set reg_control_budget [expr {$mode eq "flow" ? 0.0 : $reg_scan_budget}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {$core_control_budget + $core_mean}] $test_controls
set_input_delay {*}$core_outside -min [expr {0.0 + $core_mean}] $test_controls
set_input_delay {*}$reg_outside -max [expr {$reg_control_budget + $reg_mean}] -add_delay $test_controls
set_input_delay {*}$reg_outside -min [expr {0.0 + $reg_mean}] -add_delay $test_controls
