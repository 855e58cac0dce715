# POWER AT THE WORKLOAD
# The breakdown reads the power folders of the last sign-off of each level.
# It must fail on a copy of the lane's folder that lacks one logic cell's row,
# and on one without clocks.log. The register hold shares and SRAM accesses
# come from the sign-off's workload run on the RTL, with every signal of the
# design dumped. POWER_SOURCE is the tree whose RTL and testbench are
# simulated, so that a release can be measured from its own clone. It is not
# part of CI.
.PHONY: power-breakdown

POWER := $(BUILD)/power
POWER_LANE_DIR := $(BUILD)/signoff/jrx_lane
POWER_TOP_DIR := $(BUILD)/signoff/jrx_top
POWER_SOURCE := $(PROJECT)
POWER_SRAM_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
POWER_SIM_MODELS := +define+FUNCTIONAL $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/$(SRAM).v
POWER_RUN := +test=workload +period_ns=6.667 +verilator+seed+1
POWER_SCRIPTS := $(PROJECT)/scripts
POWER_LANE_TARGET := 38.0
POWER_TOP_TARGET := 190.0

POWER_LANE := $(abspath $(POWER_LANE_DIR))
POWER_TOP := $(abspath $(POWER_TOP_DIR))

power-breakdown:
	rm -rf $(POWER)
	mkdir -p $(POWER)

	python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_LANE) --json $(POWER)/jrx_lane.json \
	    >$(POWER)/jrx_lane.txt
	python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_TOP) --block jrx_lane=$(POWER_LANE)/report.json \
	    --json $(POWER)/jrx_top.json >$(POWER)/jrx_top.txt

	mkdir -p $(POWER)/broken/power $(POWER)/broken/layout
	ln -s $(POWER_LANE)/report.json $(POWER)/broken/report.json
	ln -s $(POWER_LANE)/layout/final.v $(POWER)/broken/layout/final.v
	ln -s $(POWER_LANE)/power/* $(POWER)/broken/power/
	rm $(POWER)/broken/power/instances.tsv
	awk -F'\t' 'NR > 1 && !dropped && $$2 !~ /_fill_/ { dropped = 1; next } { print }' \
	    $(POWER_LANE)/power/instances.tsv >$(POWER)/broken/power/instances.tsv
	! python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER)/broken >/dev/null 2>$(POWER)/broken_row.log
	grep 'instances of the netlist without power' $(POWER)/broken_row.log
	rm $(POWER)/broken/power/clocks.log
	! python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER)/broken >/dev/null 2>$(POWER)/broken_clocks.log
	grep 'clocks.log is missing' $(POWER)/broken_clocks.log

	printf '%s\n' $(POWER_SIM_MODELS) \
	    $$(jq -r '.files[], .bench.files[]' $(POWER_SOURCE)/designs/jrx_top.json | sed 's|^|$(POWER_SOURCE)/|') \
	    $(POWER_SCRIPTS)/power_dump_tb.sv >$(POWER)/files.f
	verilator --binary --timing --trace --trace-max-width 1024 -j 4 -Wno-fatal --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --top-module power_dump_tb -f $(POWER)/files.f \
	    --Mdir $(POWER)/obj -o power_dump_tb >$(POWER)/build.log 2>&1 || { tail -20 $(POWER)/build.log; exit 1; }
	cd $(POWER_SOURCE) && $(POWER)/obj/power_dump_tb $(POWER_RUN) +dump=$(POWER)/workload.vcd >$(POWER)/workload.log 2>&1
	grep -qx 'BENCH PASS' $(POWER)/workload.log || { tail -20 $(POWER)/workload.log; echo "$@: the workload did not pass" >&2; exit 1; }

	python3 $(POWER_SCRIPTS)/register_hold.py --dump $(POWER)/workload.vcd --lane $(POWER)/jrx_lane.json \
	    --top $(POWER)/jrx_top.json --lane-folder $(POWER_LANE) --sram-liberty $(POWER_SRAM_LIB) \
	    --lane-target $(POWER_LANE_TARGET) --top-target $(POWER_TOP_TARGET) >$(POWER)/register_hold.txt
	cat $(POWER)/jrx_lane.txt $(POWER)/jrx_top.txt
	sed -n '/^SRAM ACCESSES/,$$p' $(POWER)/register_hold.txt

# POWER OF THE TWO-LANE TOP AT BOTH GRADES
# Sign-off's power check on the locked workload, at each grade's clock, for
# the lane and for jrx_top_l2, each in a folder of its own, and each broken
# down by class. A breakdown must add up to its check's figures. The top's
# breakdown takes the lane's whole sign-off, which the top's check counts.
# It must fail on a copy of the top's folder that lacks one cell's row. It is
# not part of CI.
.PHONY: l2-power do-l2-power

POWER_L2 := $(BUILD)/power_l2
POWER_GRADES := 150 133
POWER_PERIOD_150 := 6.667
POWER_PERIOD_133 := 7.5
POWER_LANE_RUN := $(BUILD)/signoff/jrx_lane/report.json

# power check: configuration, grade, folder
power_check = signoff run $(1) --only power -j 4 -D grade=$(2) -D period=$(POWER_PERIOD_$(2)) --out $(3) \
    >$(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

l2-power: lane-final l2-final
	@$(MAKE) --no-print-directory do-l2-power

do-l2-power:
	$(call need,$(POWER_LANE_RUN))
	rm -rf $(POWER_L2)
	mkdir -p $(POWER_L2)
	$(foreach grade,$(POWER_GRADES),\
	    $(call power_check,signoff/jrx_lane.toml,$(grade),$(POWER_L2)/jrx_lane_$(grade)); \
	    $(call power_check,signoff/jrx_top_l2.toml,$(grade),$(POWER_L2)/jrx_top_l2_$(grade)); \
	    python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_L2)/jrx_lane_$(grade) \
	        --json $(POWER_L2)/jrx_lane_$(grade).json >$(POWER_L2)/jrx_lane_$(grade).txt; \
	    python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_L2)/jrx_top_l2_$(grade) --block jrx_lane=$(POWER_LANE_RUN) \
	        --json $(POWER_L2)/jrx_top_l2_$(grade).json >$(POWER_L2)/jrx_top_l2_$(grade).txt;)

	mkdir -p $(POWER_L2)/broken/power $(POWER_L2)/broken/layout
	ln -s $(POWER_L2)/jrx_top_l2_150/report.json $(POWER_L2)/broken/report.json
	ln -s $(POWER_L2)/jrx_top_l2_150/layout/final.v $(POWER_L2)/broken/layout/final.v
	ln -s $(POWER_L2)/jrx_top_l2_150/power/* $(POWER_L2)/broken/power/
	rm $(POWER_L2)/broken/power/instances.tsv
	awk -F'\t' 'NR > 1 && !dropped && $$2 !~ /_fill_/ { dropped = 1; next } { print }' \
	    $(POWER_L2)/jrx_top_l2_150/power/instances.tsv >$(POWER_L2)/broken/power/instances.tsv
	! python3 $(POWER_SCRIPTS)/power_breakdown.py $(POWER_L2)/broken --block jrx_lane=$(POWER_LANE_RUN) \
	    >/dev/null 2>$(POWER_L2)/broken_row.log
	grep 'instances of the netlist without power' $(POWER_L2)/broken_row.log

	python3 $(POWER_SCRIPTS)/power_grades.py --top jrx_top_l2 --lanes 2 $(foreach grade,$(POWER_GRADES),\
	    --grade $(grade) $(POWER_L2)/jrx_lane_$(grade).json $(POWER_L2)/jrx_top_l2_$(grade).json) \
	    | tee $(POWER_L2)/power_by_class.txt
