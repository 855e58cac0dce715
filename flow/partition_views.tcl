# PARTITION VIEWS
# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The port drivers are dropped from the constraints, since the model would
# otherwise count the slow library's buffer into every arc at every corner.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set constraints $::env(VIEW_DIR)/${name}_$corner.sdc
set target [open $constraints w]
foreach line $lines {
    if {[string match set_driving_cell* [string trim $line]]} continue
    puts $target $line
}
close $target
set ::clock_tree_built 1
read_sdc $constraints
file delete $constraints

source $::env(VIEW_RC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
