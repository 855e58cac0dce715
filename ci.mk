# CONTINUOUS INTEGRATION
# The checks of every landing: the model's self-test, the function checks of
# the lane and both top levels, the register port's own bench and its
# self-test, the lane through global placement with its
# equivalence proof and floorplan check, and the early sign-off of the lane
# and both top levels.
CI := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-reg-port ci-flow ci-early

ci: ci-model ci-function ci-reg-port ci-flow ci-early

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/jrx_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/jrx_top.function
	signoff run signoff/jrx_lane.toml --only lock,design,bench,coverage,mutants --out $(CI)/jrx_lane.function
	signoff run signoff/jrx_top_l2.toml --only lock,design,bench,coverage,mutants --out $(CI)/jrx_top_l2.function

ci-reg-port: reg-port-bench reg-port-bench-selftest

ci-flow: lane-place lane-eq

ci-early: lane-place top-synth l2-synth
	signoff run signoff/jrx_lane.toml --early $(LANE)/jrx_lane_placed.def
	signoff run signoff/jrx_top.toml --early $(TOP_NETLIST) -D lane_views=$(LANE_ABSTRACT)
	signoff run signoff/jrx_top_l2.toml --early $(L2_NETLIST) -D lane_views=$(LANE_ABSTRACT)
