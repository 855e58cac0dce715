# LANE BACKEND
.PHONY: lane-cts lane-grt lane-route lane-final lane-views lane-final-views lane-eq-routed
.PHONY: do-lane-cts do-lane-grt do-lane-route do-lane-final do-lane-views do-lane-final-views do-lane-eq-routed

# A stage deletes the databases of the stages after it, so it clears their
# stamps too, or an unchanged input hash would keep them without databases.
LANE_BACKEND_STAMPS := $(addprefix $(LANE)/,cts.stamp grt.stamp route.stamp final.stamp views.stamp eq_routed.stamp \
    final_views.stamp)

LANE_FINAL := $(LANE)/final
LANE_VIEWS := $(LANE)/views
LANE_LAYOUT_SPEF := $(LANE)/layout_spef
LANE_FINAL_VIEWS := $(LANE)/final_views
LANE_STAGE_INPUTS := $(COMMON_INPUTS) $(LANE_CONFIG) $(LANE_SDC) flow/tree_constraints.tcl flow/report_stage.tcl
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# stage report: database, parasitics (placement, global_routing or extracted), report
report_stage = STAGE_DB=$(1) STAGE_PARASITICS=$(2) STAGE_SDC=$(PROJECT)/$(LANE_SDC) STAGE_RC=$(LAYER_RC) \
    STAGE_SPEF_slow=$(LANE_FINAL)/jrx_lane_max.spef STAGE_SPEF_fast=$(LANE_FINAL)/jrx_lane_min.spef \
    STAGE_ENDPOINTS=$(basename $(3))_endpoints.tsv \
    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" CLOCK_ROOT_CELL=sg13g2_slgcp_1 \
    $(call router,$(PROJECT)/flow/report_stage.tcl) >$(3) 2>&1 || { tail -20 $(3); exit 1; }; \
    grep -E '^(stage|setup|hold|clock|cells)' $(3)

lane-cts: lane-place
	$(call staged,$(LANE)/cts.stamp,$(LANE_STAGE_INPUTS) tools/clock_tree.tcl flow/clock_gates.tcl flow/repair_cts.tcl \
	    $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc,do-lane-cts)

do-lane-cts:
	rm -f $(LANE_RESULTS)/4_* $(wordlist 2,9,$(LANE_BACKEND_STAMPS))
	$(LANE_FLOW) do-cts
	$(call report_stage,$(LANE_RESULTS)/4_cts.odb,placement,$(LANE)/cts.rpt)

lane-grt: lane-cts
	$(call staged,$(LANE)/grt.stamp,$(LANE_STAGE_INPUTS) flow/fastroute.tcl tools/final_global_route.tcl \
	    $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc,do-lane-grt)

do-lane-grt:
	rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/route.guide $(wordlist 3,9,$(LANE_BACKEND_STAMPS))
	$(LANE_FLOW) do-5_1_grt
	$(call global_route_excerpt,$(LANE)/logs/5_1_grt.log)
	$(call global_route_check,$(LANE)/logs/5_1_grt.log)
	$(call report_stage,$(LANE_RESULTS)/5_1_grt.odb,global_routing,$(LANE)/grt.rpt)

lane-route: lane-grt
	$(call staged,$(LANE)/route.stamp,$(COMMON_INPUTS) $(LANE_CONFIG) tools/repair_routed.tcl $(RC_FILES) $(LANE_RESULTS)/5_1_grt.odb \
	    $(LANE_RESULTS)/5_1_grt.sdc,do-lane-route)

do-lane-route:
	rm -f $(LANE_RESULTS)/5_2_* $(LANE_RESULTS)/5_3_* $(LANE_RESULTS)/5_route.* $(wordlist 4,9,$(LANE_BACKEND_STAMPS))
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call detailed_route_excerpt,$(LANE)/logs/5_2_route.log)

lane-final: lane-route
	$(call staged,$(LANE)/final.stamp,$(LANE_STAGE_INPUTS) flow/picture.tcl flow/report_density.tcl flow/extract_corners.tcl flow/extract_layout.tcl \
	    $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc,do-lane-final)

do-lane-final:
	rm -rf $(LANE_FINAL) $(LANE_RESULTS)/6_* $(LANE)/jrx_lane_routed.png $(wordlist 5,9,$(LANE_BACKEND_STAMPS))
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(LANE_FLOW) do-gds
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/jrx_lane.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/jrx_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/jrx_lane.v
	$(call extract_corners,$(LANE_FINAL)/jrx_lane.def,$(LEFS),$(LANE_FINAL)/jrx_lane,$(LANE_FINAL)/extract.log)
	mkdir -p $(LANE_LAYOUT_SPEF)
	$(call layout_extract,$(LANE_RESULTS)/6_final.odb,$(LANE_LAYOUT_SPEF)/jrx_lane,$(LANE_LAYOUT_SPEF)/extract.log)
	$(call report_stage,$(LANE_RESULTS)/6_final.odb,extracted,$(LANE)/final.rpt)
	REPORT_DB=$(LANE_RESULTS)/6_final.odb REPORT_SDC=$(LANE_RESULTS)/6_final.sdc \
	    REPORT_SLOW="$(SLOW_LIBS)" REPORT_RC=$(LAYER_RC) \
	    $(call router,$(PROJECT)/flow/report_density.tcl) >$(LANE)/final_density.rpt
	grep -A7 '^region' $(LANE)/final_density.rpt
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(LANE_FINAL)/jrx_lane.def PICTURE_PNG=$(LANE)/jrx_lane_routed.png \
	    PICTURE_RESOLUTION=1.0 $(call viewer,$(PROJECT)/flow/picture.tcl) >$(LANE)/picture_routed.log

