include tools/top.mk

.PHONY: lane-abstract top-synth top-floorplan top-place top-eq clean-top
.PHONY: do-lane-abstract do-top-synth do-top-floorplan do-top-place do-top-eq

# LANE ABSTRACT
# The placed partition as a block for the top: its LEF with the pins as
# placed and the supply pins on TopMetal1, and a timing view per corner,
# each written in a session of its own.
LANE_ABSTRACT := $(BUILD)/jrx_lane_abstract
LANE_LEF := $(LANE_ABSTRACT)/jrx_lane.lef
CORNER_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CORNER_LIBS_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
CORNER_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
ABSTRACT_CORNERS := slow typ fast

# Every stage of the top runs on at most six threads.
TOP_STAGES := lane-abstract do-lane-abstract top-synth do-top-synth top-floorplan do-top-floorplan \
    top-place do-top-place top-eq do-top-eq top-cts do-top-cts top-grt do-top-grt top-route do-top-route \
    top-final do-top-final flat-timing do-flat-timing
$(TOP_STAGES): JOBS := 6

lane-abstract: lane-place
	$(call staged,$(BUILD)/jrx_top/abstract.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk flow/abstract_lane.tcl \
	    $(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LAYER_RC) \
	    $(foreach corner,$(ABSTRACT_CORNERS),$(CORNER_LIBS_$(corner))),do-lane-abstract)

do-lane-abstract:
	rm -rf $(LANE_ABSTRACT)
	mkdir -p $(LANE_ABSTRACT)
	$(foreach corner,$(ABSTRACT_CORNERS),ABSTRACT_CORNER=$(corner) ABSTRACT_LIBS="$(CORNER_LIBS_$(corner))" \
	    ABSTRACT_DB=$(LANE_RESULTS)/3_place.odb ABSTRACT_SDC=$(PROJECT)/$(LANE_SDC) ABSTRACT_RC=$(LAYER_RC) \
	    ABSTRACT_DIR=$(LANE_ABSTRACT) $(if $(filter slow,$(corner)),ABSTRACT_LEF=$(LANE_LEF)) \
	    $(call router,$(PROJECT)/flow/abstract_lane.tcl) >$(LANE_ABSTRACT)/$(corner).log 2>&1 \
	    || { tail -20 $(LANE_ABSTRACT)/$(corner).log; exit 1; };)

# TOP LEVEL
TOP := $(BUILD)/jrx_top
# The derivative's own top is not read here.
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/jrx_top_l2.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_SDC := constraints/jrx_top.sdc
TOP_CONFIG := flow/jrx_top/config.mk
TOP_RESULTS := $(TOP)/results
TOP_NETLIST := $(TOP)/synth/jrx_top.v
TOP_OUTLINE := $(TOP)/outline.mk
TOP_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_ABSTRACT)/jrx_lane_slow.lib
TOP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_LEF)
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) \
    WORK_HOME=$(TOP) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP)/logs REPORTS_DIR=$(TOP)/reports \
    OBJECTS_DIR=$(TOP)/objects NUM_CORES=$(JOBS) NETLIST=$(TOP_NETLIST) OUTLINE=$(TOP_OUTLINE) $(RC_ENV) $(ORFS_TOOLS)
TOP_FLOW := $(TOP_ORFS) LANE_VIEW_DIR=$(LANE_ABSTRACT)
TOP_FLOOR_INPUTS := $(TOP_CONFIG) $(addprefix flow/jrx_top/,outline.tcl floorplan.tcl serdes_ports.tcl trunks.tcl \
    rows.tcl pdn.tcl post_pdn.tcl lane_outputs.tcl fastroute.tcl) flow/tracks.tcl flow/scan_swap.tcl flow/check_macros.tcl flow/check_supply.tcl
TOP_PLACE_INPUTS := $(TOP_CONFIG) flow/scan_stitch.tcl flow/spares.tcl flow/repair_place.tcl flow/write_views.tcl \
    flow/check_constraints.tcl flow/top_check_constraints.tcl \
    $(addprefix flow/jrx_top/,pre_global_place.tcl post_global_place.tcl report_place.tcl picture.tcl check_floorplan.tcl)

# a setting of the top's flow configuration
top_setting = $(strip $(shell sed -n 's/^export $(1) *= *//p' $(TOP_CONFIG)))

