# PLACEMENT REPAIR
# Setup is repaired once more on the legal placement, because repair_design
# alone leaves slew chains on the high-fanout reset and test nets. The new
# and resized cells are legalized in place. Hold waits for the clock tree.
# The detailed placement stage reads the platform's layer values again.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
