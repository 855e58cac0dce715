# POWER RELEASE AGAINST 2.1
# The correction table, the read path and the bus stations with the
# crossbar of the working RTL, proved equal to those of release 2.1 at their
# outputs. Each proof must end in PASS within its time limit, and each
# self-test, run on a copy of the working RTL that sed breaks, must end in
# FAIL. It is not part of CI.
PROJECT ?= $(CURDIR)
BUILD ?= $(PROJECT)/build

.PHONY: formal-power

FORMAL_POWER_BASE := b6c84fd
FORMAL_POWER := $(abspath $(BUILD))/formal/power
FORMAL_POWER_SOURCES := rtl/lane/jrx_correction_table.sv rtl/lane/jrx_read_control.sv \
    rtl/lane/jrx_descrambler.sv rtl/common/jrx_sram_2p_256x32.sv rtl/top/jrx_xbar.sv \
    rtl/top/jrx_bus_station.sv
FORMAL_POWER_PROOFS := table read_path crossbar crossbar_pairs
FORMAL_POWER_SELF_TESTS := table_differs read_path_differs crossbar_differs crossbar_pairs_differs

# SOURCES
# Every jrx_ name of release 2.1 gets _gold, so that both releases load into
# one design. The 2.1 crossbar takes the later mend of its output word count
# (the E of the running output), so that the proof compares the clock gates
# alone. The broken copies are made anew on every run, and each must
# differ from its source, because a sed that no longer matches would leave
# the working RTL in place.
.PHONY: formal-power-sources
formal-power-sources:
	rm -rf $(FORMAL_POWER)/gold $(FORMAL_POWER)/differs
	mkdir -p $(FORMAL_POWER)/gold $(FORMAL_POWER)/differs
	for source in $(FORMAL_POWER_SOURCES); do \
	    git -C $(PROJECT) show $(FORMAL_POWER_BASE):$$source >$(FORMAL_POWER)/gold/$$(basename $$source) || exit 1; \
	done
	sed -i 's/\<jrx_[a-z0-9_]*/&_gold/g' $(addprefix $(FORMAL_POWER)/gold/,$(notdir $(FORMAL_POWER_SOURCES)))
	patch -s -p1 -d $(FORMAL_POWER) <$(PROJECT)/formal/gold_xbar_output_emb_len.patch

	sed 's/mask_load = in_word | in_previous_word | mask_live;/mask_load = in_word | in_previous_word;/' \
	    $(PROJECT)/rtl/lane/jrx_correction_table.sv >$(FORMAL_POWER)/differs/jrx_correction_table.sv
	! cmp -s $(PROJECT)/rtl/lane/jrx_correction_table.sv $(FORMAL_POWER)/differs/jrx_correction_table.sv

	sed 's/ | previous_hit;/;/' $(PROJECT)/rtl/lane/jrx_read_control.sv >$(FORMAL_POWER)/differs/jrx_read_control.sv
	! cmp -s $(PROJECT)/rtl/lane/jrx_read_control.sv $(FORMAL_POWER)/differs/jrx_read_control.sv

	sed 's/dac_load = slots_live | dac_live;/dac_load = slots_live;/' \
	    $(PROJECT)/rtl/top/jrx_xbar.sv >$(FORMAL_POWER)/differs/jrx_xbar.sv
	! cmp -s $(PROJECT)/rtl/top/jrx_xbar.sv $(FORMAL_POWER)/differs/jrx_xbar.sv

	sed 's/\.enable  (copy | in_reset)/.enable  (in_reset)/' \
	    $(PROJECT)/rtl/top/jrx_xbar.sv >$(FORMAL_POWER)/differs/jrx_xbar_copy_gate.sv
	! cmp -s $(PROJECT)/rtl/top/jrx_xbar.sv $(FORMAL_POWER)/differs/jrx_xbar_copy_gate.sv

