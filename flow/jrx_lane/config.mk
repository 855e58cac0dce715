# DESIGN
export DESIGN_NAME = jrx_lane
export DESIGN_NICKNAME = jrx_lane
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT)/constraints/jrx_lane.sdc

# LIBRARIES
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds

# OUTLINE
# The core is the plan's SRAM column (702.83 by 136.97 um an SRAM) with a
# side column on each side. From the north it holds the pin strip, SRAM 0,
# band A, SRAMs 1 and 2 back to back, band B, SRAM 3 and the south region.
# The specification's 52% utilization of the routed standard-cell area
# (208,233 um2 in lane-route-2) beside the SRAMs (385,067 um2) gives a die
# of at most 826,000 um2 with these core margins.
# - The placer fills the two bands about 5% over its target, drawn by the
#   SRAM pins, and the hold buffers of the SRAM inputs come on top after the
#   tree. Band A (106 um) and band B (at least 114.8 um) have 76 and 85 um
#   of rows between the 15 um pin-side halos. At 111 um band B reached 70.3%
#   once the scan ports' functional budget left the partition 1.5 ns, so it
#   takes a row from the south region.
# - The side columns carry the north-south buses. At 66 um the global routes
#   overflowed on 625 edges, mostly Metal2 beside SRAMs 1 and 2, and at 81 um
#   on 4. At 82 um, with Metal2 adjusted as in fastroute.tcl, they route
#   with at most one edge at its adjusted capacity.
# - The south region takes the rest, 98.4 um, where it holds about 66%.
#   Before the full global route after the repairs (final_global_route.tcl)
#   two edges stayed over capacity there at 100 um.
# Widths round up to whole sites and heights to whole rows, band B taking
# the rounding. The margins are whole sites and whole rows too, since the
# rows start on a multiple of their height. floorplan.tcl places the SRAMs
# from the same figures.
export LANE_PIN_STRIP = 30
export LANE_BAND_A = 106
export LANE_PAIR_GAP = 10
export LANE_BAND_B = 114.78
export LANE_SOUTH_REGION = 98.44
LANE_COLUMN = 82
LANE_OUTLINE := $(shell awk -v column=$(LANE_COLUMN) -v pin_strip=$(LANE_PIN_STRIP) -v band_a=$(LANE_BAND_A) \
    -v pair_gap=$(LANE_PAIR_GAP) -v band_b=$(LANE_BAND_B) -v south=$(LANE_SOUTH_REGION) 'BEGIN { \
        width = 2 * column + 702.83; height = pin_strip + 4 * 136.97 + band_a + pair_gap + band_b + south; \
        sites = int(width / 0.48); if (sites * 0.48 < width) sites++; \
        rows = int(height / 3.78); if (rows * 3.78 < height) rows++; \
        printf "%.2f %.2f %.2f %.2f", 10.08 + sites * 0.48, 11.34 + rows * 3.78, 20.16 + sites * 0.48, 22.68 + rows * 3.78 \
    }')