# constraint check of the top: design, mode (empty for the flow's own), log
top_check_constraints = CHECK_DESIGN=$(1) CHECK_TOP=jrx_top CHECK_SDC=$(PROJECT)/$(TOP_SDC) \
    CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_LEFS="$(TOP_LEFS)" CHECK_MODEL_NOTES="$(model_tie_note)" \
    $(if $(strip $(2)),SIGNOFF_MODE=$(strip $(2))) $(call router,$(PROJECT)/flow/top_check_constraints.tcl) \
    >$(3) 2>&1 || { tail -20 $(3); exit 1; }

top-synth: lane-abstract
	$(call staged,$(TOP)/synth.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk tools/top.mk tools/synth_top.tcl \
	    $(TOP_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) $(TOP_LEFS) flow/check_constraints.tcl \
	    flow/top_check_constraints.tcl flow/jrx_top/report_cells.tcl,do-top-synth)

do-top-synth:
	rm -rf $(TOP)/synth
	mkdir -p $(TOP)/synth
	$(call synthesize_top,jrx_top,$(TOP)/synth,$(PROJECT)/$(TOP_SDC),$(LANE_ABSTRACT)/jrx_lane_slow.lib,\
	    $(LANE_LEF),$(addprefix $(PROJECT)/,$(TOP_RTL))) 2>&1 | tee $(TOP)/synth/synth.log
	$(foreach mode,flow $(MODES),$(call top_check_constraints,$(TOP_NETLIST),$(filter-out flow,$(mode)),\
	    $(TOP)/synth/check_$(mode).log);)
	REPORT_DESIGN=$(TOP_NETLIST) REPORT_LIBS="$(TOP_SLOW_LIBS)" REPORT_LEFS="$(TOP_LEFS)" \
	    $(call router,$(PROJECT)/flow/jrx_top/report_cells.tcl) | tee $(TOP)/synth/own_cells.rpt

top-floorplan: top-synth
	$(call staged,$(TOP)/floorplan.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk $(TOP_FLOOR_INPUTS) \
	    $(TOP_NETLIST) $(TOP_SDC) $(LANE_LEF) $(LANE_ABSTRACT)/jrx_lane_slow.lib \
	    $(LANE_ABSTRACT)/jrx_lane_fast.lib,do-top-floorplan)

do-top-floorplan:
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP_BACKEND_STAMPS)
	mkdir -p $(TOP_RESULTS)
	OUTLINE_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef OUTLINE_CELL_LEF=$(PLATFORM)/lef/sg13g2_stdcell.lef \
	    OUTLINE_LANE_LEF=$(LANE_LEF) OUTLINE_MK=$(TOP_OUTLINE) \
	    $(call router,$(PROJECT)/flow/jrx_top/outline.tcl) >$(TOP)/outline.log 2>&1 || { tail $(TOP)/outline.log; exit 1; }
	tail -1 $(TOP)/outline.log
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_synth.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: top-floorplan
	$(call staged,$(TOP)/place.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk $(TOP_PLACE_INPUTS) $(TOP_SDC) \
	    $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc,do-top-place)

do-top-place:
	rm -f $(TOP_RESULTS)/3_* $(TOP)/jrx_top_placed* $(TOP_BACKEND_STAMPS)
	$(TOP_FLOW) do-place
	VIEW_DB=$(TOP_RESULTS)/3_place.odb VIEW_DIR=$(TOP) VIEW_NAME=jrx_top_placed \
	    $(call router,$(PROJECT)/flow/write_views.tcl) >$(TOP)/views.log
	$(foreach mode,flow $(MODES),$(call top_check_constraints,$(TOP_RESULTS)/3_place.odb,$(filter-out flow,$(mode)),\
	    $(TOP)/check_$(mode).log);)
	REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	    REPORT_RC=$(LAYER_RC) REPORT_FASTROUTE=$(PROJECT)/flow/jrx_top/fastroute.tcl \
	    MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	    REPORT_CONGESTION=$(TOP)/congestion.rpt \
	    $(call router,$(PROJECT)/flow/jrx_top/report_place.tcl) | tee $(TOP)/placement.rpt
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP)/jrx_top_placed.def PICTURE_PNG=$(TOP)/jrx_top_placed.png \
	    PICTURE_RESOLUTION=2.0 \
	    $(call viewer,$(PROJECT)/flow/jrx_top/picture.tcl) >$(TOP)/picture.log
	tclsh flow/jrx_top/check_floorplan.tcl $(TOP)/jrx_top_placed.def $(LANE_LEF)

