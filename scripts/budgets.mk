# PARTITION BUDGETS
# The lane's port budgets held in each of its instances of the flat design,
# the flat sign-off from the hand-off set alone, and the lane's timing model
# against flat. Each target brings its inputs up to date first, and its do-
# target runs on the files that are there. The l2- targets run the same
# recipes on the two-lane top.
.PHONY: instance-budgets instance-budgets-selftest handoff-flat model-vs-flat model-vs-flat-selftest
.PHONY: do-instance-budgets do-instance-budgets-selftest do-handoff-flat do-model-vs-flat
.PHONY: do-model-vs-flat-selftest
.PHONY: l2-instance-budgets l2-instance-budgets-selftest l2-handoff-flat l2-model-vs-flat l2-model-vs-flat-selftest
.PHONY: do-l2-instance-budgets do-l2-instance-budgets-selftest do-l2-handoff-flat do-l2-model-vs-flat
.PHONY: do-l2-model-vs-flat-selftest

BUDGETS = $(BUILD)/budgets
BUDGET_RUNS := do-instance-budgets do-instance-budgets-selftest do-handoff-flat do-model-vs-flat \
    do-model-vs-flat-selftest
$(BUDGET_RUNS) $(subst do-,do-l2-,$(BUDGET_RUNS)): JOBS := 2

# TOP OF THE FLAT DESIGN
# The full link by default. Each do-l2- target sets BUDGET_TOP to the
# two-lane top, whose results go to folders ending in _l2.
BUDGET_TOP := jrx_top
$(subst do-,do-l2-,$(BUDGET_RUNS)): BUDGET_TOP := jrx_top_l2
BUDGET_FINAL_jrx_top = $(TOP_FINAL)
BUDGET_FINAL_jrx_top_l2 = $(DERIVATIVE_FINAL)
BUDGET_PARTITIONS_jrx_top := u_lane0 u_lane1 u_lane2 u_lane3
BUDGET_PARTITIONS_jrx_top_l2 = $(DERIVATIVE_PARTITIONS)
BUDGET_SUFFIX_jrx_top :=
BUDGET_SUFFIX_jrx_top_l2 := _l2
BUDGET_TOP_FINAL = $(BUDGET_FINAL_$(BUDGET_TOP))
BUDGET_TOP_SDC = constraints/$(BUDGET_TOP).sdc
BUDGET_SUFFIX = $(BUDGET_SUFFIX_$(BUDGET_TOP))
# Flat timing of each top is the script that its flat-timing target runs.
BUDGET_FLAT_SCRIPT_jrx_top := scripts/flat_timing.tcl
BUDGET_FLAT_SCRIPT_jrx_top_l2 := flow/jrx_top_l2/flat_timing.tcl

# Setup and hold at both corners, slow with the maximum and fast with the
# minimum extraction.
BUDGET_CORNERS := slow fast
BUDGET_LIBS_slow = $(SLOW_LIBS)
BUDGET_LIBS_fast = $(FAST_LIBS)
BUDGET_RC_slow := max
BUDGET_RC_fast := min

# flat inputs: mode, corner, top netlist, top SPEF, lane netlist, lane SPEF, SDC
flat_inputs = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(BUDGET_LIBS_$(2))" FLAT_TOP=$(strip $(3)) \
    FLAT_TOP_SPEF=$(strip $(4)) FLAT_LANE=$(strip $(5)) FLAT_LANE_SPEF=$(strip $(6)) FLAT_SDC=$(strip $(7)) \
    FLAT_DESIGN=$(BUDGET_TOP) FLAT_PARTITIONS="$(BUDGET_PARTITIONS_$(BUDGET_TOP))"

# The routed levels of this build: mode, corner
built_inputs = $(call flat_inputs,$(1),$(2),$(BUDGET_TOP_FINAL)/$(BUDGET_TOP).v,\
    $(BUDGET_TOP_FINAL)/$(BUDGET_TOP)_$(BUDGET_RC_$(2)).spef,\
    $(LANE_FINAL)/jrx_lane.v,$(LANE_FINAL)/jrx_lane_$(BUDGET_RC_$(2)).spef,$(PROJECT)/$(BUDGET_TOP_SDC))

# budget session: flat inputs, budget table, output without suffix
instance_budget = $(1) BUDGET_TABLE=$(strip $(2)) BUDGET_OUT=$(strip $(3)).txt \
    $(call router,$(PROJECT)/scripts/instance_budgets.tcl) >$(strip $(3)).log 2>&1

