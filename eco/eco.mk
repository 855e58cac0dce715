# RELEASE 1.2: METAL-ONLY CHANGE OF THE TOP
# The 1.1 sources stay as they are, so that make rebuilds the 1.1 database.
# The change is a patch that is applied to a copy of the RTL and the
# testbench, and a stage on the routed 1.1 top that builds it in the spare
# cells.
.PHONY: eco-sources

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/sysref_seen.patch $(wildcard eco/sysref_seen_tb.patch)

# The copy is written again on every call, and stages after it hash its
# content, so an unchanged patch reruns nothing.
eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch <$(patch) \
	    || { echo "eco-sources: $(patch) does not apply"; exit 1; };)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

# BASE LAYERS
# The change starts from the routed 1.1 top, which the 1.1 sources rebuild
# exactly at the pinned thread count. Its routed DEFs must equal the ones that
# release 1.1 signed off (eco/base.sha256). The lane does not change, and the
# checksums of its hand-off files are kept for the run record.
.PHONY: eco-base eco-synth eco-route eco-final
ECO_BASE := $(ECO)/base

eco-base: top-final lane-views
	mkdir -p $(ECO_BASE)
	cd $(BUILD) && sha256sum -c $(PROJECT)/eco/base.sha256
	cd $(BUILD) && sha256sum jrx_lane/final/jrx_lane.gds jrx_lane/final/jrx_lane.def jrx_lane/views/jrx_lane.lef \
	    jrx_lane/views/jrx_lane_slow.lib jrx_lane/views/jrx_lane_typ.lib jrx_lane/views/jrx_lane_fast.lib \
	    jrx_top/final/jrx_top.def jrx_top/final/jrx_top.gds >$(ECO_BASE)/checksums.txt
	cat $(ECO_BASE)/checksums.txt

# RESYNTHESIZED RTL
# The reference of the equivalence check, synthesized as the 1.1 top was.
ECO_TOP := $(BUILD)/jrx_top_eco
ECO_RESULTS := $(ECO_TOP)/results
ECO_FINAL := $(ECO_TOP)/final
ECO_NETLIST := $(ECO_TOP)/synth/jrx_top.v
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

eco-synth: eco-sources lane-abstract
	$(call staged,$(ECO_TOP)/synth.stamp,$(COMMON_INPUTS) eco/eco.mk tools/top.mk tools/synth_top.tcl \
	    $(ECO_TOP_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) $(TOP_LEFS),do-eco-synth)

do-eco-synth:
	rm -rf $(ECO_TOP)/synth
	mkdir -p $(ECO_TOP)/synth
	$(call synthesize_top,jrx_top,$(ECO_TOP)/synth,$(PROJECT)/$(TOP_SDC),$(LANE_ABSTRACT)/jrx_lane_slow.lib,\
	    $(LANE_LEF),$(ECO_TOP_RTL)) 2>&1 | tee $(ECO_TOP)/synth/synth.log

# SPARE CELLS
# The change as a netlist of spare cells (eco/sysref_seen.v) is wired into
# the routed 1.1 top, and only its nets are routed again. The islands are
# tried in this order where two spares lie equally near.
ECO_CHANGE := eco/sysref_seen.v
ECO_ISLANDS := events sysref registers release
ECO_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(TOP_CONFIG) \
    WORK_HOME=$(ECO_TOP) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_TOP)/logs REPORTS_DIR=$(ECO_TOP)/reports \
    OBJECTS_DIR=$(ECO_TOP)/objects NUM_CORES=$(JOBS) NETLIST=$(TOP_NETLIST) OUTLINE=$(TOP_OUTLINE) $(RC_ENV) \
    $(ORFS_TOOLS) LANE_VIEW_DIR=$(LANE_VIEWS) LANE_GDS=$(LANE_FINAL)/jrx_lane.gds
ECO_STAGES := eco-synth do-eco-synth eco-route do-eco-route eco-final do-eco-final
$(ECO_STAGES): JOBS := 6

eco-route: eco-base
	$(call staged,$(ECO_TOP)/route.stamp,$(COMMON_INPUTS) eco/eco.mk $(ECO_CHANGE) flow/jrx_top/eco_spares.tcl \
	    flow/jrx_top/fastroute.tcl tools/eco_route.tcl $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc,do-eco-route)

do-eco-route:
	rm -rf $(ECO_RESULTS) $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_TOP)/objects $(ECO_TOP)/final.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_TOP)/logs $(ECO_TOP)/reports
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_NETLIST=$(PROJECT)/$(ECO_CHANGE) ECO_ISLANDS="$(ECO_ISLANDS)" \
	    ECO_REPORT=$(ECO_TOP)/eco.rpt ECO_DRC=$(ECO_TOP)/reports/eco_drc.rpt ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	    FASTROUTE_TCL=$(PROJECT)/flow/jrx_top/fastroute.tcl ECO_ROUTE_TCL=$(PROJECT)/tools/eco_route.tcl MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	    $(call router,$(PROJECT)/flow/jrx_top/eco_spares.tcl) >$(ECO_TOP)/logs/eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/eco.log; exit 1; }
	cat $(ECO_TOP)/eco.rpt
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

# FINAL FILES
eco-final: eco-route
	$(call staged,$(ECO_TOP)/final.stamp,$(TOP_STAGE_INPUTS) eco/eco.mk flow/jrx_top/picture.tcl flow/jrx_top/eco_picture.tcl \
	    flow/jrx_top/check_floorplan.tcl flow/extract_corners.tcl $(LANE_FINAL)/jrx_lane.gds \
	    $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc,do-eco-final)

