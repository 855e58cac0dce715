# FINAL TIMING
# The flow's timing setup on the routed database, in one mode (TIMING_MODE)
# at one corner (TIMING_CORNER): that corner's libraries, the final SPEF and
# the project's SDC, read as sign-off reads them. Writes the setup and hold
# slack of every endpoint to TIMING_ENDPOINTS.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)

# The SPEF is read before the constraints, since the mean that the budgets
# count from is measured while they are read, and again after them.
read_spef $::env(TIMING_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

source $::env(PROJECT)/flow/endpoint_slack.tcl
write_endpoint_slack $::env(TIMING_ENDPOINTS)
puts [format "final timing %s %s: setup WNS %.3f ns, hold WNS %.3f ns, %d endpoints" $mode $corner \
    [worst_slack -max] [worst_slack -min] [llength [concat [all_registers -data_pins] [all_outputs]]]]
