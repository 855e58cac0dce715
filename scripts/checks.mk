include tools/checks.mk

# PROJECT CHECKS
# Each target brings the lane's own stages up to date first, and its do-
# target runs on the files that are there. The top's routed files come from
# the top's flow, which these targets do not start.
.PHONY: checks scan-shift-lane scan-shift-top xcheck partition-checks reset-reach
.PHONY: do-scan-shift-lane do-scan-shift-top do-xcheck do-partition-checks
.PHONY: do-partition-utilization do-partition-channels do-partition-clocks do-partition-port-cells
.PHONY: do-port-cells-selftest

CHECKS := $(BUILD)/checks
CHECK_RUNS := $(addprefix do-,scan-shift-lane scan-shift-top xcheck partition-checks partition-utilization \
    partition-channels partition-clocks partition-port-cells port-cells-selftest)
$(CHECK_RUNS): JOBS := 4

TOP_FINAL := $(BUILD)/jrx_top/final
LANE_VIEW_LEF := $(LANE_VIEWS)/jrx_lane.lef
TOP_CHECK_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_VIEW_LEF)

# need: files that a check reads
need = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing" >&2; exit 1; }; done
# passed: log, the line that a passing run prints
passed = grep -qE '$(2)' $(1) || { echo "$@: no '$(2)' in $(1)" >&2; exit 1; }

checks: scan-shift-lane scan-shift-top xcheck partition-checks reset-reach

# SIMULATION MODELS
# The SRAMs' own models, the testbench's clock-gate model and the cells'
# models from their Liberty.
CELL_MODELS := $(CHECKS)/cells/sg13g2_stdcell.v
SIM_MODELS := +define+FUNCTIONAL $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/$(SRAM).v $(PROJECT)/tb/cells/sg13g2_slgcp_1.v

$(CELL_MODELS): $(firstword $(SLOW_LIBS)) tools/checks.mk
	mkdir -p $(@D)
	$(call cell_models,$<,$@)

# SCAN SHIFT
# The chains are traced in the DEF, and the simulation of the netlist must
# find each chain's flop count as its shift delay.
# The spare flops are the only registers off the chains (specification,
# Spare cells).
CHAIN_OFF_CHAIN := spare_*
# trace_chains: LEFs, DEF, chain lengths of the blocks inside (or none), output
trace_chains = CHAIN_LEFS="$(1)" CHAIN_DEF=$(2) CHAIN_BLOCK_LENGTHS=$(3) CHAIN_OUT=$(4) CHAIN_OFF_CHAIN="$(CHAIN_OFF_CHAIN)" \
    $(call router,$(PROJECT)/scripts/scan_chains.tcl) >$(4).log 2>&1 || { tail -20 $(4).log; exit 1; }; \
    grep -E '^(FAIL|chain|scan chains)' $(4).log

SCAN_LANE := $(CHECKS)/scan_shift_lane
SCAN_TOP := $(CHECKS)/scan_shift_top

scan-shift-lane: lane-final
	@$(MAKE) --no-print-directory do-scan-shift-lane

do-scan-shift-lane: $(CELL_MODELS)
	$(call need,$(LANE_FINAL)/jrx_lane.def $(LANE_FINAL)/jrx_lane.v)
	rm -rf $(SCAN_LANE)
	mkdir -p $(SCAN_LANE)
	$(call trace_chains,$(LEFS),$(LANE_FINAL)/jrx_lane.def,,$(SCAN_LANE)/chains.txt)
	printf '%s\n' $(SIM_MODELS) $(CELL_MODELS) $(LANE_FINAL)/jrx_lane.v \
	    $(addprefix $(PROJECT)/scripts/,scan_shift_check.sv scan_shift_lane_tb.sv) >$(SCAN_LANE)/files.f
	$(call simulate,$(SCAN_LANE)/files.f,scan_shift_lane_tb,$(SCAN_LANE)/shift.log,+chains=$(SCAN_LANE)/chains.txt)
	cat $(SCAN_LANE)/shift.log
	$(call passed,$(SCAN_LANE)/shift.log,^SCAN SHIFT PASS)

# The top's netlist holds the lanes as instances of the routed lane's
# netlist, so its lane chains run through the partitions.
scan-shift-top: lane-views
	@$(MAKE) --no-print-directory do-scan-shift-top

do-scan-shift-top: $(CELL_MODELS)
	$(call need,$(LANE_FINAL)/jrx_lane.def $(LANE_FINAL)/jrx_lane.v $(LANE_VIEW_LEF) \
	    $(TOP_FINAL)/jrx_top.def $(TOP_FINAL)/jrx_top.v)
	rm -rf $(SCAN_TOP)
	mkdir -p $(SCAN_TOP)
	$(call trace_chains,$(LEFS),$(LANE_FINAL)/jrx_lane.def,,$(SCAN_TOP)/lane_chains.txt)
	$(call trace_chains,$(TOP_CHECK_LEFS),$(TOP_FINAL)/jrx_top.def,$(SCAN_TOP)/lane_chains.txt,$(SCAN_TOP)/chains.txt)
	printf '%s\n' $(SIM_MODELS) $(CELL_MODELS) $(LANE_FINAL)/jrx_lane.v $(TOP_FINAL)/jrx_top.v \
	    $(addprefix $(PROJECT)/scripts/,scan_shift_check.sv scan_shift_top_tb.sv) >$(SCAN_TOP)/files.f
	$(call simulate,$(SCAN_TOP)/files.f,scan_shift_top_tb,$(SCAN_TOP)/shift.log,+chains=$(SCAN_TOP)/chains.txt)
	cat $(SCAN_TOP)/shift.log
	$(call passed,$(SCAN_TOP)/shift.log,^SCAN SHIFT PASS)