# lane budget table, written from the lane's constraints: mode, output
lane_budget_table = BUDGET_MODE=$(1) BUDGET_LIBS="$(SLOW_LIBS)" BUDGET_DB=$(LANE_RESULTS)/6_final.odb \
    BUDGET_SDC=$(PROJECT)/$(LANE_SDC) BUDGET_OUT=$(2) $(call router,$(PROJECT)/flow/budgets.tcl) \
    >$(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# rows: tables of several sessions under one heading
budget_rows = awk 'FNR > 1 || NR == 1' $(1)

# BUDGETS PER INSTANCE
INSTANCE_BUDGETS = $(BUDGETS)/instances$(BUDGET_SUFFIX)
BUILT_FILES = $(foreach file,.v _max.spef _min.spef,$(BUDGET_TOP_FINAL)/$(BUDGET_TOP)$(file)) \
    $(LANE_FINAL)/jrx_lane.v $(LANE_FINAL)/jrx_lane_max.spef $(LANE_FINAL)/jrx_lane_min.spef

instance-budgets: top-final lane-final
	@$(MAKE) --no-print-directory do-instance-budgets

l2-instance-budgets: l2-final lane-final
	@$(MAKE) --no-print-directory do-l2-instance-budgets

do-instance-budgets do-l2-instance-budgets:
	$(call need,$(BUILT_FILES) $(LANE_RESULTS)/6_final.odb)
	rm -rf $(INSTANCE_BUDGETS)
	mkdir -p $(INSTANCE_BUDGETS)
	$(foreach mode,$(MODES),$(call lane_budget_table,$(mode),$(INSTANCE_BUDGETS)/jrx_lane_budgets_$(mode).txt);)
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(call instance_budget,$(call built_inputs,$(mode),$(corner)),\
	    $(INSTANCE_BUDGETS)/jrx_lane_budgets_$(mode).txt,$(INSTANCE_BUDGETS)/$(mode)_$(corner)) || status=1; \
	    grep -E '^(budgets|FAIL)' $(INSTANCE_BUDGETS)/$(mode)_$(corner).log \
	    || tail -5 $(INSTANCE_BUDGETS)/$(mode)_$(corner).log;)) \
	$(call budget_rows,$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(INSTANCE_BUDGETS)/$(mode)_$(corner).txt))) >$(INSTANCE_BUDGETS)/instance_budgets.txt || status=1; \
	$(call budget_rows,$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(INSTANCE_BUDGETS)/$(mode)_$(corner)_loads.txt))) >$(INSTANCE_BUDGETS)/instance_loads.txt || status=1; \
	exit $$status

# Bad inputs, each of which must fail for its own reason, whatever else the
# design fails: copies of the lane's functional budget table with the
# out_data bound cut from 4.5 to 0.5 ns, without the rst_n row, with the
# SerDes outputs' load cut from 20 to 1 fF, which their port buffers alone
# exceed, and without the sd_reset load; the top's constraints with an
# arrival on reg_clk at lane 0's sd_ready; and the top's SPEF with its first
# net renamed. The last two read the table of this build.
BUDGET_SELFTEST = $(BUDGETS)/selftest$(BUDGET_SUFFIX)
BUDGET_CASES := $(PROJECT)/tests/cases/budgets

instance-budgets-selftest: top-final lane-final
	@$(MAKE) --no-print-directory do-instance-budgets-selftest

l2-instance-budgets-selftest: l2-final lane-final
	@$(MAKE) --no-print-directory do-l2-instance-budgets-selftest

