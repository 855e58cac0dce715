# SIMULATION OF THE PROJECT'S OWN CHECKS
# Four-state runs, from an unknown start. The simulator exits non-zero on
# $error and $fatal.
# simulate: file list, top module, log, plusargs
simulate = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(JOBS) $(4) >$(3) 2>&1 \
    || { tail -20 $(3); exit 1; }
# The same run for a self-test, whose failure the caller expects and reads.
simulate_case = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(JOBS) $(4) >$(3) 2>&1

# CELL MODELS
# Zero-delay models of the kit's cells from their Liberty. Registers update
# by non-blocking assignment, so a clock that reaches a flop through more
# buffers than its neighbour's never lets it take the neighbour's new value.
# The clock gate gets no model here.
# cell_models: Liberty, output
cell_models = gatesyn models --lib $(1) -o $(2) >$(2).log 2>&1 || { cat $(2).log; exit 1; }
