lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(JOBS)] ? $::env(JOBS) : 8}]

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# CELLS
# Scan flops with a clear alone are left to the scan swap after the
# floorplan. The one flop with a set pin is a scan flop, and stays allowed so
# that registers that reset to 1 keep their polarity.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8
set_thread_count $threads

# REGISTERS
# Registers keep their names and polarity so that sign-off's RTL check and
# the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# Registers with an enable go behind gates with a scan enable, eight bits or
# more to a gate. The hints let the equivalence check pair the gated
# registers with the RTL. The header history shifts on every ready cycle,
# so its gate would stay open.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -max_bits 256 -except {u_header_lock.history}

synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
write_netlist $out/$top.v
