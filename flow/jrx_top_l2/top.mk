# TWO-LANE DERIVATIVE
# jrx_top_l2 places two copies of the released lane partition, the same
# routed build that the full link takes: its abstract through placement, its
# routed views from the clock tree on, its GDS and its final netlist and
# SPEF for flat timing. Nothing of the lane is rebuilt here.
.PHONY: l2-synth l2-floorplan l2-place l2-cts l2-grt l2-route l2-final l2-flat-timing l2-views clean-l2
.PHONY: do-l2-synth do-l2-floorplan do-l2-place do-l2-cts do-l2-grt do-l2-route do-l2-final do-l2-flat-timing \
    do-l2-views

L2_DIR := $(BUILD)/jrx_top_l2
L2_RTL := $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/jrx_top.sv,$(sort $(wildcard rtl/top/*.sv)))
L2_SDC := constraints/jrx_top_l2.sdc
L2_CONFIG := flow/jrx_top_l2/config.mk
L2_RESULTS := $(L2_DIR)/results
L2_NETLIST := $(L2_DIR)/synth/jrx_top_l2.v
L2_OUTLINE := $(L2_DIR)/outline.mk
# The strip above the partitions, um. At 230 um the 107 west ports keep the
# full link's pitch of five tracks within the strip, and the placed cells
# and the crossings at the crossbar's centre line fill it about as much as
# they fill the full link's (runs/floorplan-l2-1.rst). The die's limit
# would allow 269 um.
L2_STRIP := 230
L2_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(L2_CONFIG) \
    WORK_HOME=$(L2_DIR) RESULTS_DIR=$(L2_RESULTS) LOG_DIR=$(L2_DIR)/logs REPORTS_DIR=$(L2_DIR)/reports \
    OBJECTS_DIR=$(L2_DIR)/objects NUM_CORES=$(JOBS) NETLIST=$(L2_NETLIST) OUTLINE=$(L2_OUTLINE) $(RC_ENV) $(ORFS_TOOLS)
L2_FLOW := $(L2_ORFS) LANE_VIEW_DIR=$(LANE_ABSTRACT)
L2_BACK_FLOW := $(L2_ORFS) LANE_VIEW_DIR=$(LANE_VIEWS) LANE_GDS=$(LANE_FINAL)/jrx_lane.gds
L2_FULL_LINK_SCRIPTS := $(addprefix flow/jrx_top/,rows.tcl serdes_ports.tcl pdn.tcl post_pdn.tcl lane_outputs.tcl \
    fastroute.tcl pre_global_place.tcl post_global_place.tcl lane_clock.tcl \
    pre_global_route.tcl report_stage.tcl report_place.tcl picture.tcl)

# Every stage runs on six threads.
L2_STAGES := l2-synth do-l2-synth l2-floorplan do-l2-floorplan l2-place do-l2-place l2-cts do-l2-cts \
    l2-grt do-l2-grt l2-route do-l2-route l2-final do-l2-final l2-flat-timing do-l2-flat-timing l2-views do-l2-views
$(L2_STAGES): JOBS := 6

# a setting of the derivative's flow configuration
l2_setting = $(strip $(shell sed -n 's/^export $(1) *= *//p' $(L2_CONFIG)))

# constraint check: design, mode (empty for the flow's own), log
l2_check_constraints = CHECK_DESIGN=$(1) CHECK_TOP=jrx_top_l2 CHECK_SDC=$(PROJECT)/$(L2_SDC) \
    CHECK_LIBS="$(TOP_SLOW_LIBS)" CHECK_LEFS="$(TOP_LEFS)" CHECK_MODEL_NOTES="$(model_tie_note)" \
    $(if $(strip $(2)),SIGNOFF_MODE=$(strip $(2))) $(call router,$(PROJECT)/flow/top_check_constraints.tcl) \
    >$(3) 2>&1 || { tail -20 $(3); exit 1; }

# SYNTHESIS
l2-synth: lane-abstract
	$(call staged,$(L2_DIR)/synth.stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk tools/top.mk tools/synth_top.tcl \
	    $(L2_RTL) $(L2_SDC) $(TOP_SLOW_LIBS) $(TOP_LEFS) flow/check_constraints.tcl \
	    flow/top_check_constraints.tcl flow/jrx_top_l2/report_cells.tcl,do-l2-synth)

do-l2-synth:
	rm -rf $(L2_DIR)/synth
	mkdir -p $(L2_DIR)/synth
	$(call synthesize_top,jrx_top_l2,$(L2_DIR)/synth,$(PROJECT)/$(L2_SDC),$(LANE_ABSTRACT)/jrx_lane_slow.lib,\
	    $(LANE_LEF),$(addprefix $(PROJECT)/,$(L2_RTL))) 2>&1 | tee $(L2_DIR)/synth/synth.log
	$(foreach mode,flow $(MODES),$(call l2_check_constraints,$(L2_NETLIST),$(filter-out flow,$(mode)),\
	    $(L2_DIR)/synth/check_$(mode).log);)
	REPORT_DESIGN=$(L2_NETLIST) REPORT_TOP=jrx_top_l2 REPORT_LIBS="$(TOP_SLOW_LIBS)" REPORT_LEFS="$(TOP_LEFS)" \
	    $(call router,$(PROJECT)/flow/jrx_top_l2/report_cells.tcl) | tee $(L2_DIR)/synth/own_cells.rpt

# FLOORPLAN
l2-floorplan: l2-synth
	$(call staged,$(L2_DIR)/floorplan.stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk $(L2_CONFIG) \
	    $(addprefix flow/jrx_top_l2/,outline.tcl floorplan.tcl trunks.tcl) $(L2_FULL_LINK_SCRIPTS) \
	    flow/tracks.tcl flow/scan_swap.tcl flow/check_macros.tcl flow/check_supply.tcl \
	    $(L2_NETLIST) $(L2_SDC) $(LANE_LEF) $(LANE_ABSTRACT)/jrx_lane_slow.lib $(LANE_ABSTRACT)/jrx_lane_fast.lib,\
	    do-l2-floorplan)

do-l2-floorplan:
	rm -rf $(L2_DIR)/results $(L2_DIR)/logs $(L2_DIR)/reports $(L2_DIR)/objects $(L2_BACKEND_STAMPS) $(L2_DIR)/place.stamp
	mkdir -p $(L2_RESULTS)
	OUTLINE_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef OUTLINE_CELL_LEF=$(PLATFORM)/lef/sg13g2_stdcell.lef \
	    OUTLINE_LANE_LEF=$(LANE_LEF) OUTLINE_MK=$(L2_OUTLINE) OUTLINE_STRIP=$(L2_STRIP) \
	    $(call router,$(PROJECT)/flow/jrx_top_l2/outline.tcl) >$(L2_DIR)/outline.log 2>&1 || { tail $(L2_DIR)/outline.log; exit 1; }
	tail -1 $(L2_DIR)/outline.log
	cp $(L2_NETLIST) $(L2_RESULTS)/1_2_yosys.v
	cp $(L2_NETLIST) $(L2_RESULTS)/1_synth.v
	cp $(L2_SDC) $(L2_RESULTS)/1_2_yosys.sdc
	$(L2_FLOW) do-1_synth do-floorplan
	grep -h '^\(floorplan\|serdes ports\|trunks\|rows\|lane outputs\|strap keep-outs\):' $(L2_DIR)/logs/2_*.log

# PLACEMENT
l2-place: l2-floorplan
	$(call staged,$(L2_DIR)/place.stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk $(L2_CONFIG) $(L2_FULL_LINK_SCRIPTS) \
	    flow/scan_stitch.tcl flow/spares.tcl flow/repair_place.tcl flow/write_views.tcl flow/check_constraints.tcl \
	    flow/top_check_constraints.tcl flow/jrx_top_l2/post_global_place.tcl flow/jrx_top_l2/check_floorplan.tcl $(L2_SDC) \
	    $(L2_RESULTS)/2_floorplan.odb $(L2_RESULTS)/2_floorplan.sdc,do-l2-place)

do-l2-place:
	rm -f $(L2_RESULTS)/3_* $(L2_DIR)/jrx_top_l2_placed* $(L2_BACKEND_STAMPS)
	$(L2_FLOW) do-place
	VIEW_DB=$(L2_RESULTS)/3_place.odb VIEW_DIR=$(L2_DIR) VIEW_NAME=jrx_top_l2_placed \
	    $(call router,$(PROJECT)/flow/write_views.tcl) >$(L2_DIR)/views.log
	$(foreach mode,flow $(MODES),$(call l2_check_constraints,$(L2_RESULTS)/3_place.odb,$(filter-out flow,$(mode)),\
	    $(L2_DIR)/check_$(mode).log);)
	REPORT_DB=$(L2_RESULTS)/3_place.odb REPORT_SDC=$(L2_RESULTS)/3_place.sdc REPORT_LIBS="$(TOP_SLOW_LIBS)" \
	    REPORT_RC=$(LAYER_RC) REPORT_FASTROUTE=$(PROJECT)/flow/jrx_top/fastroute.tcl \
	    MIN_ROUTING_LAYER=$(call l2_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call l2_setting,MAX_ROUTING_LAYER) \
	    REPORT_CONGESTION=$(L2_DIR)/congestion.rpt \
	    $(call router,$(PROJECT)/flow/jrx_top/report_place.tcl) | tee $(L2_DIR)/placement.rpt
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(L2_DIR)/jrx_top_l2_placed.def PICTURE_PNG=$(L2_DIR)/jrx_top_l2_placed.png \
	    PICTURE_RESOLUTION=1.0 $(call viewer,$(PROJECT)/flow/jrx_top/picture.tcl) >$(L2_DIR)/picture.log
	tclsh flow/jrx_top_l2/check_floorplan.tcl $(L2_DIR)/jrx_top_l2_placed.def $(LANE_LEF)

clean-l2:
	rm -rf $(L2_DIR) $(L2_BLOCK_VIEWS)

# BACKEND
# From the clock tree on, the partitions are timed by the routed lane's
# views and drawn from its LEF and GDS. A stage deletes the databases of the
# stages after it, so it clears their stamps too.
L2_BACKEND_STAMPS := $(addprefix $(L2_DIR)/,cts.stamp grt.stamp route.stamp final.stamp flat.stamp flat_133.stamp)
L2_FINAL := $(L2_DIR)/final
L2_STAGE_INPUTS := $(COMMON_INPUTS) flow/jrx_top_l2/top.mk $(L2_CONFIG) $(L2_SDC) $(TOP_VIEWS) $(RC_FILES) \
    flow/jrx_top/report_stage.tcl flow/jrx_top/lane_clock.tcl flow/tree_constraints.tcl tools/estimate_rules.tcl

# stage report in each mode: database, parasitics (placement, global_routing or extracted), report stem
l2_report = $(foreach mode,$(MODES),STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_SDC=$(PROJECT)/$(L2_SDC) \
    STAGE_RC=$(LAYER_RC) STAGE_ESTIMATES=$(PROJECT)/tools/estimate_rules.tcl RCX_RULES=$(RC_RULES)/max.rules \
    STAGE_SPEF_slow=$(L2_FINAL)/jrx_top_l2_max.spef STAGE_SPEF_fast=$(L2_FINAL)/jrx_top_l2_min.spef \
    STAGE_ENDPOINTS=$(3)_$(mode)_endpoints.tsv \
    SLOW_LIBS="$(TOP_VIEW_LIBS_slow)" FAST_LIBS="$(TOP_VIEW_LIBS_fast)" \
    SIGNOFF_MODE=$(mode) $(call router,$(PROJECT)/flow/jrx_top/report_stage.tcl) >$(3)_$(mode).rpt 2>&1 \
    || { tail -20 $(3)_$(mode).rpt; exit 1; }; grep -E '^(stage|setup|hold|clock|lane|cells)' $(3)_$(mode).rpt;)

l2-cts: l2-place lane-views
	$(call staged,$(L2_DIR)/cts.stamp,$(L2_STAGE_INPUTS) flow/jrx_top_l2/pre_cts.tcl tools/clock_tree_top.tcl \
	    flow/clock_gates.tcl flow/jrx_top_l2/port_clock_loads.tcl flow/jrx_top_l2/post_cts.tcl \
	    flow/jrx_top_l2/lane_clock_slow.tcl \
	    $(L2_RESULTS)/3_place.odb $(L2_RESULTS)/3_place.sdc,do-l2-cts)

do-l2-cts:
	rm -f $(L2_RESULTS)/4_* $(wordlist 2,9,$(L2_BACKEND_STAMPS))
	$(L2_BACK_FLOW) do-cts
	$(call l2_report,$(L2_RESULTS)/4_cts.odb,placement,$(L2_DIR)/cts)

l2-grt: l2-cts
	$(call staged,$(L2_DIR)/grt.stamp,$(L2_STAGE_INPUTS) flow/jrx_top/fastroute.tcl flow/jrx_top/pre_global_route.tcl \
	    flow/jrx_top_l2/pre_global_route.tcl flow/jrx_top_l2/lane_clock_slow.tcl flow/write_views.tcl \
	    flow/jrx_top_l2/congestion_picture.tcl \
	    tools/final_global_route.tcl $(L2_RESULTS)/4_cts.odb $(L2_RESULTS)/4_cts.sdc,do-l2-grt)

do-l2-grt:
	rm -f $(L2_RESULTS)/5_* $(L2_RESULTS)/route.guide $(wordlist 3,9,$(L2_BACKEND_STAMPS))
	$(L2_BACK_FLOW) do-5_1_grt
	$(call global_route_excerpt,$(L2_DIR)/logs/5_1_grt.log)
	$(call global_route_check,$(L2_DIR)/logs/5_1_grt.log)
	$(call l2_report,$(L2_RESULTS)/5_1_grt.odb,global_routing,$(L2_DIR)/grt)
	VIEW_DB=$(L2_RESULTS)/5_1_grt.odb VIEW_DIR=$(L2_DIR) VIEW_NAME=jrx_top_l2_grt \
	    $(call router,$(PROJECT)/flow/write_views.tcl) >$(L2_DIR)/grt_views.log
	PICTURE_LEFS="$(TOP_EXTRACT_LEFS)" PICTURE_DEF=$(L2_DIR)/jrx_top_l2_grt.def PICTURE_FASTROUTE=$(PROJECT)/flow/jrx_top/fastroute.tcl \
	    MIN_ROUTING_LAYER=$(call l2_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call l2_setting,MAX_ROUTING_LAYER) \
	    PICTURE_TABLE=$(L2_DIR)/congestion.csv PICTURE_PPM=$(L2_DIR)/congestion.ppm \
	    $(call gui_viewer,$(PROJECT)/flow/jrx_top_l2/congestion_picture.tcl) >$(L2_DIR)/congestion_picture.log 2>&1 \
	    || { tail -5 $(L2_DIR)/congestion_picture.log; exit 1; }
	tail -1 $(L2_DIR)/congestion_picture.log
	convert $(L2_DIR)/congestion.ppm $(L2_DIR)/jrx_top_l2_congestion.png

l2-route: l2-grt
	$(call staged,$(L2_DIR)/route.stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk $(L2_CONFIG) tools/repair_routed.tcl \
	    $(RC_FILES) $(L2_RESULTS)/5_1_grt.odb $(L2_RESULTS)/5_1_grt.sdc,do-l2-route)

do-l2-route:
	rm -f $(L2_RESULTS)/5_2_* $(L2_RESULTS)/5_3_* $(L2_RESULTS)/5_route.* $(wordlist 4,9,$(L2_BACKEND_STAMPS))
	$(L2_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call detailed_route_excerpt,$(L2_DIR)/logs/5_2_route.log)

# FINAL
# Fill, the final report and the GDS merge on the routed and repaired
# database, then the extraction at the three RC corners, the stage report
# on it, the floorplan check on the final DEF and the routed picture.
l2-final: l2-route lane-final
	$(call staged,$(L2_DIR)/final.stamp,$(L2_STAGE_INPUTS) flow/jrx_top_l2/check_floorplan.tcl flow/extract_corners.tcl \
	    flow/jrx_top/picture.tcl \
	    $(LANE_FINAL)/jrx_lane.gds $(L2_RESULTS)/5_route.odb $(L2_RESULTS)/5_route.sdc,do-l2-final)

do-l2-final:
	rm -rf $(L2_FINAL) $(L2_RESULTS)/6_* $(L2_DIR)/jrx_top_l2_routed.png $(wordlist 5,9,$(L2_BACKEND_STAMPS))
	$(L2_BACK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(L2_BACK_FLOW) do-gds
	mkdir -p $(L2_FINAL)
	cp $(L2_RESULTS)/6_final.def $(L2_FINAL)/jrx_top_l2.def
	cp $(L2_RESULTS)/6_final.gds $(L2_FINAL)/jrx_top_l2.gds
	cp $(L2_RESULTS)/6_final.v $(L2_FINAL)/jrx_top_l2.v
	$(call extract_corners,$(L2_FINAL)/jrx_top_l2.def,$(TOP_EXTRACT_LEFS),$(L2_FINAL)/jrx_top_l2,$(L2_FINAL)/extract.log)
	$(call l2_report,$(L2_RESULTS)/6_final.odb,extracted,$(L2_DIR)/final)
	tclsh flow/jrx_top_l2/check_floorplan.tcl $(L2_FINAL)/jrx_top_l2.def $(LANE_VIEWS)/jrx_lane.lef \
	    >$(L2_DIR)/check_final.log 2>&1 || { tail -20 $(L2_DIR)/check_final.log; exit 1; }
	tail -1 $(L2_DIR)/check_final.log
	PICTURE_LEFS="$(TOP_EXTRACT_LEFS)" PICTURE_DEF=$(L2_FINAL)/jrx_top_l2.def PICTURE_PNG=$(L2_DIR)/jrx_top_l2_routed.png \
	    PICTURE_RESOLUTION=1.0 $(call viewer,$(PROJECT)/flow/jrx_top/picture.tcl) >$(L2_DIR)/picture_routed.log

# FLAT TIMING
# Both levels' routed netlists and extracted parasitics in one design, in
# each mode and at each corner in a session of its own, slow with the
# maximum-RC extraction and fast with the minimum. SPEED_GRADE=133 times the
# same layout at 7.5 ns in a folder of its own.
L2_FLAT := $(L2_DIR)/flat$(if $(filter 133,$(SPEED_GRADE)),_133)
L2_FLAT_INPUTS := $(L2_FINAL)/jrx_top_l2.v $(LANE_FINAL)/jrx_lane.v \
    $(foreach corner,max min,$(L2_FINAL)/jrx_top_l2_$(corner).spef $(LANE_FINAL)/jrx_lane_$(corner).spef)

# flat session: mode, corner
l2_flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_DESIGN=jrx_top_l2 \
    FLAT_TOP=$(L2_FINAL)/jrx_top_l2.v FLAT_TOP_SPEF=$(L2_FINAL)/jrx_top_l2_$(FLAT_RC_$(2)).spef \
    FLAT_LANE=$(LANE_FINAL)/jrx_lane.v FLAT_LANE_SPEF=$(LANE_FINAL)/jrx_lane_$(FLAT_RC_$(2)).spef \
    FLAT_SDC=$(PROJECT)/$(L2_SDC) FLAT_ENDPOINTS=$(L2_FLAT)/$(1)_$(2)_endpoints.tsv \
    $(call router,$(PROJECT)/flow/jrx_top_l2/flat_timing.tcl) >$(L2_FLAT)/$(1)_$(2).rpt 2>&1

l2-flat-timing: l2-final lane-final
	$(call staged,$(L2_FLAT).stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk flow/jrx_top_l2/flat_timing.tcl \
	    flow/endpoint_slack.tcl $(L2_SDC) $(L2_FLAT_INPUTS),do-l2-flat-timing)

do-l2-flat-timing:
	rm -rf $(L2_FLAT)
	mkdir -p $(L2_FLAT)
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call l2_flat_timing,$(mode),$(corner)) || status=1; \
	    grep -E '^flat' $(L2_FLAT)/$(mode)_$(corner).rpt || tail -5 $(L2_FLAT)/$(mode)_$(corner).rpt;)) \
	exit $$status

