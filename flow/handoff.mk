# HAND-OFF AND WHOLE SIGN-OFF
.PHONY: top-views handoff handoff-sdc handoff-sdc-check metal-density l2-metal-density signoff
.PHONY: do-top-views do-handoff do-handoff-sdc do-handoff-sdc-check do-metal-density do-l2-metal-density

HANDOFF_STAGES := top-views do-top-views handoff do-handoff
$(HANDOFF_STAGES): JOBS := 4
HANDOFF_TIMING_STAGES := handoff-sdc do-handoff-sdc handoff-sdc-check do-handoff-sdc-check
$(HANDOFF_TIMING_STAGES): JOBS := 2

# BLOCK VIEWS
# The routed top as a block for the chip: its LEF with the pins as placed and
# the supply pins on TopMetal2, and a timing view per corner, each written in
# a session of its own with the lane's final view of that corner and the
# top's SPEF of that corner's RC.
BLOCK_VIEWS := $(BUILD)/jrx_top_views
VIEW_CORNERS := slow typ fast
BLOCK_VIEW_LIBS = $(firstword $(CORNER_LIBS_$(1))) $(LANE_FINAL_VIEWS)/jrx_lane_$(1).lib
TOP_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/jrx_top_$(VIEW_RC_$(corner)).spef)

# block view: corner, extra settings
block_view = VIEW_CORNER=$(1) VIEW_LIBS="$(call BLOCK_VIEW_LIBS,$(1))" VIEW_NAME=jrx_top \
    VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(PROJECT)/$(TOP_SDC) VIEW_SPEF=$(TOP_FINAL)/jrx_top_$(VIEW_RC_$(1)).spef \
    VIEW_RC=$(LAYER_RC) VIEW_DIR=$(BLOCK_VIEWS) $(2) $(call router,$(PROJECT)/flow/top_views.tcl) \
    >$(BLOCK_VIEWS)/$(1).log 2>&1 || { tail -20 $(BLOCK_VIEWS)/$(1).log; exit 1; }

top-views: top-final lane-final-views
	$(call staged,$(BLOCK_VIEWS)/views.stamp,$(COMMON_INPUTS) flow/handoff.mk flow/top_views.tcl \
	    flow/partition_views.tcl $(TOP_SDC) $(TOP_RESULTS)/6_final.odb $(TOP_SPEFS) \
	    $(foreach corner,$(VIEW_CORNERS),$(call BLOCK_VIEW_LIBS,$(corner))),do-top-views)

do-top-views:
	rm -rf $(BLOCK_VIEWS)
	mkdir -p $(BLOCK_VIEWS)
	$(call block_view,slow,VIEW_LEF=1)
	$(call block_view,typ)
	$(call block_view,fast)
	grep '^top_views' $(BLOCK_VIEWS)/slow.log

# The two-lane top's views come from its own flow (l2-views).
DERIVATIVE_VIEWS := $(BUILD)/jrx_top_l2_views

# HAND-OFF CONSTRAINTS
# One SDC for each level, mode and corner that a timer reads alone, written
# from the project's SDC on the routed design with the corner's SPEF. The
# partition's is written on its own database. The top's is written flat, with
# the partition's netlist and SPEF in its four instances, because flat
# sign-off counts the top's budgets from the mean of the partitions' flops
# too, and a chip team that times the top on the partition's views must see
# the same numbers. The check times each level twice, the top flat again,
# once with the project's SDC and once with the written one, and fails where
# a worst slack, a port's slack or an endpoint's slack differs by more than
# 1 ps.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_LEVELS := jrx_lane jrx_top jrx_top_l2
HANDOFF_MODES := func shift
LEVEL_DB_jrx_lane = $(LANE_RESULTS)/6_final.odb
LEVEL_DB_jrx_top = $(TOP_RESULTS)/6_final.odb
LEVEL_DB_jrx_top_l2 = $(DERIVATIVE_RESULTS)/6_final.odb
LEVEL_FINAL_jrx_lane = $(LANE_FINAL)
LEVEL_FINAL_jrx_top = $(TOP_FINAL)
LEVEL_FINAL_jrx_top_l2 = $(DERIVATIVE_FINAL)
LEVEL_LIBS_jrx_lane = $(CORNER_LIBS_$(1))
LEVEL_LIBS_jrx_top = $(CORNER_LIBS_$(1))
LEVEL_LIBS_jrx_top_l2 = $(CORNER_LIBS_$(1))
level_spef = $(LEVEL_FINAL_$(1))/$(1)_$(VIEW_RC_$(2)).spef

