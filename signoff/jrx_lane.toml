include = "signoff/jrx_lane.limits.toml"
design = "$design"

# SPEED GRADE
# Sign-off judges the 150 MHz grade, and the design file runs the bench at
# its 6.667 ns. -D grade=133 -D period=7.5 times and powers the same layout at
# 133.33 MHz, with the workload at that clock. make bench-133 runs the bench
# at 7.5 ns from a copy of the design file given with -D design.
[vars]
design = "designs/jrx_lane.json"
grade = "150"
period = "6.667"

[files]
synth = "build/jrx_lane/synth/jrx_lane.v"
def = "build/jrx_lane/final/jrx_lane.def"
gds = "build/jrx_lane/final/jrx_lane.gds"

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
sdc = ["constraints/jrx_lane.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/jrx_lane.sdc"]
vars = { SPEED_GRADE = "$grade" }

[power]
workload = "test=workload +period_ns=$period"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PARTITION BUDGETS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sd_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sts_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rel_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties the scan outputs low"
