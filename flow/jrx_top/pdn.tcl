# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 straps run east to west over the whole die, partitions included,
# and are the block's supply pins. The cells of the strip and of the band of
# SerDes port buffers under the partitions have Metal1 rails and TopMetal1
# straps, which the grid leaves out over the partitions, whose own TopMetal1
# straps are their supply pins. The strap pitch of 150 um keeps the via
# stacks off most of the crossbar's Metal3 and Metal5 tracks.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -pitch 150.0 -offset 20.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 10.0

# The channels between the partitions hold no rows, so a VDD and VSS pair
# of TopMetal1 straps is set in the middle of each channel. They carry the
# band's rails up to the strip and join the TopMetal2 straps over the
# partitions to those over the strip, which would otherwise hang together
# only through the partitions.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lanes [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [$inst getName] [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}]
}]]
set channel_width 5.0
set channel_spacing 5.0
set first_channel [expr {([lindex $lanes 0 2] + [lindex $lanes 1 1]) / 2.0}]
set lane_pitch [expr {[lindex $lanes 1 1] - [lindex $lanes 0 1]}]
set core_llx [expr {[[$block getCoreArea] xMin] / $dbu}]
add_pdn_stripe -grid top -layer TopMetal1 -width $channel_width -spacing $channel_spacing \
    -pitch $lane_pitch -number_of_straps [expr {2 * ([llength $lanes] - 1)}] \
    -offset [expr {$first_channel - $core_llx - $channel_width - $channel_spacing / 2.0}]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# Each partition's TopMetal1 supply pins meet the TopMetal2 straps above
# them by TopVia2 arrays; the partition needs nothing more from the top.
define_pdn_grid -name partitions -macro -cells jrx_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