# FOUR-STATE RUN AFTER RESET
# The RTL top first, then the same top with the four lanes as the
# synthesized lane netlist.
XCHECK := $(CHECKS)/xcheck
XCHECK_TOP_RTL := $(addprefix $(PROJECT)/,$(TOP_RTL))
XCHECK_LANE_RTL := $(addprefix $(PROJECT)/,$(filter-out $(TOP_RTL),$(LANE_RTL)))

xcheck: lane-synth
	@$(MAKE) --no-print-directory do-xcheck

do-xcheck: $(CELL_MODELS)
	$(call need,$(LANE_NETLIST))
	rm -rf $(XCHECK)
	mkdir -p $(XCHECK)
	printf '%s\n' $(SIM_MODELS) $(XCHECK_TOP_RTL) $(XCHECK_LANE_RTL) $(PROJECT)/scripts/xcheck_tb.sv >$(XCHECK)/rtl.f
	$(call simulate,$(XCHECK)/rtl.f,xcheck_tb,$(XCHECK)/rtl.log)
	cat $(XCHECK)/rtl.log
	$(call passed,$(XCHECK)/rtl.log,^XCHECK PASS)
	printf '%s\n' $(SIM_MODELS) $(CELL_MODELS) $(LANE_NETLIST) $(XCHECK_TOP_RTL) \
	    $(PROJECT)/scripts/xcheck_tb.sv >$(XCHECK)/lane_netlist.f
	$(call simulate,$(XCHECK)/lane_netlist.f,xcheck_tb,$(XCHECK)/lane_netlist.log)
	cat $(XCHECK)/lane_netlist.log
	$(call passed,$(XCHECK)/lane_netlist.log,^XCHECK PASS)

# PARTITION FIGURES
# Each figure is measured even when another fails or cannot run yet.
PARTITION := $(CHECKS)/partition

partition-checks: lane-views
	@$(MAKE) --no-print-directory do-partition-checks

do-partition-checks:
	rm -rf $(PARTITION)
	mkdir -p $(PARTITION)
	$(MAKE) --no-print-directory -k do-partition-utilization do-partition-channels do-partition-clocks \
	    do-partition-port-cells do-port-cells-selftest

# At most the specification's 52%, and no less than the 45% under which the
# outline would be sized again (specification, Area).
do-partition-utilization:
	mkdir -p $(PARTITION)
	$(call need,$(LANE_FINAL)/jrx_lane.def)
	AREA_LEFS="$(LEFS)" AREA_DEF=$(LANE_FINAL)/jrx_lane.def AREA_HIGHEST=$(LANE_UTILIZATION) \
	    AREA_LOWEST=45 $(call router,$(PROJECT)/scripts/utilization.tcl) >$(PARTITION)/utilization.log 2>&1 \
	    || { tail -5 $(PARTITION)/utilization.log; exit 1; }
	grep '^utilization' $(PARTITION)/utilization.log

# One cell at each port but the clock, within the specification's 30 um.
# port cells: DEF, LEFs, clock ports, table, log
port_cells = PORT_DEF=$(strip $(1)) PORT_LEFS="$(strip $(2))" PORT_CLOCKS="$(strip $(3))" PORT_FARTHEST=30 \
    PORT_OUT=$(strip $(4)) $(call router,$(PROJECT)/scripts/port_cells.tcl) >$(strip $(5)) 2>&1

do-partition-port-cells:
	mkdir -p $(PARTITION)
	$(call need,$(LANE_FINAL)/jrx_lane.def)
	$(call port_cells,$(LANE_FINAL)/jrx_lane.def,$(LEFS),core_clk,$(PARTITION)/port_cells.txt,$(PARTITION)/port_cells.log) \
	    || { grep -E '^(FAIL|Error)' $(PARTITION)/port_cells.log | head -20 || tail -5 $(PARTITION)/port_cells.log; exit 1; }
	grep '^port cells' $(PARTITION)/port_cells.log

# A case with a far cell, an input that meets two cells and an output that
# also feeds a cell inside must fail on exactly those three ports.
PORT_CASE := tests/cases/port_cells/bad_ports.def

do-port-cells-selftest:
	mkdir -p $(PARTITION)
	if $(call port_cells,$(PROJECT)/$(PORT_CASE),$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef,clk,\
	    $(PARTITION)/port_cells_case.txt,$(PARTITION)/port_cells_case.log); then \
	    echo "$@: $(PORT_CASE) passed" >&2; exit 1; fi
	test "$$(grep -c '^FAIL' $(PARTITION)/port_cells_case.log)" = 3
	grep -q '^FAIL in_far: its cell far/A lies 54.85 um from the port, over 30 um' $(PARTITION)/port_cells_case.log
	grep -q '^FAIL in_two: its net meets 2 cell pins, not one' $(PARTITION)/port_cells_case.log
	grep -q '^FAIL out_fed: its net meets 2 cell pins, not one' $(PARTITION)/port_cells_case.log
	grep -q '^port cells: FAIL, 3 faults on 5 ports' $(PARTITION)/port_cells_case.log
	@echo "port cells selftest: PASS, $(PORT_CASE) fails on its three ports"

