include tools/checks.mk

# PROJECT CHECKS
# Each target brings the lane's own stages up to date first, and its do-
# target runs on the files that are there. The top's routed files come from
# the top's flow, which these targets do not start.
.PHONY: checks scan-shift-lane scan-shift-top xcheck partition-checks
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

checks: scan-shift-lane scan-shift-top xcheck partition-checks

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
