# RELEASE 1.2: METAL-ONLY CHANGE OF THE TOP
# The 1.1 sources stay as they are, so that make rebuilds the 1.1 database.
# The change is a patch that is applied to a copy of the RTL and the
# testbench, and a stage on the routed 1.1 top that builds it in the spare
# cells.
.PHONY: eco-sources

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/sysref_seen.patch $(wildcard eco/sysref_seen_tb.patch)

# The copy is written again on every call, and stages after it hash its
# content, so an unchanged patch reruns nothing.
eco-sources:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch <$(patch) \
	    || { echo "eco-sources: $(patch) does not apply"; exit 1; };)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