# At most the specification's 40 um between partitions.
do-partition-channels:
	mkdir -p $(PARTITION)
	$(call need,$(TOP_FINAL)/jrx_top.def $(LANE_VIEW_LEF))
	CHANNEL_LEFS="$(TOP_CHECK_LEFS)" CHANNEL_DEF=$(TOP_FINAL)/jrx_top.def CHANNEL_MASTER=jrx_lane CHANNEL_COUNT=4 \
	    CHANNEL_WIDEST=40 $(call router,$(PROJECT)/scripts/channels.tcl) >$(PARTITION)/channels.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(PARTITION)/channels.log || tail -5 $(PARTITION)/channels.log; exit 1; }
	grep '^channel' $(PARTITION)/channels.log

do-partition-clocks:
	mkdir -p $(PARTITION)
	$(call need,$(LANE_FINAL)/jrx_lane.v $(LANE_FINAL)/jrx_lane_max.spef $(LANE_FINAL)/jrx_lane_min.spef \
	    $(TOP_FINAL)/jrx_top.v $(TOP_FINAL)/jrx_top_max.spef $(TOP_FINAL)/jrx_top_min.spef)
	CLOCK_SLOW_LIBS="$(SLOW_LIBS)" CLOCK_FAST_LIBS="$(FAST_LIBS)" \
	    CLOCK_NETLISTS="$(LANE_FINAL)/jrx_lane.v $(TOP_FINAL)/jrx_top.v" CLOCK_TOP=jrx_top CLOCK_PERIOD=$(CORE_PERIOD) \
	    CLOCK_PARTITIONS="u_lane0 u_lane1 u_lane2 u_lane3" \
	    CLOCK_SPEF_slow=$(TOP_FINAL)/jrx_top_max.spef CLOCK_SPEF_fast=$(TOP_FINAL)/jrx_top_min.spef \
	    CLOCK_PARTITION_SPEF_slow=$(LANE_FINAL)/jrx_lane_max.spef CLOCK_PARTITION_SPEF_fast=$(LANE_FINAL)/jrx_lane_min.spef \
	    $(call router,$(PROJECT)/scripts/clock_levels.tcl) >$(PARTITION)/clocks.log 2>&1 \
	    || { grep -E '^(FAIL|clock |Error)' $(PARTITION)/clocks.log || tail -5 $(PARTITION)/clocks.log; exit 1; }
	grep '^clock' $(PARTITION)/clocks.log

# TIMING CORRELATION
# The release's levels, the lane and the top, each timed by the flow's
# final timing setup in one session a mode and corner and flat, against the
# last whole sign-off of that level in build/signoff. CORRELATION_CAUSES
# holds the measured causes of the differences over 20 ps.
.PHONY: correlation do-correlation
CORRELATION := $(BUILD)/correlation
CORRELATION_CAUSES := scripts/correlation_causes.txt
CORRELATION_RC_slow := max
CORRELATION_RC_fast := min
CORRELATION_LIBS_jrx_lane = $(CORNER_LIBS_$(1))
CORRELATION_LIBS_jrx_top = $(firstword $(CORNER_LIBS_$(1))) $(LANE_FINAL_VIEWS)/jrx_lane_$(1).lib
CORRELATION_DB_jrx_lane = $(LANE_RESULTS)/6_final.odb
CORRELATION_DB_jrx_top = $(TOP_RESULTS)/6_final.odb
CORRELATION_SPEF_jrx_lane = $(LANE_FINAL)/jrx_lane_$(CORRELATION_RC_$(1)).spef
CORRELATION_SPEF_jrx_top = $(TOP_FINAL)/jrx_top_$(CORRELATION_RC_$(1)).spef
CORRELATION_SDC_jrx_lane = $(LANE_SDC)
CORRELATION_SDC_jrx_top = $(TOP_SDC)
CORRELATION_SIGNOFF_jrx_lane = $(BUILD)/signoff/jrx_lane
CORRELATION_SIGNOFF_jrx_top = $(BUILD)/signoff/jrx_top

# final timing session: level, mode, corner
final_timing = TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LIBS="$(call CORRELATION_LIBS_$(1),$(3))" \
    TIMING_DB=$(CORRELATION_DB_$(1)) TIMING_SPEF=$(call CORRELATION_SPEF_$(1),$(3)) \
    TIMING_SDC=$(PROJECT)/$(CORRELATION_SDC_$(1)) TIMING_ENDPOINTS=$(CORRELATION)/flow/$(1)_$(2)_$(3).tsv \
    $(call router,$(PROJECT)/flow/final_timing.tcl) >$(CORRELATION)/flow/$(1)_$(2)_$(3).log 2>&1 \
    || { tail -20 $(CORRELATION)/flow/$(1)_$(2)_$(3).log; exit 1; }; grep '^final timing' $(CORRELATION)/flow/$(1)_$(2)_$(3).log