do-eco-final:
	rm -rf $(ECO_FINAL) $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/6_1_merged.gds $(ECO_TOP)/jrx_top_eco_routed.png
	$(ECO_FLOW) do-6_final.sdc do-6_report
	$(ECO_FLOW) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/jrx_top.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/jrx_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/jrx_top.v
	$(call extract_corners,$(ECO_FINAL)/jrx_top.def,$(TOP_EXTRACT_LEFS),$(ECO_FINAL)/jrx_top,$(ECO_FINAL)/extract.log)
	$(call top_report,$(ECO_RESULTS)/6_final.odb,extracted,$(ECO_TOP)/final,$(ECO_FINAL))
	tclsh flow/jrx_top/check_floorplan.tcl $(ECO_FINAL)/jrx_top.def $(LANE_VIEWS)/jrx_lane.lef >$(ECO_TOP)/check_final.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/check_final.log; exit 1; }
	tail -1 $(ECO_TOP)/check_final.log
	PICTURE_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/jrx_lane.lef" \
	    PICTURE_DEF=$(ECO_FINAL)/jrx_top.def PICTURE_PNG=$(ECO_TOP)/jrx_top_eco_routed.png PICTURE_RESOLUTION=2.0 \
	    $(call viewer,$(PROJECT)/flow/jrx_top/picture.tcl) >$(ECO_TOP)/picture_routed.log
	PICTURE_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/jrx_lane.lef" \
	    PICTURE_DEF=$(ECO_FINAL)/jrx_top.def PICTURE_NETS="$$(sed -n 's/^eco: nets rerouted [0-9]*: //p' $(ECO_TOP)/eco.rpt)" \
	    PICTURE_CELLS="$(foreach island,$(ECO_ISLANDS),spare_$(island)_*)" PICTURE_AREA="0 950 450 1150" \
	    PICTURE_RESOLUTION=0.15 PICTURE_PNG=$(ECO_TOP)/jrx_top_eco_change.png \
	    $(call gui_viewer,$(PROJECT)/flow/jrx_top/eco_picture.tcl) >$(ECO_TOP)/picture_change.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/picture_change.log; exit 1; }

# CHECKS OF RELEASE 1.2
# The project's own checks and the hand-off run on the patched top through
# the targets of 1.1, pointed at its folders. The lane's files are the 1.1
# lane's. The hand-off set of the release is the 1.2 top's, in the same
# folder as before; base-handoff still writes the 1.1 top's.
.PHONY: eco-checks handoff handoff-flat eco-model-vs-flat eco-signoff
ECO_LEVEL := TOP=$(ECO_TOP) TOP_RESULTS=$(ECO_RESULTS) TOP_FINAL=$(ECO_FINAL) CHECKS=$(ECO_TOP)/checks \
    BUDGETS=$(ECO_TOP)/budgets BLOCK_VIEWS=$(ECO_TOP)/views XCHECK_TOP_RTL="$(ECO_TOP_RTL)" \
    HANDOFF_RECORDS="jrx_lane jrx_top_eco"

eco-checks: eco-final lane-views
	$(MAKE) --no-print-directory -k do-flat-timing do-scan-shift-top do-xcheck do-partition-checks \
	    do-instance-budgets do-instance-budgets-selftest $(ECO_LEVEL)

handoff: eco-final lane-final-views
	$(MAKE) --no-print-directory do-top-views $(ECO_LEVEL)
	$(MAKE) --no-print-directory do-handoff $(ECO_LEVEL) HANDOFF_GOALS="$(MAKECMDGOALS)"

handoff-flat: handoff
	$(MAKE) --no-print-directory do-handoff-flat $(ECO_LEVEL)

eco-model-vs-flat: eco-final lane-final-views
	$(MAKE) --no-print-directory do-handoff-sdc do-model-vs-flat $(ECO_LEVEL)

eco-signoff: eco-final eco-synth lane-final-views
	signoff run signoff/jrx_top_eco.toml --record

# SELF-TEST OF THE CHANGE STAGE
# Two bad changes on the routed 1.1 top, each of which the stage must refuse
# for its own reason before it routes: three XORs where the events island
# alone is offered and holds two, and a port bound to an instance that the
# top lacks.
.PHONY: eco-selftest
ECO_SELFTEST := $(ECO_TOP)/selftest
eco_stage = ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_NETLIST=$(1) ECO_ISLANDS="$(2)" ECO_REPORT=$(3).rpt \
    ECO_DRC=$(3)_drc.rpt ECO_OUT=$(3).odb FASTROUTE_TCL=$(PROJECT)/flow/jrx_top/fastroute.tcl \
    ECO_ROUTE_TCL=$(PROJECT)/tools/eco_route.tcl MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
    MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
    $(call router,$(PROJECT)/flow/jrx_top/eco_spares.tcl) >$(3).log 2>&1

eco-selftest: eco-base
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	if $(call eco_stage,$(PROJECT)/tests/cases/eco/three_xor.v,events,$(ECO_SELFTEST)/three_xor); then \
	    echo "$@: three XORs were built in two spares" >&2; exit 1; fi
	grep -E '^FAIL the change is not metal-only: u_[a-z]+ \(.*\) needs a sg13g2_xor2_1, and the islands events have no free one' \
	    $(ECO_SELFTEST)/three_xor.rpt
	if $(call eco_stage,$(PROJECT)/tests/cases/eco/missing_pin.v,$(ECO_ISLANDS),$(ECO_SELFTEST)/missing_pin); then \
	    echo "$@: a port on a missing instance was accepted" >&2; exit 1; fi
	grep -E '^FAIL no instance u_regs.no_such_register' $(ECO_SELFTEST)/missing_pin.rpt
	test ! -e $(ECO_SELFTEST)/three_xor.odb -a ! -e $(ECO_SELFTEST)/missing_pin.odb
	@echo "eco selftest: PASS, both bad changes refused"
