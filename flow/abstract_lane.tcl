# LANE ABSTRACT
# One corner per session. With several corners loaded, the timing model of
# the fast corner takes the slow clock-to-output and hides hold misses at the
# top, so the Makefile runs this script once for each corner.
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The model must not carry a driving cell on the clock port, which it would
# add to every arc, so the partition's SDC is read without its
# set_driving_cell lines.
set sdc_text [read [open $::env(ABSTRACT_SDC)]]
set kept [lmap line [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    set line
}]
set sdc_copy $out/jrx_lane_$corner.sdc
set channel [open $sdc_copy w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc_copy

source $::env(ABSTRACT_RC)
estimate_parasitics -placement

# The clocks are ideal until the partition has its tree, so the model has
# no insertion delay yet.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jrx_lane_$corner -cell_name jrx_lane $out/jrx_lane_$corner.lib

# PHYSICAL VIEW
# Layers that the partition uses are closed over its whole area, so the top
# routes nothing across it. The supply pins are the TopMetal1 straps.
if {[info exists ::env(ABSTRACT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