correlation: lane-final lane-final-views top-final
	$(MAKE) --no-print-directory do-flat-timing
	$(MAKE) --no-print-directory do-correlation

do-correlation:
	$(call need,$(CORRELATION_SIGNOFF_jrx_lane)/report.json $(CORRELATION_SIGNOFF_jrx_top)/report.json \
	    $(foreach mode,$(MODES),$(foreach corner,slow fast,$(TOP)/flat/$(mode)_$(corner)_endpoints.tsv)))
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)/flow
	$(foreach level,jrx_lane jrx_top,$(foreach mode,$(MODES),$(foreach corner,slow fast,\
	    $(call final_timing,$(level),$(mode),$(corner));)))
	status=0; \
	$(foreach level,jrx_lane jrx_top,tclsh scripts/timing_correlation.tcl $(level) $(CORRELATION_SIGNOFF_$(level)) \
	    $(CORRELATION)/flow $(TOP)/flat $(CORRELATION_CAUSES) $(CORRELATION)/$(level) || status=1;) \
	exit $$status

# TWO-LANE TOP
# jrx_top_l2 places the released lane twice. Its checks read the files of
# its own flow, brought up to date by l2-final, and the lane's as above.
.PHONY: l2-checks l2-scan-shift l2-xcheck l2-partition-checks l2-reset-reach
.PHONY: do-l2-scan-shift do-l2-scan-shift-selftest do-l2-xcheck do-l2-xcheck-selftest do-l2-partition-checks
.PHONY: do-l2-partition-channels do-l2-partition-clocks do-l2-partition-selftest