top-eq: top-place
	$(call staged,$(TOP)/eq.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk tools/top.mk tools/equivalence_top.sh \
	    $(TOP)/jrx_top_placed_func.v $(LANE_ABSTRACT)/jrx_lane_slow.lib $(TOP_RTL),do-top-eq)

do-top-eq:
	$(call equivalence_top,$(TOP)/eq,$(TOP)/jrx_top_placed_func.v,$(TOP)/synth/hints,$(LANE_ABSTRACT)/jrx_lane_slow.lib,\
	    $(addprefix $(PROJECT)/,$(TOP_RTL)))

clean-top:
	rm -rf $(TOP) $(LANE_ABSTRACT)

# TOP BACKEND
# From the clock tree on, the partitions are timed by the routed lane's views
# and drawn from its LEF and GDS. A stage deletes the databases of the
# stages after it, so it clears their stamps too.
.PHONY: top-cts top-grt top-route top-final flat-timing
.PHONY: do-top-cts do-top-grt do-top-route do-top-final do-flat-timing

TOP_BACKEND_STAMPS := $(addprefix $(TOP)/,cts.stamp grt.stamp route.stamp final.stamp flat.stamp flat_133.stamp)
TOP_FINAL := $(TOP)/final
TOP_BACK_FLOW := $(TOP_ORFS) LANE_VIEW_DIR=$(LANE_VIEWS) LANE_GDS=$(LANE_FINAL)/jrx_lane.gds
TOP_VIEW_LIBS_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/jrx_lane_slow.lib
TOP_VIEW_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/jrx_lane_fast.lib
TOP_VIEWS := $(LANE_VIEWS)/jrx_lane.lef $(LANE_VIEWS)/jrx_lane_slow.lib $(LANE_VIEWS)/jrx_lane_fast.lib
TOP_EXTRACT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/jrx_lane.lef
TOP_STAGE_INPUTS := $(COMMON_INPUTS) flow/jrx_top/top.mk $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS) $(RC_FILES) \
    flow/jrx_top/report_stage.tcl flow/jrx_top/lane_clock.tcl flow/tree_constraints.tcl tools/estimate_rules.tcl

# stage report in each mode: database, parasitics (placement, global_routing or extracted), report stem,
# folder of the extracted SPEF (default the top's final folder)
top_report = $(foreach mode,$(MODES),STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_SDC=$(PROJECT)/$(TOP_SDC) \
    STAGE_RC=$(LAYER_RC) STAGE_ESTIMATES=$(PROJECT)/tools/estimate_rules.tcl RCX_RULES=$(RC_RULES)/max.rules \
    STAGE_SPEF_slow=$(or $(4),$(TOP_FINAL))/jrx_top_max.spef STAGE_SPEF_fast=$(or $(4),$(TOP_FINAL))/jrx_top_min.spef \
    STAGE_ENDPOINTS=$(3)_$(mode)_endpoints.tsv \
    SLOW_LIBS="$(TOP_VIEW_LIBS_slow)" FAST_LIBS="$(TOP_VIEW_LIBS_fast)" \
    SIGNOFF_MODE=$(mode) $(call router,$(PROJECT)/flow/jrx_top/report_stage.tcl) >$(3)_$(mode).rpt 2>&1 \
    || { tail -20 $(3)_$(mode).rpt; exit 1; }; grep -E '^(stage|setup|hold|clock|lane|cells)' $(3)_$(mode).rpt;)

top-cts: top-place lane-views
	$(call staged,$(TOP)/cts.stamp,$(TOP_STAGE_INPUTS) flow/jrx_top/pre_cts.tcl tools/clock_tree_top.tcl flow/clock_gates.tcl flow/jrx_top/port_clock_gates.tcl \
	    flow/jrx_top/post_cts.tcl $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc,do-top-cts)

do-top-cts:
	rm -f $(TOP_RESULTS)/4_* $(wordlist 2,9,$(TOP_BACKEND_STAMPS))
	$(TOP_BACK_FLOW) do-cts
	$(call top_report,$(TOP_RESULTS)/4_cts.odb,placement,$(TOP)/cts)

top-grt: top-cts
	$(call staged,$(TOP)/grt.stamp,$(TOP_STAGE_INPUTS) flow/jrx_top/fastroute.tcl flow/jrx_top/pre_global_route.tcl tools/final_global_route.tcl \
	    $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc,do-top-grt)