do-instance-budgets-selftest do-l2-instance-budgets-selftest:
	$(call need,$(BUILT_FILES) $(LANE_RESULTS)/6_final.odb)
	rm -rf $(BUDGET_SELFTEST)
	mkdir -p $(BUDGET_SELFTEST)
	$(call lane_budget_table,func,$(BUDGET_SELFTEST)/jrx_lane_budgets_func.txt)
	if $(call instance_budget,$(call built_inputs,func,slow),$(BUDGET_CASES)/out_data_tightened.txt,\
	    $(BUDGET_SELFTEST)/tightened); then echo "$@: a tightened budget passed" >&2; exit 1; fi
	grep -E '^FAIL u_lane[0-3] out output setup: [0-9]+ of 128 pins over the budget' $(BUDGET_SELFTEST)/tightened.log
	if $(call instance_budget,$(call built_inputs,func,slow),$(BUDGET_CASES)/rst_n_missing.txt,\
	    $(BUDGET_SELFTEST)/missing); then echo "$@: a port without a budget passed" >&2; exit 1; fi
	grep -E '^FAIL u_lane[0-3]/rst_n has no budget' $(BUDGET_SELFTEST)/missing.log
	if $(call instance_budget,$(call built_inputs,func,slow),$(BUDGET_CASES)/sd_load_tightened.txt,\
	    $(BUDGET_SELFTEST)/load_tightened); then echo "$@: a tightened load passed" >&2; exit 1; fi
	grep -E '^FAIL u_lane[0-3] sd output load: 2 of 2 pins over the load of the table' \
	    $(BUDGET_SELFTEST)/load_tightened.log
	if $(call instance_budget,$(call built_inputs,func,slow),$(BUDGET_CASES)/sd_load_missing.txt,\
	    $(BUDGET_SELFTEST)/load_missing); then echo "$@: an output without a load passed" >&2; exit 1; fi
	grep -E '^FAIL .*: the output sd_reset has no load' $(BUDGET_SELFTEST)/load_missing.log
	cat $(PROJECT)/$(BUDGET_TOP_SDC) $(BUDGET_CASES)/reg_clk_at_lane.sdc >$(BUDGET_SELFTEST)/reg_clk_at_lane.sdc
	if $(call instance_budget,$(call flat_inputs,func,slow,$(BUDGET_TOP_FINAL)/$(BUDGET_TOP).v,\
	    $(BUDGET_TOP_FINAL)/$(BUDGET_TOP)_max.spef,\
	    $(LANE_FINAL)/jrx_lane.v,$(LANE_FINAL)/jrx_lane_max.spef,$(BUDGET_SELFTEST)/reg_clk_at_lane.sdc),\
	    $(BUDGET_SELFTEST)/jrx_lane_budgets_func.txt,$(BUDGET_SELFTEST)/reg_clk); then \
	    echo "$@: an arrival on reg_clk at a lane pin passed" >&2; exit 1; fi
	grep -E '^FAIL u_lane0/sd_ready is timed from reg_clk, for which the lane has no budget' \
	    $(BUDGET_SELFTEST)/reg_clk.log
	awk '!renamed && /^\*D_NET / { $$2 = "renamed_net"; renamed = 1 } 1' \
	    $(BUDGET_TOP_FINAL)/$(BUDGET_TOP)_max.spef >$(BUDGET_SELFTEST)/renamed_net.spef
	if $(call instance_budget,$(call flat_inputs,func,slow,$(BUDGET_TOP_FINAL)/$(BUDGET_TOP).v,\
	    $(BUDGET_SELFTEST)/renamed_net.spef,$(LANE_FINAL)/jrx_lane.v,$(LANE_FINAL)/jrx_lane_max.spef,\
	    $(PROJECT)/$(BUDGET_TOP_SDC)),\
	    $(BUDGET_SELFTEST)/jrx_lane_budgets_func.txt,$(BUDGET_SELFTEST)/renamed); then \
	    echo "$@: a SPEF net that the design lacks passed" >&2; exit 1; fi
	grep -E '^FAIL \S+ names 1 objects that the design lacks, such as net renamed_net$$' \
	    $(BUDGET_SELFTEST)/renamed.log
	rm $(BUDGET_SELFTEST)/renamed_net.spef
	@echo "instance budgets selftest: PASS, all six bad inputs fail"

# FLAT SIGN-OFF FROM THE HAND-OFF
# Only the hand-off set and the kit's libraries are read: flat timing and the
# budgets per instance, both modes at both corners.
HANDOFF_FLAT = $(BUDGETS)/handoff_flat$(BUDGET_SUFFIX)
FLAT_HANDOFF_TOP = $(HANDOFF)/$(BUDGET_TOP)/$(BUDGET_TOP).v
FLAT_HANDOFF_TOP_SPEF_slow = $(HANDOFF)/$(BUDGET_TOP)/$(BUDGET_TOP)_max.spef
FLAT_HANDOFF_TOP_SPEF_fast = $(HANDOFF)/$(BUDGET_TOP)/$(BUDGET_TOP)_min.spef
FLAT_HANDOFF_LANE = $(HANDOFF)/jrx_lane/jrx_lane.v
FLAT_HANDOFF_LANE_SPEF_slow = $(HANDOFF)/jrx_lane/jrx_lane_max.spef
FLAT_HANDOFF_LANE_SPEF_fast = $(HANDOFF)/jrx_lane/jrx_lane_min.spef
flat_handoff_sdc = $(HANDOFF)/$(BUDGET_TOP)/$(BUDGET_TOP)_$(1)_$(2).sdc
flat_handoff_table = $(HANDOFF)/jrx_lane/jrx_lane_budgets_$(1).txt
FLAT_HANDOFF_FILES = $(FLAT_HANDOFF_TOP) $(FLAT_HANDOFF_LANE) \
    $(foreach corner,$(BUDGET_CORNERS),$(FLAT_HANDOFF_TOP_SPEF_$(corner)) $(FLAT_HANDOFF_LANE_SPEF_$(corner))) \
    $(foreach mode,$(MODES),$(call flat_handoff_table,$(mode)) \
    $(foreach corner,$(BUDGET_CORNERS),$(call flat_handoff_sdc,$(mode),$(corner))))

