# MASK LAYERS
# Release 1.2 changes metal only. Its top GDS is compared with that of 1.1
# layer by layer, and the comparison fails when a base layer differs. Both
# targets run on the GDS files that are there and build neither release.
.PHONY: masks masks-selftest

MASKS := $(BUILD)/masks
MASKS_OLD := $(BUILD)/jrx_top/final/jrx_top.gds
MASKS_NEW := $(BUILD)/jrx_top_eco/final/jrx_top.gds
MASKS_TOP := jrx_top
MASKS_PYTHON = $(or $(PYTHON_EXE),$(error PYTHON_EXE must name a Python with the klayout module))

# mask comparison: old GDS, new GDS, top cell
mask_compare = $(MASKS_PYTHON) $(PROJECT)/scripts/mask_compare.py $(1) $(2) $(3)

masks:
	mkdir -p $(MASKS)
	$(call mask_compare,$(MASKS_OLD),$(MASKS_NEW),$(MASKS_TOP)) 2>&1 | tee $(MASKS)/jrx_top.txt

# SELF-TEST
# Each case keeps its output, messages and exit status, and the check reads
# them against what the generator wrote.
MASK_CASES := $(MASKS)/selftest

# mask case: name, old GDS, new GDS, top cell
mask_case = start=$$(date +%s); \
    $(call mask_compare,$(2),$(3),$(4)) >$(MASK_CASES)/$(1).txt 2>$(MASK_CASES)/$(1).err; \
    echo $$? >$(MASK_CASES)/$(1).rc; \
    echo "$(1): exit $$(cat $(MASK_CASES)/$(1).rc) after $$(( $$(date +%s) - start )) s"

masks-selftest:
	rm -rf $(MASK_CASES)
	mkdir -p $(MASK_CASES)
	$(MASKS_PYTHON) $(PROJECT)/scripts/mask_cases.py write $(MASKS_OLD) $(MASKS_TOP) $(MASK_CASES)
	@$(call mask_case,identity,$(MASKS_OLD),$(MASKS_OLD),$(MASKS_TOP))
	@$(call mask_case,moved,$(MASKS_OLD),$(MASK_CASES)/moved.gds,$(MASKS_TOP))
	@$(call mask_case,added,$(MASKS_OLD),$(MASK_CASES)/added.gds,$(MASKS_TOP))
	@$(call mask_case,missing_file,$(MASKS_OLD),$(MASK_CASES)/none.gds,$(MASKS_TOP))
	@$(call mask_case,missing_top,$(MASK_CASES)/small.gds,$(MASK_CASES)/small.gds,jrx_none)
	@$(call mask_case,unknown_layer,$(MASK_CASES)/small.gds,$(MASK_CASES)/small.gds,$(MASKS_TOP))
	$(MASKS_PYTHON) $(PROJECT)/scripts/mask_cases.py check $(MASK_CASES) | tee $(MASK_CASES)/check.txt
