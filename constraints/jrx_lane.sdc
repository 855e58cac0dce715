# MODE
# The timer names the mode in SIGNOFF_MODE (func or shift). The flow leaves it
# unset and times the functional clock with test_mode and scan_en free, so
# that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# SPEED GRADE
# One layout serves two grades of the core clock: 150 MHz (6.667 ns) and
# 133.33 MHz (7.5 ns). The environment's SPEED_GRADE (150 or 133) picks the
# functional period that a timer checks, 150 when unset. The flow's own mode
# always closes the layout at 150 MHz. The port budgets are absolute times
# and do not move with the grade.
set grade 150
if {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
}
if {$mode eq "flow"} {
    set grade 150
}
set func_period [dict get {150 6.667 133 7.5} $grade]
set period [dict get [list func $func_period shift 40.0 flow $func_period] $mode]

# CORE CLOCK
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode holds both test inputs low, so the clock gate follows
    # cfg_enable alone and the test bypass of the reset is off.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}
if {$mode eq "shift"} {
    # Shift holds both high. There is no at-speed capture, and a capture
    # pulse at the shift clock is covered by the func mode.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# BUDGETS
# Every budget counts from the mean clock arrival at this level's registers,
# and the same set holds for all four lane positions. The data inputs' hold
# budget lets data change 0.15 ns before the mean, because the top delivers
# each partition's clock within 0.15 ns of its own mean, and a partition
# whose clock comes late sees the top's data early.
#
# A session of one corner names it in SIGNOFF_CORNER and takes the mean as a
# number, so that each budget counts from the mean itself. The flow's stages
# load both corners, whose means lie about 1 ns apart, so they count from
# the register nearest the mean at both (a reference pin), and the timer then
# takes that register's early or late arrival instead of the mean: up to
# 0.19 ns away from it at the top's SerDes outputs (runs/correlation-1.rst).
source /opt/signoff/sdc.tcl
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set mean [mean_clock_arrival core_clk]
    set outside [list -clock core_clk]
} else {
    set mean 0.0
    set outside [at_mean_arrival core_clk]
}
set input_hold -0.15

# SERDES
set serdes_in [get_ports {sd_data[*] sd_ready}]
set serdes_out [get_ports {sd_reset sd_polarity}]
set_input_delay {*}$outside -max [expr {5.2 + $mean}] $serdes_in
set_input_delay {*}$outside -min [expr {$input_hold + $mean}] $serdes_in
set_output_delay {*}$outside -max [expr {5.2 - $mean}] $serdes_out
set_output_delay {*}$outside -min [expr {0.0 - $mean}] $serdes_out

# SAMPLE BUS AND STATUS
set north_out [get_ports {out_data[*] sts_*}]
set_output_delay {*}$outside -max [expr {4.5 - $mean}] $north_out
set_output_delay {*}$outside -min [expr {0.0 - $mean}] $north_out

# RELEASE, CONFIGURATION AND RESET
# In shift these inputs bring no new data, since every flop takes its scan
# input, and the top's test controls reach them through the reset bypass
# with a quarter of the shift period of their own. They get half the shift
# period, as the scan ports do.
set north_in [get_ports {rel_* cfg_* rst_n}]
set north_budget [expr {$mode eq "shift" ? $period / 2.0 : 4.5}]
set_input_delay {*}$outside -max [expr {$north_budget + $mean}] $north_in
set_input_delay {*}$outside -min [expr {$input_hold + $mean}] $north_in

# SCAN
# The chains and test controls get half the period on each side of the
# partition boundary, 20 ns in shift. In func the scan ports carry no data,
# since scan_en is held at 0, and their budget only keeps the paths from
# scan_in to the first flop's scan input and from the last flop to scan_out
# constrained. It leaves the partition 2.0 ns of the period and the top the
# rest, because the top's wires from its west-edge scan ports to the
# farthest partition take about 3.6 ns.
# The flow's own mode leaves the test controls free, and gives them the
# whole cycle, since they change only between scan operations and would
# otherwise bound the test_mode to scan_out feedthrough at two half periods.
set scan_budget [expr {$mode eq "shift" ? $period / 2.0 : $period - 2.0}]
set control_budget [expr {$mode eq "flow" ? 0.0 : $scan_budget}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$scan_budget + $mean}] $scan_in
set_input_delay {*}$outside -min [expr {$input_hold + $mean}] $scan_in
set_output_delay {*}$outside -max [expr {$scan_budget - $mean}] $scan_out
set_output_delay {*}$outside -min [expr {0.0 - $mean}] $scan_out
set_input_delay {*}$outside -max [expr {$control_budget + $mean}] $test_controls
set_input_delay {*}$outside -min [expr {0.0 + $mean}] $test_controls
