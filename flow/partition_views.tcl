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

# MEAN CLOCK ARRIVAL
# The model gives the tree's earliest and latest arrival alone. The gated
# registers come about 0.3 ns after the rest, so the midpoint of the two
# lies some 0.15 ns after the mean arrival that the budgets count from. The
# mean's distance from that midpoint goes beside the model, and the top
# balances the partitions' clocks on the midpoint corrected by it.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "partition views: no rising arrival of core_clk at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
set midpoint [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
set mean [mean_clock_arrival core_clk]
set offset_file [open $::env(VIEW_DIR)/${name}_$corner.mean w]
puts $offset_file [format "%.4f" [expr {$mean - $midpoint}]]
close $offset_file
puts [format "partition views: %s mean clock arrival %.4f ns, %+.4f ns from the midpoint of %d clock pins" \
    $corner $mean [expr {$mean - $midpoint}] [llength $arrivals]]
