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

# FLOORPLAN
# The core is 1895 sites by 267 rows, which fits the SRAM column of the plan
# (1007.9 um from the pin strip to the south region) and about 103 um of
# column on each side. The margins are whole sites and whole rows, since the
# rows start on a multiple of their height.
export DIE_AREA = 0 0 929.76 1031.94
export CORE_AREA = 10.08 11.34 919.68 1020.60
export MAKE_TRACKS = $(PROJECT)/flow/tracks.tcl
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
# The placer spreads cells to 65%, under the 70% local density that every
# region of the floorplan is sized for.
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/repair_place.tcl
