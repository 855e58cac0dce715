lassign $argv top out sdc lane_lib lane_lef
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 8}]

# LIBRARIES
# The standard cells come first, because the first library sets the units.
# The lane partition is a black box timed by its abstract's slow view.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lane_lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $lane_lef

# CELLS
# As for the partition: scan flops are left to the scan swap, and the set
# flop stays allowed so that registers that reset to 1 keep their polarity.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8
set_thread_count $threads

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# Registers with an enable go behind gates with a scan enable, four bits or
# more to a gate. The hints let the equivalence check pair the gated
# registers with the RTL.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/$top.v