# flat design of a level: prefix of the settings, corner
LEVEL_FLAT_jrx_lane =
LEVEL_FLAT_jrx_top = $(1)_NETLIST=$(TOP_FINAL)/jrx_top.v $(1)_PARTITION=jrx_lane \
    $(1)_PARTITION_NETLIST=$(LANE_FINAL)/jrx_lane.v $(1)_PARTITION_SPEF=$(LANE_FINAL)/jrx_lane_$(VIEW_RC_$(2)).spef
LEVEL_FLAT_jrx_top_l2 = $(1)_NETLIST=$(DERIVATIVE_FINAL)/jrx_top_l2.v $(1)_PARTITION=jrx_lane \
    $(1)_PARTITION_NETLIST=$(LANE_FINAL)/jrx_lane.v $(1)_PARTITION_SPEF=$(LANE_FINAL)/jrx_lane_$(VIEW_RC_$(2)).spef

# hand-off SDC: level, mode, corner
handoff_sdc = HANDOFF_NAME=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call LEVEL_LIBS_$(1),$(3))" \
    HANDOFF_DB=$(LEVEL_DB_$(1)) HANDOFF_SPEF=$(call level_spef,$(1),$(3)) $(call LEVEL_FLAT_$(1),HANDOFF,$(3)) \
    HANDOFF_SDC=$(PROJECT)/constraints/$(1).sdc \
    HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(call router,$(PROJECT)/flow/handoff_sdc.tcl) \
    >$(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log; exit 1; }; \
    grep '^handoff_sdc' $(HANDOFF_LOGS)/sdc_$(1)_$(2)_$(3).log

# comparison session: level, mode, corner, SDC files, table, table to compare against
sdc_session = COMPARE_LABEL="$(1) $(2) $(3)" COMPARE_LIBS="$(call LEVEL_LIBS_$(1),$(3))" COMPARE_DB=$(LEVEL_DB_$(1)) \
    COMPARE_NAME=$(1) COMPARE_SPEF=$(call level_spef,$(1),$(3)) $(call LEVEL_FLAT_$(1),COMPARE,$(3)) \
    COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SDC="$(4)" COMPARE_TABLE=$(5) \
    COMPARE_AGAINST=$(strip $(6)) $(call router,$(PROJECT)/scripts/sdc_compare.tcl) >$(basename $(5)).log 2>&1 \
    || { grep -E '^(FAIL|sdc_compare)' $(basename $(5)).log || tail -20 $(basename $(5)).log; false; }

# comparison: level, mode, corner
sdc_compare = $(call sdc_session,$(1),$(2),$(3),$(PROJECT)/constraints/$(1).sdc,$(HANDOFF_LOGS)/check/$(1)_$(2)_$(3)_project.txt) && \
    $(call sdc_session,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_LOGS)/check/$(1)_$(2)_$(3).txt,\
    $(HANDOFF_LOGS)/check/$(1)_$(2)_$(3)_project.txt) && \
    grep '^sdc_compare .*largest' $(HANDOFF_LOGS)/check/$(1)_$(2)_$(3).log

handoff-sdc: lane-final top-final l2-final
	@$(MAKE) --no-print-directory do-handoff-sdc

do-handoff-sdc:
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level)_*_*.sdc)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    $(call handoff_sdc,$(level),$(mode),$(corner));)))

handoff-sdc-check: handoff-sdc
	@$(MAKE) --no-print-directory do-handoff-sdc-check

do-handoff-sdc-check:
	rm -rf $(HANDOFF_LOGS)/check
	mkdir -p $(HANDOFF_LOGS)/check
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    { $(call sdc_compare,$(level),$(mode),$(corner)); } || status=1;))) \
	exit $$status

# METAL DENSITY
# Drawn metal of each routing layer over the die and in the kit's density
# windows, for the chip's fill. The partition carries no TopMetal2.
DENSITY := $(BUILD)/density
DENSITY_LAYERS_jrx_lane := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
DENSITY_LAYERS_jrx_top := $(DENSITY_LAYERS_jrx_lane) TopMetal2
DENSITY_LAYERS_jrx_top_l2 := $(DENSITY_LAYERS_jrx_top)