# TIMING VIEWS
# Each corner's view comes from the SPEF of its own RC corner. The layout
# views are written from the router's own extraction, and the top is laid out
# against them. The final views, which the hand-off and the top's sign-off
# take, are written from the final extraction that flat timing reads.
VIEW_RC_slow := max
VIEW_RC_typ := typ
VIEW_RC_fast := min
# Each view carries a guard band of 2 ps (flow/view_margin.tcl), so that its
# tables, which come within 0.6 ps of flat timing on either side, are never
# the kinder (specification, Partition timing view).
VIEW_MARGIN := 0.002
# view: corner, its libraries, extra settings, SPEF stem, folder
lane_view = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_NAME=jrx_lane VIEW_DB=$(LANE_RESULTS)/6_final.odb \
    VIEW_SDC=$(PROJECT)/$(LANE_SDC) VIEW_SPEF=$(4)_$(VIEW_RC_$(1)).spef VIEW_RC=$(LAYER_RC) \
    VIEW_DIR=$(5) $(3) $(call router,$(PROJECT)/flow/partition_views.tcl) >$(5)/$(1).log 2>&1 \
    || { tail -20 $(5)/$(1).log; exit 1; }; \
    tclsh $(PROJECT)/flow/view_margin.tcl $(5)/jrx_lane_$(1).lib $(VIEW_MARGIN) >>$(5)/$(1).log 2>&1 \
    || { tail -5 $(5)/$(1).log; exit 1; }
# the three corners' views: SPEF stem, folder
lane_views = $(call lane_view,slow,$(SLOW_LIBS),VIEW_LEF=1,$(1),$(2)) && $(call lane_view,typ,$(TYP_LIBS),,$(1),$(2)) && \
    $(call lane_view,fast,$(FAST_LIBS),,$(1),$(2)) && \
    cp $(1)_max.spef $(1)_typ.spef $(1)_min.spef $(LANE_FINAL)/jrx_lane.v $(2)/

lane-views: lane-final
	$(call staged,$(LANE)/views.stamp,$(COMMON_INPUTS) $(LANE_SDC) flow/partition_views.tcl flow/view_margin.tcl \
	    $(LANE_RESULTS)/6_final.odb $(foreach corner,max typ min,$(LANE_LAYOUT_SPEF)/jrx_lane_$(corner).spef),do-lane-views)

do-lane-views:
	rm -rf $(LANE_VIEWS)
	mkdir -p $(LANE_VIEWS)
	$(call lane_views,$(LANE_LAYOUT_SPEF)/jrx_lane,$(LANE_VIEWS))

lane-final-views: lane-final
	$(call staged,$(LANE)/final_views.stamp,$(COMMON_INPUTS) $(LANE_SDC) flow/partition_views.tcl flow/view_margin.tcl \
	    $(LANE_RESULTS)/6_final.odb $(foreach corner,max typ min,$(LANE_FINAL)/jrx_lane_$(corner).spef),do-lane-final-views)

do-lane-final-views:
	rm -rf $(LANE_FINAL_VIEWS)
	mkdir -p $(LANE_FINAL_VIEWS)
	$(call lane_views,$(LANE_FINAL)/jrx_lane,$(LANE_FINAL_VIEWS))

# EQUIVALENCE OF THE ROUTED NETLIST
lane-eq-routed: lane-final
	$(call staged,$(LANE)/eq_routed.stamp,$(COMMON_INPUTS) tools/equivalence.sh flow/write_views.tcl \
	    $(LANE_RESULTS)/6_final.odb $(LANE_RTL),do-lane-eq-routed)

do-lane-eq-routed:
	mkdir -p $(LANE)/routed
	VIEW_DB=$(LANE_RESULTS)/6_final.odb VIEW_DIR=$(LANE)/routed VIEW_NAME=jrx_lane_routed \
	    $(call router,$(PROJECT)/flow/write_views.tcl) >$(LANE)/routed/views.log
	$(call equivalence,jrx_lane,$(LANE)/eq_routed,$(LANE)/routed/jrx_lane_routed_func.v,$(LANE)/synth/hints,core_clk,\
	    $(addprefix $(PROJECT)/,$(LANE_RTL)))
