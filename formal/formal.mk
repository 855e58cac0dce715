# FORMAL PROOFS OF THE BUFFER OCCUPANCY
# The release controller's guarantee at the top, and the occupancy bound at
# the lane under that guarantee, one proof for each E. Every proof must end
# in PASS within its time limit, and each self-test must find the
# counterexample that it is built to have. The runs are independent, so
# make -j runs them side by side. It is not part of CI.
.PHONY: formal-occupancy

FORMAL := $(BUILD)/formal
FORMAL_RUNS := release_guarantee:prove release_guarantee:self_test \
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