# density table: level, its GDS, table
metal_density = $(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the klayout module)) \
    $(PROJECT)/scripts/metal_density.py $(2) $(3) $(DENSITY_LAYERS_$(1))

metal-density: lane-final top-final
	@$(MAKE) --no-print-directory do-metal-density

do-metal-density:
	rm -rf $(DENSITY)
	mkdir -p $(DENSITY)
	$(call metal_density,jrx_lane,$(LANE_FINAL)/jrx_lane.gds,$(DENSITY)/jrx_lane_density.txt)
	$(call metal_density,jrx_top,$(TOP_FINAL)/jrx_top.gds,$(DENSITY)/jrx_top_density.txt)
	cat $(DENSITY)/jrx_lane_density.txt $(DENSITY)/jrx_top_density.txt

l2-metal-density: l2-final
	@$(MAKE) --no-print-directory do-l2-metal-density

do-l2-metal-density:
	mkdir -p $(DENSITY)
	$(call metal_density,jrx_top_l2,$(DERIVATIVE_FINAL)/jrx_top_l2.gds,$(DENSITY)/jrx_top_l2_density.txt)
	cat $(DENSITY)/jrx_top_l2_density.txt

# HAND-OFF SET
# What chip integration receives, for each level: GDS, LEF, Liberty per
# corner, routed netlist, SPEF at each RC corner and the hand-off SDC of each
# mode and corner, with the port budgets of each mode, the pin order taken
# from the routed DEF and the metal density. The testbench's latency figures
# come from each level's last sign-off report, which must exist. The
# MANIFEST gives the commit, the state of the tree and the run, and the
# sha256 of every file in the form that sha256sum -c reads.
HANDOFF_GOALS = $(MAKECMDGOALS)
TOP_BUDGET_LIBS = $(call BLOCK_VIEW_LIBS,slow)
SIGNOFF_ROOT := $(PROJECT)
# the sign-off reports whose bench figures the set carries
HANDOFF_RECORDS := jrx_lane jrx_top jrx_top_l2

# level files: level, folder of its LEF and Liberty, folder of its routed files
# Each corner's Liberty goes with its mean clock arrival (NAME_CORNER.mean).
handoff_level = mkdir -p $(HANDOFF)/$(1) && \
    cp $(3)/$(1).gds $(3)/$(1).v $(foreach rc,max typ min,$(3)/$(1)_$(rc).spef) $(2)/$(1).lef $(HANDOFF)/$(1)/ && \
    cp $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).mean) $(HANDOFF)/$(1)/ && \
    tclsh $(PROJECT)/flow/pin_order.tcl $(3)/$(1).def $(HANDOFF)/$(1)/$(1)_pins.txt && \
    $(call metal_density,$(1),$(3)/$(1).gds,$(HANDOFF)/$(1)/$(1)_density.txt)

# budgets: level, libraries, database, mode
handoff_budgets = BUDGET_MODE=$(4) BUDGET_LIBS="$(2)" BUDGET_DB=$(3) BUDGET_SDC=$(PROJECT)/constraints/$(1).sdc \
    BUDGET_OUT=$(HANDOFF)/$(1)/$(1)_budgets_$(4).txt $(call router,$(PROJECT)/flow/budgets.tcl) \
    >$(HANDOFF_LOGS)/budgets_$(1)_$(4).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/budgets_$(1)_$(4).log; exit 1; }

handoff: lane-final lane-final-views top-final top-views l2-final l2-views
	@$(MAKE) --no-print-directory do-handoff HANDOFF_GOALS="$(MAKECMDGOALS)"