# The hand-off set: mode, corner
flat_handoff_inputs = $(call flat_inputs,$(1),$(2),$(FLAT_HANDOFF_TOP),$(FLAT_HANDOFF_TOP_SPEF_$(2)),\
    $(FLAT_HANDOFF_LANE),$(FLAT_HANDOFF_LANE_SPEF_$(2)),$(call flat_handoff_sdc,$(1),$(2)))

handoff-flat: handoff
	@$(MAKE) --no-print-directory -k do-handoff-flat do-l2-handoff-flat

l2-handoff-flat: handoff
	@$(MAKE) --no-print-directory do-l2-handoff-flat

do-handoff-flat do-l2-handoff-flat:
	$(call need,$(FLAT_HANDOFF_FILES))
	rm -rf $(HANDOFF_FLAT)
	mkdir -p $(HANDOFF_FLAT)
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(call flat_handoff_inputs,$(mode),$(corner)) $(call router,$(PROJECT)/$(BUDGET_FLAT_SCRIPT_$(BUDGET_TOP))) \
	    >$(HANDOFF_FLAT)/flat_$(mode)_$(corner).rpt 2>&1 || status=1; \
	    grep -E '^(flat|FAIL)' $(HANDOFF_FLAT)/flat_$(mode)_$(corner).rpt \
	    || tail -5 $(HANDOFF_FLAT)/flat_$(mode)_$(corner).rpt; \
	    $(call instance_budget,$(call flat_handoff_inputs,$(mode),$(corner)),$(call flat_handoff_table,$(mode)),\
	    $(HANDOFF_FLAT)/budgets_$(mode)_$(corner)) || status=1; \
	    grep -E '^(budgets|FAIL)' $(HANDOFF_FLAT)/budgets_$(mode)_$(corner).log \
	    || tail -5 $(HANDOFF_FLAT)/budgets_$(mode)_$(corner).log;)) \
	{ $(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    grep -E '^flat [a-z]+ [a-z]+( setup| hold)?: ' $(HANDOFF_FLAT)/flat_$(mode)_$(corner).rpt; \
	    grep -E '^budgets [a-z]+ [a-z]+: ' $(HANDOFF_FLAT)/budgets_$(mode)_$(corner).log;)) \
	    $(call budget_rows,$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(HANDOFF_FLAT)/budgets_$(mode)_$(corner).txt))); } >$(HANDOFF_FLAT)/handoff_flat.txt || status=1; \
	exit $$status

# PARTITION MODEL AGAINST FLAT
# The top as a chip team times it, with the lane's timing view and the top's
# hand-off SDC of the mode and corner, then flat with the project's SDC, in
# both modes at both corners. The selftest gives each corner the other
# corner's view, which must be kinder than flat. MODEL_VIEWS names the views
# to judge: the final views by default, the layout views with
# MODEL_VIEWS=$(LANE_VIEWS).
MODEL_VS_FLAT = $(BUDGETS)/model_vs_flat$(BUDGET_SUFFIX)
MODEL_SELFTEST = $(BUDGETS)/model_selftest$(BUDGET_SUFFIX)
MODEL_VIEWS = $(LANE_FINAL_VIEWS)
model_view = $(MODEL_VIEWS)/jrx_lane_$(1).lib
model_sdc = $(HANDOFF)/$(BUDGET_TOP)/$(BUDGET_TOP)_$(1)_$(2).sdc
MODEL_FILES = $(BUILT_FILES) $(foreach corner,$(BUDGET_CORNERS),$(call model_view,$(corner)) \
    $(foreach mode,$(MODES),$(call model_sdc,$(mode),$(corner))))

