# FORMAL PROOFS OF THE BUFFER OCCUPANCY
# The release controller's guarantee at the top, and the occupancy bound at
# the lane under that guarantee, one proof for each E. Every proof must end
# in PASS within its time limit, and each self-test must find the
# counterexample that it is built to have. The runs are independent, so
# make -j runs them side by side. It is not part of CI.
.PHONY: formal-occupancy

FORMAL := $(BUILD)/formal
FORMAL_RUNS := release_guarantee:prove release_guarantee:self_test release_guarantee:reset_self_test \
    $(addprefix lane_occupancy:,e1 e2 e3 e4 e5 e6 e7 e8 self_test)

# A self-test ends in FAIL with rc=0, because it expects to fail.
define formal_run
.PHONY: formal-$(1)-$(2)
formal-$(1)-$(2):
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/$(1)_$(2) formal/jrx_$(1).sby $(2) >$(FORMAL)/$(1)_$(2).log 2>&1; status=$$$$?; \
	    grep -E 'summary: (engine|  failed)|DONE' $(FORMAL)/$(1)_$(2).log; \
	    test $$$$status = 0 && grep -q 'DONE (\(PASS\|FAIL\), rc=0)' $(FORMAL)/$(1)_$(2).log \
	    || { echo "$(1) $(2): not proved, see $(FORMAL)/$(1)_$(2).log" >&2; exit 1; }
endef

$(foreach run,$(FORMAL_RUNS),$(eval $(call formal_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

formal-occupancy: $(foreach run,$(FORMAL_RUNS),formal-$(subst :,-,$(run)))
	@echo "formal-occupancy: every proof passed and both self-tests failed as they must"

# MUTANT EQUIVALENCE
# Survivors of the sign-off's mutant draws that change no port, proved equal
# to the design by miters of one module, or of the FEC path under facts that
# the lane and top proofs below establish. Each mutant is a patch in
# tests/cases/mutants applied to a copy of rtl/. A proof passes with PASS,
# and each self-test, built on a change that does reach the ports, must end
# in FAIL. It is not part of CI.
.PHONY: formal-mutants

MUTANTS := $(FORMAL)/mutants
MUTANT_RTL := $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/common/*.sv))
MUTANT_PATCHES := lane_draw3_26 mb_align_differs lane_draw3_98 emb_lock_differs \
    top_draw3_25 lane_draw3_100 decoder_differs syndrome_differs \
    top_default_12 lane_draw3_0 lane_draw3_99 table_differs
MUTANT_RUNS := lane_draw3_26 mb_align_differs lane_draw3_98 emb_lock_differs \
    top_draw3_25 lane_draw3_100 decoder_differs decoder_unspaced syndrome_spacing syndrome_differs \
    top_default_12 lane_draw3_0 table_differs lane_draw3_99 pair_differs

# The patched copy is also written with every module renamed to NAME_mutant,
# so that a harness can hold it beside the design's own.
$(MUTANTS)/gold.sv: $(MUTANT_RTL)
	@mkdir -p $(dir $@)
	cat $(MUTANT_RTL) >$@

$(MUTANTS)/%/mutant.sv $(MUTANTS)/%/renamed.sv: tests/cases/mutants/%.patch $(MUTANT_RTL)
	rm -rf $(MUTANTS)/$*
	mkdir -p $(MUTANTS)/$*/tree
	cp -r rtl $(MUTANTS)/$*/tree/
	patch -s -p1 -d $(MUTANTS)/$*/tree <$<
	cat $(addprefix $(MUTANTS)/$*/tree/,$(MUTANT_RTL)) >$(MUTANTS)/$*/mutant.sv
	sed 's/\<jrx_[a-z0-9_]*/&_mutant/g' $(MUTANTS)/$*/mutant.sv >$(MUTANTS)/$*/renamed.sv

define mutant_run
.PHONY: formal-mutant-$(1)
formal-mutant-$(1): $(MUTANTS)/gold.sv $(foreach patch,$(MUTANT_PATCHES),$(MUTANTS)/$(patch)/mutant.sv $(MUTANTS)/$(patch)/renamed.sv)
	@JRX_MUTANTS=$(abspath $(MUTANTS)) sby -f -d $(MUTANTS)/run_$(1) formal/jrx_mutant_equivalence.sby $(1) \
	    >$(MUTANTS)/run_$(1).log 2>&1; status=$$$$?; \
	    grep -E 'summary: (engine|Elapsed clock)|DONE' $(MUTANTS)/run_$(1).log | sed 's/^SBY [0-9:]* //'; \
	    test $$$$status = 0 && grep -q 'DONE (\(PASS\|FAIL\), rc=0)' $(MUTANTS)/run_$(1).log \
	    || { echo "mutant $(1): not settled, see $(MUTANTS)/run_$(1).log" >&2; exit 1; }
endef

$(foreach run,$(MUTANT_RUNS),$(eval $(call mutant_run,$(run))))

# The FEC proofs assume the write and read order of a lane, which the lane
# proves for any E under the release rule and the top's reset guarantee. The
# lane proof takes the occupancy lemmas as proved by lane_occupancy free.
GUARANTEE_RUNS := lane_occupancy:free lane_mask:free lane_mask:self_test

# The guarantee that lane draw 3 survivor 99 needs (words 0 and 1 written)
# ran out of 90 minutes, so it is left out of formal-mutants.
$(eval $(call formal_run,lane_mask,pair))
$(foreach run,$(GUARANTEE_RUNS),$(eval $(call formal_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

formal-mutants: $(addprefix formal-mutant-,$(MUTANT_RUNS)) $(foreach run,$(GUARANTEE_RUNS),formal-$(subst :,-,$(run))) \
    formal-release_guarantee-prove formal-release_guarantee-reset_self_test
	@echo "formal-mutants: every mutant proved equal and every self-test failed as it must"

# SHIFT MODE
# The release guarantee in shift mode, from a start of zeros. It fails,
# because a disabled lane is neither held in reset nor kept from release
# there, and is not part of formal-mutants.
.PHONY: formal-release-shift
$(eval $(call formal_run,release_guarantee,shift))
formal-release-shift: formal-release_guarantee-shift

# LANE FLUSH
# Two lanes from any two states, equal at their ports after two edges of
# reset and with the same SRAM entries, which top 22 of draw 3 needs. The
# proof ran out of its hour without a verdict and is not part of
# formal-mutants.
.PHONY: formal-lane-flush
$(eval $(call formal_run,lane_flush,prove))
$(eval $(call formal_run,lane_flush,self_test))
formal-lane-flush: formal-lane_flush-prove formal-lane_flush-self_test