export CORE_AREA = 10.08 11.34 $(word 1,$(LANE_OUTLINE)) $(word 2,$(LANE_OUTLINE))
export DIE_AREA = 0 0 $(word 3,$(LANE_OUTLINE)) $(word 4,$(LANE_OUTLINE))
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/layer_rc.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export SCAN_CHAINS = core_clk {0 1 2 3}
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/jrx_lane/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/check_macros.tcl
export PDN_TCL = $(PROJECT)/flow/jrx_lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/check_supply.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The placer spreads the cells as evenly as the rows allow (it raises a
# target under that to the uniform density, about 0.62), because it packs
# the bands over its target and every region must stay under 70%.
export PLACE_DENSITY = 0.62

# Once the SRAM pins shared their tie cells, the side columns came out of
# global placement at 64% and the final global route left 32 vertical edges
# in them one track over the adjusted capacity. The columns' partial
# blockages (flow/jrx_lane/floorplan.tcl) hold them near 58% after placement
# and 60% after routing, which routes clean and keeps every band under 70%.
export LANE_COLUMN_DENSITY = 85

# Each port but the clock meets one cell at its pin (flow/port_cells.tcl),
# so the flow's own port buffering is off. The output buffer drives the
# 20 fF that the constraints load each output with. The SerDes inputs, which
# may change 0.15 ns before the mean clock edge, need about 0.3 ns of delay
# in front of their port registers at the fast corner, so their port cell is
# the first of those delays. The other inputs fan out, and get the same
# buffer as the outputs. The input cell's capacitance (1.6 fF for the delay, 2.5 fF
# for the buffer) with the few microns of wire to it is the pin capacitance
# of the timing view.
export DONT_BUFFER_PORTS = 1
export PORT_INPUT_CELL = sg13g2_buf_2
export PORT_OUTPUT_CELL = sg13g2_buf_2
export PORT_DELAY_CELL = sg13g2_dlygate4sd3_1
export PORT_DELAY_PORTS = sd_data* sd_ready
export PORT_CELL_SKIP = core_clk

# At 6.667 ns the SerDes inputs leave the partition 1.2 ns for the port
# cell, wire and register setup. Global placement put some of their
# registers up to 680 um from the pins, and repair then buffered the wire and
# added hold delay (runs/grade-150-1.rst). Each SerDes port register is moved
# beside its port cell after global placement (flow/port_registers.tcl).
export PORT_REGISTER_PORTS = sd_*
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/jrx_lane/post_global_place.tcl

# The SRAM pins that the function ignores share tie cells, at most eight
# within 30 um along the pin edge (flow/tie_cells.tcl): the test inputs, which
# count only while the test enable is high, and the read port's write data
# and byte masks, which count only while its write enable is high. This saves
# about 750 of the 1,024 tie cells that placement repair gives the SRAM pins.
export TIE_SHARED_PINS = ?_BIST_ADDR* ?_BIST_DIN* ?_BIST_BM* ?_BIST_WEN ?_BIST_REN ?_BIST_MEN B_DIN* B_BM*
export TIE_FANOUT = 8
export TIE_SPAN = 30
export TIE_GAP = 16
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/repair_place.tcl

# CLOCK TREE
# The tree is built below the lane's clock gate, which stays its root. Leaf
# clusters of 8 keep the kit's fanout limit on clock nets too. The skew bound
# stops the tree builder from spending skew on timing, which would move the
# port registers away from the mean arrival that the budgets count from.
# The gated branches come about 0.3 ns after the rest of the tree. Balanced
# against them, the tree's insertion delay rose to 1.86 ns, and the root
# gate's enable, which counts from the mean, missed setup by 0.41 ns, so no
# tree waits for another.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -no_tree_balance
export CTS_MAX_SKEW = 0.15
export CLOCK_ROOT_CELL = sg13g2_slgcp_1
export PRE_CTS_TCL = $(PROJECT)/tools/clock_tree.tcl

# Timing is repaired behind the tree against the budgets as they then stand.
# Hold into the SRAMs needs about 0.1 ns over what the timer reports.
export TIMING_SDC = $(PROJECT)/constraints/jrx_lane.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/repair_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# The router gets more rounds than the flow's 30 to clear the last edges
# over the adjusted capacity. Hold into the SRAMs lost up to 0.1 ns from the
# global-route estimate to extraction, so timing is repaired once more on the
# extracted wires, at the sign-off's RC corners, with 0.1 ns of setup and
# 0.05 ns of hold kept in hand for metal-only changes.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/tree_constraints.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/tools/final_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export ROUTED_SETUP_MARGIN = 0.1
export ROUTED_HOLD_MARGIN = 0.05

# Before the final global route, the setup slack over the routed setup
# margin is given back for power and area (tools/final_global_route.tcl).
# The lane's sign-off setup slack was +0.32 ns without it.
export RECOVER_POWER_MARGIN = $(ROUTED_SETUP_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/tools/repair_routed.tcl

# FILL
# Fill cells alone, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
