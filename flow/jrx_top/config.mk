# DESIGN
export DESIGN_NAME = jrx_top
export DESIGN_NICKNAME = jrx_top
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT)/constraints/jrx_top.sdc

# LIBRARIES
# The partitions are black boxes, timed by the abstract of the placed lane.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(LANE_ABSTRACT_DIR)/jrx_lane_slow.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(LANE_ABSTRACT_DIR)/jrx_lane_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(LANE_ABSTRACT_DIR)/jrx_lane.lef

# FLOORPLAN
# DIE_AREA, CORE_AREA, the partition origins and the foot of the strip are
# derived from the partition's LEF before the floorplan (outline.tcl).
include $(OUTLINE)
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/jrx_top/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export SCAN_CHAINS = core_clk {16 17 18} reg_clk {19}
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/jrx_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/check_macros.tcl
# Rows keep 2 um from each partition. At 5 um the band of SerDes port
# buffers under the partitions shrank to 11 um of rows, and the row cutter
# removed it whole.
export PARTITION_HALO = 2.0
export TAPCELL_TCL = $(PROJECT)/flow/jrx_top/rows.tcl
export PDN_TCL = $(PROJECT)/flow/jrx_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/jrx_top/post_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
# The placer's target density. The crossbar columns hold about 30% on
# average, so it bounds only local clumps, such as the trunk repeaters.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/jrx_top/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/repair_place.tcl