# BLOCK VIEWS
# The routed derivative as a block for the chip, as the full link's: its LEF
# with the supply pins on TopMetal2 and a timing view per corner, each in a
# session of its own with the lane's final view of that corner.
L2_BLOCK_VIEWS := $(BUILD)/jrx_top_l2_views
L2_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(L2_FINAL)/jrx_top_l2_$(VIEW_RC_$(corner)).spef)

# block view: corner, extra settings
l2_block_view = VIEW_CORNER=$(1) VIEW_LIBS="$(call BLOCK_VIEW_LIBS,$(1))" VIEW_NAME=jrx_top_l2 \
    VIEW_DB=$(L2_RESULTS)/6_final.odb VIEW_SDC=$(PROJECT)/$(L2_SDC) VIEW_SPEF=$(L2_FINAL)/jrx_top_l2_$(VIEW_RC_$(1)).spef \
    VIEW_RC=$(LAYER_RC) VIEW_DIR=$(L2_BLOCK_VIEWS) $(2) $(call router,$(PROJECT)/flow/top_views.tcl) \
    >$(L2_BLOCK_VIEWS)/$(1).log 2>&1 || { tail -20 $(L2_BLOCK_VIEWS)/$(1).log; exit 1; }

l2-views: l2-final lane-final-views
	$(call staged,$(L2_BLOCK_VIEWS)/views.stamp,$(COMMON_INPUTS) flow/jrx_top_l2/top.mk flow/top_views.tcl \
	    flow/partition_views.tcl $(L2_SDC) $(L2_RESULTS)/6_final.odb $(L2_SPEFS) \
	    $(foreach corner,$(VIEW_CORNERS),$(call BLOCK_VIEW_LIBS,$(corner))),do-l2-views)

do-l2-views:
	rm -rf $(L2_BLOCK_VIEWS)
	mkdir -p $(L2_BLOCK_VIEWS)
	$(call l2_block_view,slow,VIEW_LEF=1)
	$(call l2_block_view,typ)
	$(call l2_block_view,fast)
	grep '^top_views' $(L2_BLOCK_VIEWS)/slow.log

# PICTURES
# The derivative's layout and congestion pictures in doc/images, scaled
# down as make pictures does the full link's.
.PHONY: l2-pictures
l2-pictures:
	mkdir -p $(IMAGES)
	$(call l2_shrink,$(L2_DIR)/jrx_top_l2_routed.png,$(IMAGES)/jrx_top_l2.png)
	$(call l2_shrink,$(L2_DIR)/jrx_top_l2_placed.png,$(IMAGES)/jrx_top_l2_placed.png)
	$(call l2_shrink,$(L2_DIR)/jrx_top_l2_congestion.png,$(IMAGES)/jrx_top_l2_congestion.png)

l2_shrink = convert $(1) -resize 900x -colors 64 -set comment "generated by make l2-pictures" $(2)
