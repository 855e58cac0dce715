SHELL := bash
.SHELLFLAGS := -o pipefail -c

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
# The place-and-route stages repeat exactly only at one thread count, so
# every stage takes six unless it says otherwise.
JOBS := 6
export PROJECT JOBS

# SPEED GRADE
# The layout is closed at 150 MHz. SPEED_GRADE=133 times the same layout at
# 133.33 MHz in the sessions that read the constraints, and rebuilds nothing.
SPEED_GRADE := 150
CORE_PERIOD := $(if $(filter 133,$(SPEED_GRADE)),7.5,6.667)
export SPEED_GRADE

include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
# LAYER PARASITICS
# The flow's stages and every session of the project's own that estimates or
# extracts take the platform's layer values with the technology LEF's via
# resistance (flow/via_resistance.tcl).
export PLATFORM_DIR := $(PLATFORM)
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
LAYER_RC := $(PROJECT)/flow/layer_rc.tcl
LAYER_RC_FILES := flow/layer_rc.tcl flow/via_resistance.tcl

LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
        $(KIT)/sg13g2_sram/lef/$(SRAM).lef

.PHONY: all versions rc-rules lane-synth lane-floorplan lane-place lane-eq clean-lane
.PHONY: do-lane-synth do-lane-floorplan do-lane-place do-lane-eq
all: lane-place

