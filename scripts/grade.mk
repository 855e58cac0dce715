# SPEED-GRADE COST
# The routed lane, the routed top (with the lane's final timing views) and
# the flat design, timed at the grade that SPEED_GRADE names, in each mode at
# each corner. The worst path of each endpoint under COST_SLACK (0 unless
# given) is classed by scripts/grade_classes.txt and described by what sets
# its delay. Runs on the routed files that are there and rebuilds nothing.
.PHONY: grade-cost do-grade-cost
COST_SLACK := 0
export COST_SLACK
GRADE_COST := $(BUILD)/grade_cost_$(SPEED_GRADE)
GRADE_CLASSES := scripts/grade_classes.txt
GRADE_RC_slow := max
GRADE_RC_fast := min
GRADE_LIBS_jrx_lane = $(CORNER_LIBS_$(1))
GRADE_LIBS_jrx_top = $(firstword $(CORNER_LIBS_$(1))) $(LANE_FINAL_VIEWS)/jrx_lane_$(1).lib
GRADE_LIBS_flat = $(CORNER_LIBS_$(1))
GRADE_DESIGN_jrx_lane = COST_DB=$(LANE_RESULTS)/6_final.odb COST_SPEF=$(LANE_FINAL)/jrx_lane_$(GRADE_RC_$(1)).spef \
    COST_SDC=$(PROJECT)/$(LANE_SDC)
GRADE_DESIGN_jrx_top = COST_DB=$(TOP_RESULTS)/6_final.odb COST_SPEF=$(TOP_FINAL)/jrx_top_$(GRADE_RC_$(1)).spef \
    COST_SDC=$(PROJECT)/$(TOP_SDC)
GRADE_DESIGN_flat = COST_NETLIST=$(TOP_FINAL)/jrx_top.v COST_PARTITION_NETLIST=$(LANE_FINAL)/jrx_lane.v COST_TOP=jrx_top \
    COST_PARTITION=jrx_lane COST_SPEF=$(TOP_FINAL)/jrx_top_$(GRADE_RC_$(1)).spef \
    COST_PARTITION_SPEF=$(LANE_FINAL)/jrx_lane_$(GRADE_RC_$(1)).spef COST_SDC=$(PROJECT)/$(TOP_SDC)

# cost session: level, mode, corner
grade_cost = COST_LEVEL=$(1) COST_MODE=$(2) COST_CORNER=$(3) COST_LIBS="$(call GRADE_LIBS_$(1),$(3))" \
    $(call GRADE_DESIGN_$(1),$(3)) COST_CLASSES=$(PROJECT)/$(GRADE_CLASSES) COST_OUT=$(GRADE_COST)/$(1)_$(2)_$(3).tsv \
    $(call router,$(PROJECT)/scripts/grade_cost.tcl) >$(GRADE_COST)/$(1)_$(2)_$(3).log 2>&1

grade-cost:
	@$(MAKE) --no-print-directory do-grade-cost

do-grade-cost: JOBS := 2
do-grade-cost:
	rm -rf $(GRADE_COST)
	mkdir -p $(GRADE_COST)
	status=0; \
	for run in $(foreach level,jrx_lane jrx_top flat,$(foreach mode,$(MODES),$(foreach corner,slow fast,$(level):$(mode):$(corner)))); do \
	    echo $$run; done | xargs -P 6 -I {} $(MAKE) --no-print-directory grade-cost-session GRADE_RUN={} || status=1; \
	cat $(GRADE_COST)/*.log | grep -E '^(cost|class|FAIL|Error)'; \
	exit $$status

.PHONY: grade-cost-session
grade-cost-session: JOBS := 2
grade-cost-session:
	$(call grade_cost,$(word 1,$(subst :, ,$(GRADE_RUN))),$(word 2,$(subst :, ,$(GRADE_RUN))),$(word 3,$(subst :, ,$(GRADE_RUN)))) \
	    || { tail -5 $(GRADE_COST)/$(subst :,_,$(GRADE_RUN)).log; exit 1; }
