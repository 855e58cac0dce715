# DESIGN
export DESIGN_NAME = jrx_top_l2
export DESIGN_NICKNAME = jrx_top_l2
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT)/constraints/jrx_top_l2.sdc

# LIBRARIES
# The two partitions are black boxes, timed by the abstract of the placed
# lane through placement and by the routed lane's views from the clock tree
# on, as LANE_VIEW_DIR names them. They are the full link's lane views.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(LANE_VIEW_DIR)/jrx_lane_slow.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(LANE_VIEW_DIR)/jrx_lane_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(LANE_VIEW_DIR)/jrx_lane.lef
export ADDITIONAL_GDS = $(LANE_GDS)

# FLOORPLAN
# The outline, the partition origins and the foot of the strip follow from
# the partition's LEF (outline.tcl). The rows, the grid, the SerDes port
# buffers and the lane output buffers are the full link's scripts, which
# find the partitions by query.
include $(OUTLINE)
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/layer_rc.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/jrx_top/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export SCAN_CHAINS = core_clk {8 9} reg_clk {10}
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/jrx_top_l2/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/check_macros.tcl
# Rows keep 2 um from each partition, so that the band of SerDes port
# buffers under the partitions keeps a whole row.
export PARTITION_HALO = 2.0
# Rows above a partition start where the strip's TopMetal1 straps do.
export RAIL_CLEARANCE = 12.0
export TAPCELL_TCL = $(PROJECT)/flow/jrx_top/rows.tcl
export PDN_TCL = $(PROJECT)/flow/jrx_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/jrx_top/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# The placer's target density bounds only local clumps, such as the trunk
# repeaters, since the crossbar columns hold far less on average.
export PLACE_DENSITY = 0.55
# The ports are buffered in the hook before global placement, so that each
# buffer joins the region of its edge.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT)/flow/jrx_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/jrx_top_l2/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/repair_place.tcl

# CLOCK TREE
# The tree delivers each partition's core_clk pin early by the insertion
# delay of the lane's view, so that the top's flops and the lanes' share one
# mean. Leaf clusters of 8 keep the kit's fanout limit on clock nets, and
# eight registers need no more than a sg13g2_buf_4. The skew bound keeps the
# tree builder from spending skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4
export CTS_MAX_SKEW = 0.15
# The select registers' gates are copied until each copy's registers span
# at most 500 um, about one crossbar column (flow/clock_gates.tcl).
export CLOCK_GATE_SPAN = 500
export PRE_CTS_TCL = $(PROJECT)/flow/jrx_top_l2/pre_cts.tcl

# Timing is repaired behind the tree against the budgets as they then stand,
# aiming 0.15 ns above the period so that global and detailed routing start
# with room.
export TIMING_SDC = $(PROJECT)/constraints/jrx_top_l2.sdc
export SETUP_SLACK_MARGIN = 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/jrx_top_l2/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
# Diodes at the partition pins and a second balance of the lanes' clock
# pins come before the global route. The last full route must leave no
# edge over capacity, and timing is repaired once more on the extracted
# wires at the sign-off's RC corners, with 0.15 ns of setup and 0.05 ns of
# hold kept in hand.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/jrx_top_l2/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/tools/final_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export ROUTED_SETUP_MARGIN = 0.15
export ROUTED_HOLD_MARGIN = 0.05
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/tools/repair_routed.tcl

# FILL
# Fill cells alone, since the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