# STAGES
# A stage runs again only when the content of its inputs has changed since
# its last good run. Its stamp holds the hash of those inputs.
define staged
@mkdir -p $(dir $(1))
@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
if [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
    echo "$(patsubst do-%,%,$(3)): inputs unchanged, kept"; \
else \
    rm -f $(1) && $(MAKE) --no-print-directory $(3) && echo "$$hash" > $(1); \
fi
endef

# The tools' versions count as an input of every stage.
VERSIONS := $(BUILD)/versions.txt
versions:
	@mkdir -p $(BUILD)
	@$(tool_versions) >$(VERSIONS).new 2>&1
	@cmp -s $(VERSIONS).new $(VERSIONS) && rm $(VERSIONS).new || mv $(VERSIONS).new $(VERSIONS)

# RC CORNERS
# Extraction rules for the sign-off's corners: slow with maximum capacitance,
# fast with minimum, typical with the platform's nominal rules. Repair on
# routed wires and the lane's layout extraction use them. The final
# extraction scales the nominal capacitance of the whole SPEF instead, as
# sign-off does, which also scales the area and via capacitance that the
# rules' scaled tables leave alone.
RC_RULES := $(BUILD)/rc
RC_NOMINAL := $(PLATFORM)/rcx_patterns.rules
RC_SCALE_max := 1.12
RC_SCALE_min := 0.88
rc-rules: versions
	@mkdir -p $(RC_RULES)
	@$(foreach corner,max min,awk -v k=$(RC_SCALE_$(corner)) -f flow/rc_corner.awk $(RC_NOMINAL) >$(RC_RULES)/$(corner).new && \
	    { cmp -s $(RC_RULES)/$(corner).new $(RC_RULES)/$(corner).rules && rm $(RC_RULES)/$(corner).new || \
	      mv $(RC_RULES)/$(corner).new $(RC_RULES)/$(corner).rules; };)
RC_FILES := $(RC_RULES)/max.rules $(RC_RULES)/min.rules
RC_ENV := RCX_RULES=$(RC_RULES)/max.rules RC_MAX_RULES=$(RC_RULES)/max.rules RC_MIN_RULES=$(RC_RULES)/min.rules

# extraction at the three corners: DEF, LEFs, SPEF stem (STEM_max.spef and so on), log
extract_corners = EXTRACT_DEF=$(1) EXTRACT_LEFS="$(2)" EXTRACT_STEM=$(3) EXTRACT_RULES=$(RC_NOMINAL) \
    EXTRACT_SCALES="max $(RC_SCALE_max) typ 1 min $(RC_SCALE_min)" $(call extractor,$(PROJECT)/flow/extract_corners.tcl) \
    >$(4) 2>&1 || { tail -20 $(4); exit 1; }; grep '^extract' $(4)

# the router's own extraction, which the lane's layout views are written from: database, SPEF stem, log
layout_extract = EXTRACT_DB=$(1) EXTRACT_STEM=$(2) EXTRACT_RULES="max $(RC_RULES)/max.rules typ $(RC_NOMINAL) \
    min $(RC_RULES)/min.rules" $(call router,$(PROJECT)/flow/extract_layout.tcl) >$(3) 2>&1 || { tail -20 $(3); exit 1; }; \
    grep '^extract' $(3)

# constraint check: design, top, SDC, mode (empty for the flow's own), log
check_constraints = CHECK_DESIGN=$(1) CHECK_TOP=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(SLOW_LIBS)" \
    CHECK_LEFS="$(LEFS)" $(if $(strip $(4)),SIGNOFF_MODE=$(strip $(4))) $(call router,$(PROJECT)/flow/check_constraints.tcl) \
    >$(5) 2>&1 || { tail -20 $(5); exit 1; }
MODES := func shift

# LANE PARTITION
LANE := $(BUILD)/jrx_lane
LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC := constraints/jrx_lane.sdc
LANE_CONFIG := flow/jrx_lane/config.mk
LANE_RESULTS := $(LANE)/results
LANE_NETLIST := $(LANE)/synth/jrx_lane.v
LANE_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(LANE_CONFIG) \
    WORK_HOME=$(LANE) RESULTS_DIR=$(LANE_RESULTS) LOG_DIR=$(LANE)/logs REPORTS_DIR=$(LANE)/reports \
    OBJECTS_DIR=$(LANE)/objects NUM_CORES=$(JOBS) NETLIST=$(LANE_NETLIST) $(RC_ENV) $(ORFS_TOOLS)
COMMON_INPUTS := Makefile tools/tools.mk flow/rc_corner.awk $(LAYER_RC_FILES) $(VERSIONS)
FLOOR_INPUTS := $(LANE_CONFIG) $(wildcard flow/jrx_lane/*.tcl) flow/tracks.tcl flow/fastroute.tcl \
    flow/scan_swap.tcl flow/check_macros.tcl flow/check_supply.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/spares.tcl flow/tie_cells.tcl flow/port_cells.tcl flow/port_registers.tcl flow/repair_place.tcl flow/write_views.tcl flow/check_constraints.tcl \
    flow/report_density.tcl flow/picture.tcl scripts/check_floorplan.tcl
LANE_UTILIZATION := 52

lane-synth: versions rc-rules
	$(call staged,$(LANE)/synth.stamp,$(COMMON_INPUTS) tools/synth.tcl $(LANE_RTL) $(LANE_SDC) \
	    $(SLOW_LIBS) $(LEFS) flow/check_constraints.tcl,do-lane-synth)

do-lane-synth:
	rm -rf $(LANE)/synth
	mkdir -p $(LANE)/synth
	$(call synthesize,jrx_lane,$(LANE)/synth,$(PROJECT)/$(LANE_SDC),$(addprefix $(PROJECT)/,$(LANE_RTL))) \
	    2>&1 | tee $(LANE)/synth/synth.log
	$(foreach mode,flow $(MODES),$(call check_constraints,$(LANE_NETLIST),jrx_lane,$(PROJECT)/$(LANE_SDC),\
	    $(filter-out flow,$(mode)),$(LANE)/synth/check_$(mode).log);)

lane-floorplan: lane-synth
	$(call staged,$(LANE)/floorplan.stamp,$(COMMON_INPUTS) $(FLOOR_INPUTS) $(LANE_NETLIST) $(LANE_SDC),do-lane-floorplan)

do-lane-floorplan:
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects $(LANE)/place.stamp $(LANE_BACKEND_STAMPS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_synth.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan

lane-place: lane-floorplan
	$(call staged,$(LANE)/place.stamp,$(COMMON_INPUTS) $(LANE_CONFIG) $(PLACE_INPUTS) $(LANE_SDC) \
	    $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc,do-lane-place)

do-lane-place:
	rm -f $(LANE_RESULTS)/3_* $(LANE)/jrx_lane_placed* $(LANE_BACKEND_STAMPS)
	$(LANE_FLOW) do-place
	VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_DIR=$(LANE) VIEW_NAME=jrx_lane_placed \
	    $(call router,$(PROJECT)/flow/write_views.tcl) >$(LANE)/views.log
	$(foreach mode,flow $(MODES),$(call check_constraints,$(LANE_RESULTS)/3_place.odb,jrx_lane,$(PROJECT)/$(LANE_SDC),\
	    $(filter-out flow,$(mode)),$(LANE)/check_$(mode).log);)
	REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_RESULTS)/3_place.sdc \
	    REPORT_SLOW="$(SLOW_LIBS)" REPORT_RC=$(LAYER_RC) \
	    $(call router,$(PROJECT)/flow/report_density.tcl) | tee $(LANE)/placement.rpt
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(LANE)/jrx_lane_placed.def PICTURE_PNG=$(LANE)/jrx_lane_placed.png \
	    PICTURE_RESOLUTION=1.0 $(call viewer,$(PROJECT)/flow/picture.tcl) >$(LANE)/picture.log
	tclsh scripts/check_floorplan.tcl $(LANE)/jrx_lane_placed.def $(LANE_UTILIZATION) $(LANE_CONFIG)

lane-eq: lane-place
	$(call staged,$(LANE)/eq.stamp,$(COMMON_INPUTS) tools/equivalence.sh $(LANE)/jrx_lane_placed_func.v \
	    $(LANE_RTL),do-lane-eq)

do-lane-eq:
	$(call equivalence,jrx_lane,$(LANE)/eq,$(LANE)/jrx_lane_placed_func.v,$(LANE)/synth/hints,core_clk,\
	    $(addprefix $(PROJECT)/,$(LANE_RTL)))

clean-lane:
	rm -rf $(LANE)

include flow/jrx_lane/backend.mk
include flow/jrx_top/top.mk
include flow/jrx_top_l2/top.mk
include ci.mk
include scripts/checks.mk
include scripts/area.mk
include scripts/power.mk
include scripts/grade.mk
include scripts/budgets.mk
include tb/bench.mk
include doc/pictures.mk
include flow/handoff.mk
include formal/formal.mk
include formal/power.mk
