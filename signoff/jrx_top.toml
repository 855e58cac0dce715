include = "signoff/jrx_top.limits.toml"
design = "designs/jrx_top.json"
patience = 4

[files]
synth = "build/jrx_top/results/1_synth.v"
def = "build/jrx_top/final/6_final.def"
gds = "build/jrx_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jrx_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jrx_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "jrx_lane"
lef = "build/jrx_lane/views/jrx_lane.lef"
gds = "build/jrx_lane/final/6_final.gds"
lib = { slow = "build/jrx_lane/views/jrx_lane_slow.lib", typical = "build/jrx_lane/views/jrx_lane_typ.lib", fast = "build/jrx_lane/views/jrx_lane_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, released through two-stage synchronizers in their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["sysref"]
reason = "SYSREF is sampled on core_clk by two registers; its phase is resolved to one cycle, which the LEMC alignment allows"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties the scan outputs low"
