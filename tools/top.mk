# TOP LEVEL SYNTHESIS
# synthesize_top: top, output folder, SDC, lane Liberty, lane LEF, sources
synthesize_top = gatesyn --run-record $(2)/run.json $(PROJECT)/tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) $(6)

# CONSTRAINT CHECK
# The router's note on constant pins of a timing model, which the top's
# constraint check prints as a note, not a fault (flow/top_check_constraints.tcl).
model_tie_note = *STA-3793*

# EQUIVALENCE
# equivalence_top: work folder, netlist, stages folder, lane Liberty, sources
equivalence_top = bash $(PROJECT)/tools/equivalence_top.sh $(1) $(2) $(3) $(4) $(5)