DERIVATIVE := $(BUILD)/jrx_top_l2
DERIVATIVE_FINAL := $(DERIVATIVE)/final
DERIVATIVE_RESULTS := $(DERIVATIVE)/results
DERIVATIVE_SDC := constraints/jrx_top_l2.sdc
DERIVATIVE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/jrx_top.sv,$(sort $(wildcard rtl/top/*.sv)))
DERIVATIVE_PARTITIONS := u_lane0 u_lane1
DERIVATIVE_CHECK_RUNS := $(addprefix do-l2-,scan-shift scan-shift-selftest xcheck xcheck-selftest partition-checks \
    partition-channels partition-clocks partition-selftest)
$(DERIVATIVE_CHECK_RUNS): JOBS := 4

l2-checks: l2-scan-shift l2-xcheck l2-partition-checks l2-reset-reach

# SCAN SHIFT OF THE TWO-LANE TOP
# Chains 0 to 7 run through the lanes, 8 and 9 hold the top's core_clk
# flops and 10 its reg_clk flops. The trace also holds each chain to its
# clock.
SCAN_L2 := $(CHECKS)/scan_shift_l2
SCAN_L2_CLOCKS := core_clk {0 1 2 3 4 5 6 7 8 9} reg_clk {10}
SCAN_L2_FILES := $(SIM_MODELS) $(CELL_MODELS) $(LANE_FINAL)/jrx_lane.v $(DERIVATIVE_FINAL)/jrx_top_l2.v \
    $(addprefix $(PROJECT)/scripts/,scan_shift_check.sv scan_shift_l2_tb.sv)

l2-scan-shift: lane-views l2-final
	@$(MAKE) --no-print-directory -k do-l2-scan-shift do-l2-scan-shift-selftest

do-l2-scan-shift: $(CELL_MODELS)
	$(call need,$(LANE_FINAL)/jrx_lane.def $(LANE_FINAL)/jrx_lane.v $(LANE_VIEW_LEF) \
	    $(DERIVATIVE_FINAL)/jrx_top_l2.def $(DERIVATIVE_FINAL)/jrx_top_l2.v)
	rm -rf $(SCAN_L2)
	mkdir -p $(SCAN_L2)
	$(call trace_chains,$(LEFS),$(LANE_FINAL)/jrx_lane.def,,$(SCAN_L2)/lane_chains.txt)
	CHAIN_CLOCKS="$(SCAN_L2_CLOCKS)" \
	    $(call trace_chains,$(TOP_CHECK_LEFS),$(DERIVATIVE_FINAL)/jrx_top_l2.def,$(SCAN_L2)/lane_chains.txt,$(SCAN_L2)/chains.txt)
	printf '%s\n' $(SCAN_L2_FILES) >$(SCAN_L2)/files.f
	$(call simulate,$(SCAN_L2)/files.f,scan_shift_l2_tb,$(SCAN_L2)/shift.log,+chains=$(SCAN_L2)/chains.txt)
	cat $(SCAN_L2)/shift.log
	$(call passed,$(SCAN_L2)/shift.log,^SCAN SHIFT PASS)

# Bad inputs: chain 9 given to reg_clk and chain 10 to core_clk must fail
# the trace on both, and a length table with chain 10 one flop longer must
# fail the shift on that chain alone.
SCAN_L2_SELFTEST := $(CHECKS)/scan_shift_l2_selftest

do-l2-scan-shift-selftest: $(CELL_MODELS)
	$(call need,$(LANE_FINAL)/jrx_lane.def $(LANE_FINAL)/jrx_lane.v $(LANE_VIEW_LEF) \
	    $(DERIVATIVE_FINAL)/jrx_top_l2.def $(DERIVATIVE_FINAL)/jrx_top_l2.v)
	rm -rf $(SCAN_L2_SELFTEST)
	mkdir -p $(SCAN_L2_SELFTEST)
	$(call trace_chains,$(LEFS),$(LANE_FINAL)/jrx_lane.def,,$(SCAN_L2_SELFTEST)/lane_chains.txt)
	if CHAIN_CLOCKS="core_clk {0 1 2 3 4 5 6 7 8 10} reg_clk {9}" CHAIN_LEFS="$(TOP_CHECK_LEFS)" \
	    CHAIN_DEF=$(DERIVATIVE_FINAL)/jrx_top_l2.def CHAIN_BLOCK_LENGTHS=$(SCAN_L2_SELFTEST)/lane_chains.txt \
	    CHAIN_OUT=$(SCAN_L2_SELFTEST)/swapped.txt CHAIN_OFF_CHAIN="$(CHAIN_OFF_CHAIN)" \
	    $(call router,$(PROJECT)/scripts/scan_chains.tcl) >$(SCAN_L2_SELFTEST)/swapped.log 2>&1; then \
	    echo "$@: chains on the wrong clock passed" >&2; exit 1; fi
	grep -E '^FAIL chain 9: [0-9]+ on .core_clk. of its [0-9]+ flops, not on reg_clk$$' $(SCAN_L2_SELFTEST)/swapped.log
	grep -E '^FAIL chain 10: [0-9]+ on .reg_clk. of its [0-9]+ flops, not on core_clk$$' $(SCAN_L2_SELFTEST)/swapped.log
	test "$$(grep -c '^FAIL' $(SCAN_L2_SELFTEST)/swapped.log)" = 2
	$(call trace_chains,$(TOP_CHECK_LEFS),$(DERIVATIVE_FINAL)/jrx_top_l2.def,$(SCAN_L2_SELFTEST)/lane_chains.txt,$(strip \
	    $(SCAN_L2_SELFTEST)/chains.txt))
	awk '$$2 == 10 { $$3 = $$3 + 1 } 1' $(SCAN_L2_SELFTEST)/chains.txt >$(SCAN_L2_SELFTEST)/longer.txt
	printf '%s\n' $(SCAN_L2_FILES) >$(SCAN_L2_SELFTEST)/files.f
	if $(call simulate_case,$(SCAN_L2_SELFTEST)/files.f,scan_shift_l2_tb,$(SCAN_L2_SELFTEST)/longer.log,\
	    +chains=$(SCAN_L2_SELFTEST)/longer.txt); then echo "$@: a chain one flop longer passed" >&2; exit 1; fi
	grep -E 'SCAN SHIFT FAIL: 1 of 11 chains' $(SCAN_L2_SELFTEST)/longer.log
	grep -E '^chain 10: +([0-9]+) flops in the layout, +([0-9]+) shift cycles' $(SCAN_L2_SELFTEST)/longer.log \
	    | awk '{ if ($$3 != $$8 + 1) exit 1 }'
	@echo "scan shift selftest: PASS, swapped clocks fail the trace and a longer chain fails the shift"

# FOUR-STATE RUN OF THE TWO-LANE TOP
# The RTL, the RTL top with the synthesized lane, and the routed top with
# the routed lane. After the reset every select names one of lane slots 16
# to 31, which the derivative lacks, and the crossbar must play zeros there
# (design review, DR-14).
XCHECK_L2 := $(CHECKS)/xcheck_l2
XCHECK_L2_TOP_RTL := $(addprefix $(PROJECT)/,$(DERIVATIVE_RTL))
XCHECK_L2_LANE_RTL := $(addprefix $(PROJECT)/,$(filter-out $(DERIVATIVE_RTL),$(LANE_RTL)))
XCHECK_L2_BENCH := $(PROJECT)/scripts/xcheck_l2_tb.sv

l2-xcheck: lane-synth lane-final l2-final
	@$(MAKE) --no-print-directory -k do-l2-xcheck do-l2-xcheck-selftest

do-l2-xcheck: $(CELL_MODELS)
	$(call need,$(LANE_NETLIST) $(LANE_FINAL)/jrx_lane.v $(DERIVATIVE_FINAL)/jrx_top_l2.v)
	rm -rf $(XCHECK_L2)
	mkdir -p $(XCHECK_L2)
	printf '%s\n' $(SIM_MODELS) $(XCHECK_L2_TOP_RTL) $(XCHECK_L2_LANE_RTL) $(XCHECK_L2_BENCH) >$(XCHECK_L2)/rtl.f
	printf '%s\n' $(SIM_MODELS) $(CELL_MODELS) $(LANE_NETLIST) $(XCHECK_L2_TOP_RTL) $(XCHECK_L2_BENCH) \
	    >$(XCHECK_L2)/lane_netlist.f
	printf '%s\n' $(SIM_MODELS) $(CELL_MODELS) $(LANE_FINAL)/jrx_lane.v $(DERIVATIVE_FINAL)/jrx_top_l2.v \
	    $(XCHECK_L2_BENCH) >$(XCHECK_L2)/routed.f
	status=0; \
	for run in rtl lane_netlist routed; do \
	    $(call simulate_case,$(XCHECK_L2)/$$run.f,xcheck_l2_tb,$(XCHECK_L2)/$$run.log) || status=1; \
	    echo "$$run:"; grep -E 'XCHECK|dac_data|selects' $(XCHECK_L2)/$$run.log || tail -5 $(XCHECK_L2)/$$run.log; \
	    grep -q '^XCHECK PASS' $(XCHECK_L2)/$$run.log || status=1; \
	done; \
	exit $$status

# The crossbar without its rule for missing slots must fail on the RTL.
XCHECK_L2_SELFTEST := $(CHECKS)/xcheck_l2_selftest
XCHECK_L2_CASE := tests/cases/xcheck/xbar_missing_slots.patch

do-l2-xcheck-selftest:
	rm -rf $(XCHECK_L2_SELFTEST)
	mkdir -p $(XCHECK_L2_SELFTEST)
	cp rtl/top/jrx_xbar.sv $(XCHECK_L2_SELFTEST)/jrx_xbar.sv
	patch -s $(XCHECK_L2_SELFTEST)/jrx_xbar.sv $(XCHECK_L2_CASE)
	printf '%s\n' $(SIM_MODELS) $(filter-out %/jrx_xbar.sv,$(XCHECK_L2_TOP_RTL)) $(XCHECK_L2_SELFTEST)/jrx_xbar.sv \
	    $(XCHECK_L2_LANE_RTL) $(XCHECK_L2_BENCH) >$(XCHECK_L2_SELFTEST)/rtl.f
	if $(call simulate_case,$(XCHECK_L2_SELFTEST)/rtl.f,xcheck_l2_tb,$(XCHECK_L2_SELFTEST)/rtl.log); then \
	    echo "$@: $(XCHECK_L2_CASE) passed" >&2; exit 1; fi
	grep -E '^selects of lane slots 16 to 31: dac_data differs' $(XCHECK_L2_SELFTEST)/rtl.log
	grep -qE '^[0-9.]+ ns: dac_data has [0-9]+ unknown bits' $(XCHECK_L2_SELFTEST)/rtl.log
	grep -E '^identity selects: dac_data as expected' $(XCHECK_L2_SELFTEST)/rtl.log
	@echo "xcheck selftest: PASS, the crossbar without its rule for missing slots gives unknown bits"

# PARTITION CHECKS OF THE TWO-LANE TOP
# One channel of at most the specification's 40 um, and each lane's mean
# clock arrival within the full link's limit of the top's mean.
PARTITION_L2 := $(CHECKS)/partition_l2
DERIVATIVE_SPEFS = $(foreach rc,max min,$(DERIVATIVE_FINAL)/jrx_top_l2_$(rc).spef)

l2-partition-checks: lane-views l2-final
	@$(MAKE) --no-print-directory do-l2-partition-checks

do-l2-partition-checks:
	rm -rf $(PARTITION_L2)
	mkdir -p $(PARTITION_L2)
	$(MAKE) --no-print-directory -k do-l2-partition-channels do-l2-partition-clocks do-l2-partition-selftest

# channel check: DEF, log
l2_channels = CHANNEL_LEFS="$(TOP_CHECK_LEFS)" CHANNEL_DEF=$(1) CHANNEL_MASTER=jrx_lane \
    CHANNEL_COUNT=$(words $(DERIVATIVE_PARTITIONS)) CHANNEL_WIDEST=40 \
    $(call router,$(PROJECT)/scripts/channels.tcl) >$(2) 2>&1

# partition clocks: top SPEF at the slow corner, log
l2_clocks = CLOCK_SLOW_LIBS="$(SLOW_LIBS)" CLOCK_FAST_LIBS="$(FAST_LIBS)" \
    CLOCK_NETLISTS="$(LANE_FINAL)/jrx_lane.v $(DERIVATIVE_FINAL)/jrx_top_l2.v" CLOCK_TOP=jrx_top_l2 \
    CLOCK_PERIOD=$(CORE_PERIOD) CLOCK_PARTITIONS="$(DERIVATIVE_PARTITIONS)" \
    CLOCK_SPEF_slow=$(1) CLOCK_SPEF_fast=$(DERIVATIVE_FINAL)/jrx_top_l2_min.spef \
    CLOCK_PARTITION_SPEF_slow=$(LANE_FINAL)/jrx_lane_max.spef CLOCK_PARTITION_SPEF_fast=$(LANE_FINAL)/jrx_lane_min.spef \
    $(call router,$(PROJECT)/scripts/clock_levels.tcl) >$(2) 2>&1

do-l2-partition-channels:
	mkdir -p $(PARTITION_L2)
	$(call need,$(DERIVATIVE_FINAL)/jrx_top_l2.def $(LANE_VIEW_LEF))
	$(call l2_channels,$(DERIVATIVE_FINAL)/jrx_top_l2.def,$(PARTITION_L2)/channels.log) \
	    || { grep -E '^(FAIL|Error)' $(PARTITION_L2)/channels.log || tail -5 $(PARTITION_L2)/channels.log; exit 1; }
	grep '^channel' $(PARTITION_L2)/channels.log

do-l2-partition-clocks:
	mkdir -p $(PARTITION_L2)
	$(call need,$(LANE_FINAL)/jrx_lane.v $(LANE_FINAL)/jrx_lane_max.spef $(LANE_FINAL)/jrx_lane_min.spef \
	    $(DERIVATIVE_FINAL)/jrx_top_l2.v $(DERIVATIVE_SPEFS))
	$(call l2_clocks,$(DERIVATIVE_FINAL)/jrx_top_l2_max.spef,$(PARTITION_L2)/clocks.log) \
	    || { grep -E '^(FAIL|clock |Error)' $(PARTITION_L2)/clocks.log || tail -5 $(PARTITION_L2)/clocks.log; exit 1; }
	grep '^clock' $(PARTITION_L2)/clocks.log

# Bad inputs: the DEF with lane 1 moved 41 um east, over the widest
# channel, and the slow SPEF without the core_clk port's net, which leaves
# the root of the tree without parasitics.
do-l2-partition-selftest:
	mkdir -p $(PARTITION_L2)/selftest
	$(call need,$(DERIVATIVE_FINAL)/jrx_top_l2.def $(LANE_VIEW_LEF) $(DERIVATIVE_FINAL)/jrx_top_l2.v $(DERIVATIVE_SPEFS))
	awk '/^ *- u_lane1 jrx_lane / && match($$0, /\( -?[0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); $$0 = substr($$0, 1, RSTART + 1) (x + 41000) substr($$0, RSTART + RLENGTH - 1); \
	    moved++ } 1; END { if (moved != 1) exit 1 }' $(DERIVATIVE_FINAL)/jrx_top_l2.def >$(PARTITION_L2)/selftest/wide.def
	if $(call l2_channels,$(PARTITION_L2)/selftest/wide.def,$(PARTITION_L2)/selftest/wide.log); then \
	    echo "$@: a channel 41 um wider passed" >&2; exit 1; fi
	grep -E '^FAIL channel u_lane0 to u_lane1: [0-9.]+ um, allowed 0 to 40 um' $(PARTITION_L2)/selftest/wide.log
	awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS|^\*D_NET/ { names = 0 } names && $$2 == "core_clk" { root = $$1 } \
	    /^\*D_NET / { skip = ($$2 == "core_clk" || $$2 == root) } !skip' $(DERIVATIVE_FINAL)/jrx_top_l2_max.spef \
	    >$(PARTITION_L2)/selftest/bare_root.spef
	test "$$(grep -c '^\*D_NET' $(PARTITION_L2)/selftest/bare_root.spef)" -lt \
	    "$$(grep -c '^\*D_NET' $(DERIVATIVE_FINAL)/jrx_top_l2_max.spef)"
	if $(call l2_clocks,$(PARTITION_L2)/selftest/bare_root.spef,$(PARTITION_L2)/selftest/bare_root.log); then \
	    echo "$@: a clock net without parasitics passed" >&2; exit 1; fi
	grep -E '^FAIL the clock net driven by core_clk lacks parasitics' $(PARTITION_L2)/selftest/bare_root.log
	rm $(PARTITION_L2)/selftest/bare_root.spef
	@echo "partition selftest: PASS, a wide channel and a bare clock root both fail"

# TIMING CORRELATION OF THE TWO-LANE TOP
# As for the full link, against the last whole sign-off of jrx_top_l2. The
# selftest gives the comparison flat slacks 50 ps below this build's at
# every setup endpoint, which no listed cause covers.
.PHONY: l2-correlation do-l2-correlation do-l2-correlation-selftest
CORRELATION_LIBS_jrx_top_l2 = $(CORRELATION_LIBS_jrx_top)
CORRELATION_DB_jrx_top_l2 = $(DERIVATIVE_RESULTS)/6_final.odb
CORRELATION_SPEF_jrx_top_l2 = $(DERIVATIVE_FINAL)/jrx_top_l2_$(CORRELATION_RC_$(1)).spef
CORRELATION_SDC_jrx_top_l2 = $(DERIVATIVE_SDC)
CORRELATION_SIGNOFF_jrx_top_l2 = $(BUILD)/signoff/jrx_top_l2
DERIVATIVE_FLAT := $(DERIVATIVE)/flat
DERIVATIVE_FLAT_ENDPOINTS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(DERIVATIVE_FLAT)/$(mode)_$(corner)_endpoints.tsv))

l2-correlation: lane-final lane-final-views l2-final
	$(MAKE) --no-print-directory do-l2-flat-timing
	$(MAKE) --no-print-directory -k do-l2-correlation do-l2-correlation-selftest

do-l2-correlation do-l2-correlation-selftest: JOBS := 4
do-l2-correlation: CORRELATION := $(BUILD)/correlation_l2
do-l2-correlation:
	$(call need,$(CORRELATION_SIGNOFF_jrx_top_l2)/report.json $(DERIVATIVE_FLAT_ENDPOINTS))
	rm -rf $(CORRELATION)
	mkdir -p $(CORRELATION)/flow
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call final_timing,jrx_top_l2,$(mode),$(corner));))
	tclsh scripts/timing_correlation.tcl jrx_top_l2 $(CORRELATION_SIGNOFF_jrx_top_l2) $(CORRELATION)/flow \
	    $(DERIVATIVE_FLAT) $(CORRELATION_CAUSES) $(CORRELATION)/jrx_top_l2

do-l2-correlation-selftest: CORRELATION_SELFTEST := $(BUILD)/correlation_l2_selftest
do-l2-correlation-selftest:
	$(call need,$(CORRELATION_SIGNOFF_jrx_top_l2)/report.json $(DERIVATIVE_FLAT_ENDPOINTS) \
	    $(foreach mode,$(MODES),$(foreach corner,slow fast,$(BUILD)/correlation_l2/flow/jrx_top_l2_$(mode)_$(corner).tsv)))
	rm -rf $(CORRELATION_SELFTEST)
	mkdir -p $(CORRELATION_SELFTEST)/flat
	for file in $(DERIVATIVE_FLAT_ENDPOINTS); do \
	    awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 != "INF" && $$2 + 0 == $$2 { $$2 = sprintf("%.4f", $$2 - 0.05) } 1' \
	        $$file >$(CORRELATION_SELFTEST)/flat/$$(basename $$file); done
	if tclsh scripts/timing_correlation.tcl jrx_top_l2 $(CORRELATION_SIGNOFF_jrx_top_l2) $(BUILD)/correlation_l2/flow \
	    $(CORRELATION_SELFTEST)/flat $(CORRELATION_CAUSES) $(CORRELATION_SELFTEST)/jrx_top_l2 \
	    >$(CORRELATION_SELFTEST)/correlation.log 2>&1; then \
	    echo "$@: flat slacks 50 ps lower passed" >&2; exit 1; fi
	grep -E '^correlation jrx_top_l2: FAIL, [0-9]+ differences over 20 ps without a cause' \
	    $(CORRELATION_SELFTEST)/correlation.log
	@echo "correlation selftest: PASS, flat setup slacks 50 ps lower fail without a cause"

# CORE RESET REACH
# The register port acknowledges an access only if the core reset has not
# reached acc_done and ack_level by the next core_clk edge. That stands for
# every register the access can read while the reset's assertion reaches
# both flops within one core period of u_core_reset's output, less 0.5 ns
# for their recovery window (specification, Core reset alone). Both tops are
# measured on their routed netlists and parasitics at both corners. The
# self-test asks for a reach of at most 0 ns, which every routed design
# must fail.
.PHONY: do-reset-reach do-l2-reset-reach
RESET_REACH := $(CHECKS)/reset_reach
RESET_REACH_MARGIN := 0.5
RESET_REACH_RUNS := do-reset-reach do-l2-reset-reach
$(RESET_REACH_RUNS): JOBS := 2

# reset reach: top, netlist, SPEF prefix, partitions, margin, log
reset_reach = REACH_SLOW_LIBS="$(SLOW_LIBS)" REACH_FAST_LIBS="$(FAST_LIBS)" \
    REACH_NETLISTS="$(LANE_FINAL)/jrx_lane.v $(2)" REACH_TOP=$(1) REACH_PERIOD=$(CORE_PERIOD) \
    REACH_SPEF_slow=$(3)_max.spef REACH_SPEF_fast=$(3)_min.spef REACH_PARTITIONS="$(4)" \
    REACH_PARTITION_SPEF_slow=$(LANE_FINAL)/jrx_lane_max.spef REACH_PARTITION_SPEF_fast=$(LANE_FINAL)/jrx_lane_min.spef \
    REACH_MARGIN=$(5) $(call router,$(PROJECT)/scripts/reset_reach.tcl) >$(6) 2>&1

# reset reach run: top, netlist, SPEF prefix, partitions, log name
define reset_reach_run
	mkdir -p $(RESET_REACH)
	$(call need,$(LANE_FINAL)/jrx_lane.v $(LANE_FINAL)/jrx_lane_max.spef $(LANE_FINAL)/jrx_lane_min.spef \
	    $(2) $(3)_max.spef $(3)_min.spef)
	$(call reset_reach,$(1),$(2),$(3),$(4),$(RESET_REACH_MARGIN),$(RESET_REACH)/$(5).log) \
	    || { grep -E '^(FAIL|Error|reset reach)' $(RESET_REACH)/$(5).log || tail -5 $(RESET_REACH)/$(5).log; exit 1; }
	grep '^reset reach' $(RESET_REACH)/$(5).log
	if $(call reset_reach,$(1),$(2),$(3),$(4),$(CORE_PERIOD),$(RESET_REACH)/$(5)_selftest.log); then \
	    echo "$@: a limit of 0 ns passed" >&2; exit 1; fi
	test "$$(grep -c '^FAIL reset reach' $(RESET_REACH)/$(5)_selftest.log)" = 4
	@echo "reset reach selftest: PASS, a limit of 0 ns fails at both flops and both corners"
endef

reset-reach: lane-final
	@$(MAKE) --no-print-directory do-reset-reach

do-reset-reach:
	$(call reset_reach_run,jrx_top,$(TOP_FINAL)/jrx_top.v,$(TOP_FINAL)/jrx_top,u_lane0 u_lane1 u_lane2 u_lane3,jrx_top)

l2-reset-reach: lane-final
	@$(MAKE) --no-print-directory do-l2-reset-reach

do-l2-reset-reach:
	$(call reset_reach_run,jrx_top_l2,$(DERIVATIVE_FINAL)/jrx_top_l2.v,$(DERIVATIVE_FINAL)/jrx_top_l2,$(DERIVATIVE_PARTITIONS),jrx_top_l2)