do-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_level,jrx_lane,$(LANE_FINAL_VIEWS),$(LANE_FINAL))
	$(call handoff_level,jrx_top,$(BLOCK_VIEWS),$(TOP_FINAL))
	$(call handoff_level,jrx_top_l2,$(DERIVATIVE_VIEWS),$(DERIVATIVE_FINAL))
	@$(MAKE) --no-print-directory do-handoff-sdc do-handoff-sdc-check
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_budgets,jrx_lane,$(SLOW_LIBS),$(LANE_RESULTS)/6_final.odb,$(mode));)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_budgets,jrx_top,$(TOP_BUDGET_LIBS),$(TOP_RESULTS)/6_final.odb,$(mode));)
	$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_budgets,jrx_top_l2,$(TOP_BUDGET_LIBS),$(DERIVATIVE_RESULTS)/6_final.odb,$(mode));)
	tclsh $(PROJECT)/flow/signoff_record.tcl $(SIGNOFF_ROOT) $(HANDOFF)/signoff.txt $(HANDOFF_RECORDS)
	cd $(HANDOFF) && { \
	    changes=$$(git -C $(PROJECT) --no-optional-locks status --porcelain); \
	    echo "# commit $$(git -C $(PROJECT) rev-parse HEAD)"; \
	    if [ -z "$$changes" ]; then echo "# tree clean"; else \
	        echo "# tree with $$(echo "$$changes" | wc -l) uncommitted changes:"; echo "$$changes" | sed 's/^/#   /'; fi; \
	    echo "# made by make $(HANDOFF_GOALS) on $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	    echo "# speed grade $(SPEED_GRADE), core_clk $(CORE_PERIOD) ns"; \
	    find . -type f ! -name MANIFEST -printf '%P\n' | LC_ALL=C sort | xargs sha256sum; } >MANIFEST
	cd $(HANDOFF) && sha256sum --quiet --strict -c MANIFEST
	cat $(HANDOFF)/signoff.txt

# WHOLE SIGN-OFF
# Every level to GDS, then each sign-off, one at a time, and the project's
# own checks: flat timing, scan shift, the four-state reset check, the
# bench at 7.5 ns, across reg_clk phases and its aim self-test, the
# register port's own bench and its self-test, the partition checks, the port cells, the budgets in all four instances, the
# partition's views against flat with its self-test, the correlation of
# the flow's final timing and flat timing with the sign-offs, and the proofs
# that the power release's RTL equals that of 2.1. The two-lane top follows
# with its own checks, flat timing at both grades, its bench targets, its
# correlation and its power by class at both grades. Every part runs even
# when one before it fails, and the run fails if any part did. Each
# sign-off writes its figures to runs/signoff.csv and its report lines to
# runs/signoff/NAME.txt, both committed with the record of the run, so
# neither can stay behind the last whole run.
# The two-lane top's bench targets of tb/bench.mk, as bench-133 and
# bench-phases are the full link's. While none is named here, the sign-off
# fails.
DERIVATIVE_BENCH := l2-bench-133 l2-bench-phases

signoff: lane-final lane-views lane-final-views top-final l2-final
	mkdir -p runs/signoff
	status=0; \
	signoff run signoff/jrx_lane.toml --record | tee runs/signoff/jrx_lane.txt || status=1; \
	signoff run signoff/jrx_top.toml --record | tee runs/signoff/jrx_top.txt || status=1; \
	signoff run signoff/jrx_top_l2.toml --record | tee runs/signoff/jrx_top_l2.txt || status=1; \
	$(MAKE) --no-print-directory -k flat-timing checks instance-budgets instance-budgets-selftest || status=1; \
	$(MAKE) --no-print-directory flat-timing SPEED_GRADE=133 || status=1; \
	$(MAKE) --no-print-directory -k bench-133 bench-phases bench-aim-selftest reg-port-bench reg-port-bench-selftest || status=1; \
	$(MAKE) --no-print-directory -k model-vs-flat model-vs-flat-selftest || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	$(MAKE) --no-print-directory formal-power || status=1; \
	$(MAKE) --no-print-directory -k l2-flat-timing l2-checks l2-instance-budgets l2-instance-budgets-selftest || status=1; \
	$(MAKE) --no-print-directory l2-flat-timing SPEED_GRADE=133 || status=1; \
	$(if $(strip $(DERIVATIVE_BENCH)),$(MAKE) --no-print-directory -k $(DERIVATIVE_BENCH) || status=1;,\
	    echo "signoff: no bench targets of jrx_top_l2 are named (DERIVATIVE_BENCH)" >&2; status=1;) \
	$(MAKE) --no-print-directory -k l2-model-vs-flat l2-model-vs-flat-selftest || status=1; \
	$(MAKE) --no-print-directory l2-correlation || status=1; \
	$(MAKE) --no-print-directory l2-power || status=1; \
	exit $$status