# RUNS
# A proof passes with PASS and a self-test with FAIL. A time-out or an error
# fails either.
define power_run
.PHONY: formal-power-$(1)
formal-power-$(1): formal-power-sources
	@cd $(PROJECT) && JRX_POWER=$(FORMAL_POWER) sby -f -d $(FORMAL_POWER)/$(1) formal/jrx_power_equivalence.sby $(1) \
	    >$(FORMAL_POWER)/$(1).log 2>&1; status=$$$$?; \
	    grep -E 'summary: (engine|Elapsed clock|  failed)|DONE' $(FORMAL_POWER)/$(1).log | sed 's/^SBY *[0-9:]* //'; \
	    test $$$$status = 0 && grep -q 'DONE ($(2), rc=0)' $(FORMAL_POWER)/$(1).log \
	    || { echo "formal-power $(1): did not end in $(2), see $(FORMAL_POWER)/$(1).log" >&2; exit 1; }
endef

$(foreach run,$(FORMAL_POWER_PROOFS),$(eval $(call power_run,$(run),PASS)))
$(foreach run,$(FORMAL_POWER_SELF_TESTS),$(eval $(call power_run,$(run),FAIL)))

formal-power: $(addprefix formal-power-,$(FORMAL_POWER_PROOFS) $(FORMAL_POWER_SELF_TESTS))
	@echo "formal-power: $(words $(FORMAL_POWER_PROOFS)) proofs passed and" \
	    "$(words $(FORMAL_POWER_SELF_TESTS)) self-tests failed as they must"

# MUTANTS OF THE POWER UNITS
# Survivors of the sign-off's mutant draws in the units that 2.2 changed.
# Each is a patch in tests/cases/mutants, applied to a copy of rtl/, and its
# unit takes the place of the working one in the harness above. A proof
# passes with PASS.
.PHONY: formal-power-mutants formal-power-mutants-differ formal-power-mutant-sources

FORMAL_POWER_MUTANTS := lane_default_99 top_default_16 top_default_95
FORMAL_POWER_MUTANTS_DIFFER := lane_default_107 lane_draw2_0

formal-power-mutant-sources:
	rm -rf $(FORMAL_POWER)/mutants
	for mutant in $(FORMAL_POWER_MUTANTS) $(FORMAL_POWER_MUTANTS_DIFFER); do \
	    mkdir -p $(FORMAL_POWER)/mutants/$$mutant && cp -r $(PROJECT)/rtl $(FORMAL_POWER)/mutants/$$mutant/ && \
	    patch -s -p1 -d $(FORMAL_POWER)/mutants/$$mutant <$(PROJECT)/tests/cases/mutants/$$mutant.patch || exit 1; \
	done

$(foreach run,$(FORMAL_POWER_MUTANTS),$(eval $(call power_run,$(run),PASS)))
$(foreach run,$(FORMAL_POWER_MUTANTS_DIFFER),$(eval $(call power_run,$(run),FAIL)))
$(addprefix formal-power-,$(FORMAL_POWER_MUTANTS) $(FORMAL_POWER_MUTANTS_DIFFER)): formal-power-mutant-sources

formal-power-mutants: $(addprefix formal-power-,$(FORMAL_POWER_MUTANTS))
	@echo "formal-power-mutants: $(words $(FORMAL_POWER_MUTANTS)) mutants proved equal to 2.1"

# The two below change the read path's output data, which the testbench
# does not see. Each run must end in FAIL and leaves its counterexample in
# engine_0/trace.vcd of its folder.
#
# lane_default_107 fails when the priming entry is written on the edge
# before the release edge, or when rel_run is seen on the first edge after
# reset. The entry is not read again, and the first released word is
# descrambled against the read that met the write, or against the power-up
# contents of the read data. The second case cannot occur in functional
# mode, because the top releases no lane within two cycles of its reset
# ending (jrx_release_reset_proof).
#
# lane_draw2_0 fails when the release stops with word 11 of the slot before
# start_slot_next as its last read, and starts again before that slot's
# word 15 is written or start_slot_next moves. Word 15 is then never read,
# and the first released word is descrambled against word 11.
formal-power-mutants-differ: $(addprefix formal-power-,$(FORMAL_POWER_MUTANTS_DIFFER))
	@echo "formal-power-mutants-differ: $(words $(FORMAL_POWER_MUTANTS_DIFFER)) mutants differ from 2.1 as recorded"
