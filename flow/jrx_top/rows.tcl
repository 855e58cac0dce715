# ROWS
# Rows stop short of each partition by its halo. The pieces left in the
# channels between the partitions and in the margins beside them are
# removed too: cells spread there by the placer pulled their wires through
# the channels, whose few tracks then overflowed. Top cells keep the strip
# and the band of SerDes port buffers under the partitions, which ends
# where the partitions do.
set halo $::env(PARTITION_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($halo * $dbu)}]
set boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
# The strip's TopMetal1 straps must keep their spacing to the partitions'
# TopMetal1 obstruction, so they stop about 9.6 um above a partition. Rails
# below that point would reach the grid only through the channel straps,
# and the lowest ground rail dropped 36 mV, so rows start above it.
set clearance [expr {round($::env(RAIL_CLEARANCE) * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach partition $boxes {
        set beside [expr {[$box yMin] >= [$partition yMin] - $margin && [$box yMax] <= [$partition yMax] + $margin}]
        set unfed [expr {[$box yMin] >= [$partition yMax] && [$box yMin] < [$partition yMax] + $clearance}]
        set beside [expr {$beside || $unfed}]
        set outside [expr {[$box yMax] <= [$partition yMax] + $margin && ([$box xMax] <= $west || [$box xMin] >= $east)}]
        if {$beside || $outside} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows: $removed row pieces beside the partitions removed"
