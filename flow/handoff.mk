# HAND-OFF AND WHOLE SIGN-OFF
.PHONY: top-views handoff signoff do-top-views do-handoff

HANDOFF_STAGES := top-views do-top-views handoff do-handoff
$(HANDOFF_STAGES): JOBS := 4

# BLOCK VIEWS
# The routed top as a block for the chip: its LEF with the pins as placed and
# the supply pins on TopMetal2, and a timing view per corner, each written in
# a session of its own with the lane's view of that corner.
BLOCK_VIEWS := $(BUILD)/jrx_top_views
VIEW_CORNERS := slow typ fast
BLOCK_VIEW_LIBS = $(firstword $(CORNER_LIBS_$(1))) $(LANE_VIEWS)/jrx_lane_$(1).lib

# block view: corner, extra settings
block_view = VIEW_CORNER=$(1) VIEW_LIBS="$(call BLOCK_VIEW_LIBS,$(1))" VIEW_NAME=jrx_top \
    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(PROJECT)/$(TOP_SDC) VIEW_SPEF=$(TOP_FINAL)/jrx_top.spef \
    VIEW_RC=$(PLATFORM)/setRC.tcl VIEW_DIR=$(BLOCK_VIEWS) $(2) $(call router,$(PROJECT)/flow/top_views.tcl) \
    >$(BLOCK_VIEWS)/$(1).log 2>&1 || { tail -20 $(BLOCK_VIEWS)/$(1).log; exit 1; }

top-views: top-final lane-views
	$(call staged,$(BLOCK_VIEWS)/views.stamp,$(COMMON_INPUTS) flow/handoff.mk flow/top_views.tcl \
	    flow/partition_views.tcl $(TOP_SDC) $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/jrx_top.spef \
	    $(foreach corner,$(VIEW_CORNERS),$(call BLOCK_VIEW_LIBS,$(corner))),do-top-views)

do-top-views:
	rm -rf $(BLOCK_VIEWS)
	mkdir -p $(BLOCK_VIEWS)
	$(call block_view,slow,VIEW_LEF=1)
	$(call block_view,typ)
	$(call block_view,fast)
	grep '^top_views' $(BLOCK_VIEWS)/slow.log

# HAND-OFF SET
# What chip integration receives, for each level: GDS, LEF, Liberty per
# corner, routed netlist, SPEF and SDC, with the port budgets of each mode
# and the pin order taken from the routed DEF. The testbench's latency
# figures come from each level's last sign-off report, which must exist.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
TOP_BUDGET_LIBS = $(call BLOCK_VIEW_LIBS,slow)

# level files: level, folder of its LEF and Liberty, folder of its routed files
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
    cp $(3)/$(1).gds $(3)/$(1).v $(3)/$(1).spef $(2)/$(1).lef $(PROJECT)/constraints/$(1).sdc $(HANDOFF)/$(1)/ && \
    cp $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/ && \
    tclsh $(PROJECT)/flow/pin_order.tcl $(3)/$(1).def $(HANDOFF)/$(1)/$(1)_pins.txt

# budgets: level, libraries, database, mode
handoff_budgets = BUDGET_MODE=$(4) BUDGET_LIBS="$(2)" BUDGET_DB=$(3) BUDGET_SDC=$(PROJECT)/constraints/$(1).sdc \
    BUDGET_OUT=$(HANDOFF)/$(1)/$(1)_budgets_$(4).txt $(call router,$(PROJECT)/flow/budgets.tcl) \
    >$(HANDOFF)/budgets_$(1)_$(4).log 2>&1 || { tail -20 $(HANDOFF)/budgets_$(1)_$(4).log; exit 1; }

handoff: lane-final lane-views top-final top-views
	@$(MAKE) --no-print-directory do-handoff

do-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,jrx_lane,$(LANE_VIEWS),$(LANE_FINAL))
	$(call handoff_level,jrx_top,$(BLOCK_VIEWS),$(TOP_FINAL))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_budgets,jrx_lane,$(SLOW_LIBS),$(LANE_RESULTS)/6_final.odb,$(mode));)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_budgets,jrx_top,$(TOP_BUDGET_LIBS),$(TOP_RESULTS)/6_final.odb,$(mode));)
	rm -f $(HANDOFF)/budgets_*.log
	tclsh $(PROJECT)/flow/signoff_record.tcl $(PROJECT) $(HANDOFF)/signoff.txt jrx_lane jrx_top
	cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha256sum >MANIFEST
	cd $(HANDOFF) && sha256sum --quiet -c MANIFEST
	cat $(HANDOFF)/signoff.txt

# WHOLE SIGN-OFF
# Every level to GDS, then each level's sign-off, one at a time, and the
# project's own checks. The first failure stops the run.
signoff: lane-final lane-views top-final flat-timing
	signoff run signoff/jrx_lane.toml
	signoff run signoff/jrx_top.toml
	@$(MAKE) --no-print-directory checks