do-top-grt:
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide $(wordlist 3,9,$(TOP_BACKEND_STAMPS))
	$(TOP_BACK_FLOW) do-5_1_grt
	$(call global_route_excerpt,$(TOP)/logs/5_1_grt.log)
	$(call global_route_check,$(TOP)/logs/5_1_grt.log)
	$(call top_report,$(TOP_RESULTS)/5_1_grt.odb,global_routing,$(TOP)/grt)

top-route: top-grt
	$(call staged,$(TOP)/route.stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk $(TOP_CONFIG) tools/repair_routed.tcl $(RC_FILES) \
	    $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc,do-top-route)

do-top-route:
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(wordlist 4,9,$(TOP_BACKEND_STAMPS))
	$(TOP_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call detailed_route_excerpt,$(TOP)/logs/5_2_route.log)

top-final: top-route
	$(call staged,$(TOP)/final.stamp,$(TOP_STAGE_INPUTS) flow/jrx_top/picture.tcl flow/jrx_top/check_floorplan.tcl \
	    flow/extract_corners.tcl \
	    $(LANE_FINAL)/jrx_lane.gds \
	    $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc,do-top-final)

do-top-final:
	rm -rf $(TOP_FINAL) $(TOP_RESULTS)/6_* $(TOP)/jrx_top_routed.png $(wordlist 5,9,$(TOP_BACKEND_STAMPS))
	$(TOP_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BACK_FLOW) do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/jrx_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/jrx_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/jrx_top.v
	$(call extract_corners,$(TOP_FINAL)/jrx_top.def,$(TOP_EXTRACT_LEFS),$(TOP_FINAL)/jrx_top,$(TOP_FINAL)/extract.log)
	$(call top_report,$(TOP_RESULTS)/6_final.odb,extracted,$(TOP)/final)
	tclsh flow/jrx_top/check_floorplan.tcl $(TOP_FINAL)/jrx_top.def $(LANE_VIEWS)/jrx_lane.lef >$(TOP)/check_final.log 2>&1 \
	    || { tail -20 $(TOP)/check_final.log; exit 1; }
	tail -1 $(TOP)/check_final.log
	PICTURE_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/jrx_lane.lef" \
	    PICTURE_DEF=$(TOP_FINAL)/jrx_top.def PICTURE_PNG=$(TOP)/jrx_top_routed.png PICTURE_RESOLUTION=2.0 \
	    $(call viewer,$(PROJECT)/flow/jrx_top/picture.tcl) >$(TOP)/picture_routed.log

# FLAT TIMING
# Both levels' routed netlists and extracted parasitics in one design, in
# each mode and at each corner in a session of its own, slow with the
# maximum-RC extraction and fast with the minimum.
# The 133.33 MHz grade's flat timing of the same layout goes to a folder of
# its own.
FLAT := $(TOP)/flat$(if $(filter 133,$(SPEED_GRADE)),_133)
FLAT_LIBS_slow := $(SLOW_LIBS)
FLAT_LIBS_fast := $(FAST_LIBS)
FLAT_RC_slow := max
FLAT_RC_fast := min
FLAT_INPUTS := $(TOP_FINAL)/jrx_top.v $(LANE_FINAL)/jrx_lane.v \
    $(foreach corner,max min,$(TOP_FINAL)/jrx_top_$(corner).spef $(LANE_FINAL)/jrx_lane_$(corner).spef)

# flat session: mode, corner
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
    FLAT_TOP=$(TOP_FINAL)/jrx_top.v FLAT_TOP_SPEF=$(TOP_FINAL)/jrx_top_$(FLAT_RC_$(2)).spef \
    FLAT_LANE=$(LANE_FINAL)/jrx_lane.v FLAT_LANE_SPEF=$(LANE_FINAL)/jrx_lane_$(FLAT_RC_$(2)).spef FLAT_SDC=$(PROJECT)/$(TOP_SDC) \
    FLAT_ENDPOINTS=$(FLAT)/$(1)_$(2)_endpoints.tsv \
    $(call router,$(PROJECT)/scripts/flat_timing.tcl) >$(FLAT)/$(1)_$(2).rpt 2>&1

flat-timing: top-final lane-final
	$(call staged,$(FLAT).stamp,$(COMMON_INPUTS) flow/jrx_top/top.mk scripts/flat_timing.tcl $(TOP_SDC) \
	    $(FLAT_INPUTS),do-flat-timing)

do-flat-timing:
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call flat_timing,$(mode),$(corner)) || status=1; \
	    grep -E '^flat' $(FLAT)/$(mode)_$(corner).rpt || tail -5 $(FLAT)/$(mode)_$(corner).rpt;)) \
	exit $$status
