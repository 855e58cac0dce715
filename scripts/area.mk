# LANE AREA REPORT
# AREA_NETLIST and AREA_DB may name another build's files, for a run of
# do-area-report alone, which leaves that build as it is.
.PHONY: area-report do-area-report

AREA := $(CHECKS)/area
AREA_NETLIST := $(LANE_NETLIST)
AREA_DB := $(LANE_RESULTS)/6_final.odb
do-area-report: JOBS := 4

area-report: lane-final
	$(call staged,$(AREA)/area.stamp,$(COMMON_INPUTS) scripts/area.mk scripts/area_report.tcl scripts/area_slack.tcl \
	    $(LANE_SDC) $(SLOW_LIBS) $(FAST_LIBS) $(AREA_NETLIST) $(AREA_DB),do-area-report)

# Every group's session runs the router in turn, at the same thread count.
do-area-report:
	$(call need,$(AREA_NETLIST) $(AREA_DB))
	rm -rf $(AREA)/sessions
	mkdir -p $(AREA)/sessions
	AREA_LEFS="$(LEFS)" AREA_SLOW_LIBS="$(SLOW_LIBS)" AREA_FAST_LIBS="$(FAST_LIBS)" AREA_NETLIST=$(AREA_NETLIST) \
	    AREA_DB=$(AREA_DB) AREA_SDC=$(PROJECT)/$(LANE_SDC) AREA_RC=$(LAYER_RC) AREA_OUT=$(AREA)/area_report.txt \
	    AREA_WORK=$(AREA)/sessions AREA_SESSION="$(call router,$(PROJECT)/scripts/area_slack.tcl)" \
	    $(call router,$(PROJECT)/scripts/area_report.tcl) >$(AREA)/area_report.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(AREA)/area_report.log || tail -20 $(AREA)/area_report.log; exit 1; }
	grep '^area' $(AREA)/area_report.log
