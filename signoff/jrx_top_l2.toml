include = "signoff/jrx_top_l2.limits.toml"
design = "$design"
patience = 4

# SPEED GRADE
# Sign-off judges the 150 MHz grade, and the design file runs the bench at
# its 6.667 ns. -D grade=133 -D period=7.5 times and powers the same layout at
# 133.33 MHz, with the workload at that clock. make bench-133 runs the bench
# at 7.5 ns from a copy of the design file given with -D design.
[vars]
design = "designs/jrx_top_l2.json"
lane_views = "build/jrx_lane/final_views"
grade = "150"
period = "6.667"

[files]
synth = "build/jrx_top_l2/synth/jrx_top_l2.v"
def = "build/jrx_top_l2/final/jrx_top_l2.def"
gds = "build/jrx_top_l2/final/jrx_top_l2.gds"

# CORNERS
# The kit's own Liberty of the standard cells (revision 0.1.4), which
# synthesis, the flow and flat timing read. The flow platform's copy, which
# sign-off takes by default, is revision 0.1.3 and times the lane's worst
# paths up to 0.19 ns faster (runs/correlation-1.rst).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/jrx_top_l2.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/jrx_top_l2.sdc"]
vars = { SPEED_GRADE = "$grade" }

# THROUGHPUT
# The locked minimum is the 133.33 MHz figure. At the 150 MHz grade that the
# bench runs here, 256 bits every 6.667 ns cycle give 38.40 Gb/s, and a
# release path that dropped one cycle in 16 would still pass 34.13.
[[goal]]
figure = "bench_throughput_gbps"
min = 38.39

[power]
workload = "test=workload +period_ns=$period"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The routed partition's views; CI's early run points lane_views at the
# abstract of the placed partition.
[[macro]]
name = "jrx_lane"
lef = "$lane_views/jrx_lane.lef"
gds = "build/jrx_lane/final/jrx_lane.gds"
lib = { slow = "$lane_views/jrx_lane_slow.lib", typical = "$lane_views/jrx_lane_typ.lib", fast = "$lane_views/jrx_lane_fast.lib" }

# SHIFT MODE PORTS
# The functional budgets of the specification, kept in shift mode.
[[timing.port]]
name = "lane*_sd_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sysref"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN PORTS
# A quarter of the period on each side of the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_reg_port.u_core_ready.*"]
modes = ["func"]
reason = "the register side samples the core reset as a level through a two-stage synchronizer on reg_clk, and its acknowledge, read data and request level decide on that synchronizer's output alone (interface note, Resets)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_reg_reset.*"]
modes = ["func"]
reason = "asynchronous resets from outside, asserted at the reset pins of the two-stage reset synchronizer of their own domain and released through it"

[[crossing]]
scheme = "synchroniser"
from = ["sysref"]
reason = "SYSREF is sampled on core_clk by two registers; the LEMC alignment allows its one-cycle uncertainty"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.rd_hold"]
reason = "holding registers: hold_we, hold_addr and hold_wdata are stable while the synchronized request level is up; rd_hold loads only at a core-side access, whose term a core reset can clear but never raise, so it holds while the acknowledge level that qualifies it is up and, after a core reset, until the first access after the reset ends, later than the third reg_clk edge after the fall, the last at which the register side takes it; the acknowledge level rises one core_clk edge after the access and only if the core reset has not reached acc_done and ack_level by then, which it does within one core period of u_core_reset's output (make reset-reach), so an acknowledged read never took a register already in reset"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[23]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port ignores address bits 1 and 0, and no register has a writable field at data bits 23 or 29 to 31 (interface note, Registers); bits 7, 14 and 15 are written only in the EVENT fields of lanes 2 and 3, which the two-lane top does not have (interface note, Two-lane derivative)"

# FAULTS
# Each changes the RTL, and the bench must fail on it: three in the
# SYSREF_SEEN logic, a one-cycle stall of the release path that resumes like
# a release (only the bench's rule against a cycle without dac_valid catches
# it), two in the crossbar's selects past lane slot 15 and the full link's ID.
[[fault]]
patch = "tests/cases/faults/sysref_seen_write_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sysref_seen_ignored_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/sysref_seen_high_at_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/release_valid_stall.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/xbar_missing_slot_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/xbar_select_low_bit_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/regs_l2_full_link_id.patch"
fails = "bench"

# MUTANTS
# In the mutants check's model, the asynchronous reset of a reset
# synchronizer's stages reaches its flops through the OR that the check
# inserts for a lost reset, and with no mutant on the model acts on a core
# reset later than the RTL: window_e8 then sees dac_valid and the lanes'
# sd_reset outputs still at their running values during the reset, while the
# same run passes on the RTL in the sign-off's bench check. The
# synchronizers are therefore simulated as written, with no mutant inside,
# and the fault below plants a lost reset of their second stage in the RTL,
# where the bench's simulator runs the reset on its edge.
[[fault]]
patch = "tests/cases/faults/reset_sync_stage2_not_reset.patch"
fails = "bench"

[[mutants.keep]]
module = "jrx_reset_sync"
reason = "the mutants model's instrumented asynchronous reset of the synchronizer is not simulated on its edge, so a clean run of window_e8 fails; simulated as written"