# The view may be more pessimistic than flat by at most this much (ns), and
# never kinder (specification, Partition timing view).
MODEL_PESSIMISM := 0.030

# model comparison: mode, corner, model Liberty, output without suffix
model_vs_flat = for side in model flat; do \
    $(call built_inputs,$(1),$(2)) MODEL_SIDE=$$side MODEL_PESSIMISM=$(MODEL_PESSIMISM) MODEL_LIB=$(strip $(3)) MODEL_SDC=$(call model_sdc,$(1),$(2)) \
    MODEL_OUT=$(strip $(4)).txt $(call router,$(PROJECT)/scripts/model_vs_flat.tcl) >$(strip $(4))_$$side.log 2>&1 \
    || break; done

model-vs-flat: top-final lane-final lane-final-views handoff-sdc
	@$(MAKE) --no-print-directory do-model-vs-flat

l2-model-vs-flat: l2-final lane-final lane-final-views handoff-sdc
	@$(MAKE) --no-print-directory do-l2-model-vs-flat

do-model-vs-flat do-l2-model-vs-flat:
	$(call need,$(MODEL_FILES))
	rm -rf $(MODEL_VS_FLAT)
	mkdir -p $(MODEL_VS_FLAT)
	status=0; \
	$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(call model_vs_flat,$(mode),$(corner),$(call model_view,$(corner)),$(MODEL_VS_FLAT)/$(mode)_$(corner)); \
	    grep -hE '^(model|FAIL)' $(MODEL_VS_FLAT)/$(mode)_$(corner)_model.log $(MODEL_VS_FLAT)/$(mode)_$(corner)_flat.log; \
	    grep -q '^model flat $(mode) $(corner): PASS' $(MODEL_VS_FLAT)/$(mode)_$(corner)_flat.log || status=1;)) \
	$(call budget_rows,$(foreach mode,$(MODES),$(foreach corner,$(BUDGET_CORNERS),\
	    $(MODEL_VS_FLAT)/$(mode)_$(corner).txt))) >$(MODEL_VS_FLAT)/model_vs_flat.txt || status=1; \
	exit $$status

# The fast view's clock-to-output is too short for setup at the slow corner
# and too pessimistic for hold there, and the slow view's the reverse at the
# fast corner.
SELFTEST_VIEW_slow := fast
SELFTEST_VIEW_fast := slow
SELFTEST_FAULT_slow := out output setup
SELFTEST_FAULT_fast := out output hold
SELFTEST_HARSH_slow := out output hold
SELFTEST_HARSH_fast := out output setup

model-vs-flat-selftest: top-final lane-final lane-final-views handoff-sdc
	@$(MAKE) --no-print-directory do-model-vs-flat-selftest

l2-model-vs-flat-selftest: l2-final lane-final lane-final-views handoff-sdc
	@$(MAKE) --no-print-directory do-l2-model-vs-flat-selftest

do-model-vs-flat-selftest do-l2-model-vs-flat-selftest:
	$(call need,$(MODEL_FILES))
	rm -rf $(MODEL_SELFTEST)
	mkdir -p $(MODEL_SELFTEST)
	$(foreach corner,$(BUDGET_CORNERS),\
	    $(call model_vs_flat,func,$(corner),$(call model_view,$(SELFTEST_VIEW_$(corner))),$(MODEL_SELFTEST)/func_$(corner)); \
	    grep -q '^model model func $(corner): PASS' $(MODEL_SELFTEST)/func_$(corner)_model.log \
	        || { echo "$@: the model session at $(corner) failed" >&2; exit 1; }; \
	    if grep -q '^model flat func $(corner): PASS' $(MODEL_SELFTEST)/func_$(corner)_flat.log; then \
	        echo "$@: the $(SELFTEST_VIEW_$(corner)) view passed as the $(corner) one" >&2; exit 1; fi; \
	    grep -E '^FAIL u_lane[0-3] $(SELFTEST_FAULT_$(corner)), register paths: the model is kinder' \
	        $(MODEL_SELFTEST)/func_$(corner)_flat.log || exit 1; \
	    grep -E '^FAIL u_lane[0-3] $(SELFTEST_HARSH_$(corner)), register paths: the model is more than $(MODEL_PESSIMISM) ns more pessimistic' \
	        $(MODEL_SELFTEST)/func_$(corner)_flat.log || exit 1;)
	@echo "model against flat selftest: PASS, the other corner's view fails at each corner, kinder and too pessimistic"
