# OUTLINE
# The die follows from the partition's LEF. Two partitions stand in a row
# along the south edge with the full link's edge margins, one channel, the
# band of SerDes port buffers under them and the top's strip above, whose
# height the make include sets (OUTLINE_STRIP).
set edge_margin 30.0
set channel 40.0        ;# at most, between the partitions
set south_band 20.0
set strip_channel 20.0  ;# between the partitions and the strip
set strip $::env(OUTLINE_STRIP)
set die_limit 2330000.0 ;# um2
set core_inset_sites 10
set core_inset_rows 1

read_lef $::env(OUTLINE_TECH_LEF)
read_lef $::env(OUTLINE_CELL_LEF)
read_lef $::env(OUTLINE_LANE_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane [$db findMaster jrx_lane]
if {$lane eq "NULL"} {
    error "outline: no jrx_lane in $::env(OUTLINE_LANE_LEF)"
}
set site [[$db findLib sg13g2_stdcell] findSite CoreSite]
if {$site eq "NULL"} {
    error "outline: no CoreSite in the cell library"
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]

# Partition origins sit on whole sites, so that their pins meet the Metal4
# tracks of the top. The channel is rounded down, since it is a maximum, and
# the edge margin up.
set channel [expr {floor($channel / $site_width) * $site_width}]
set edge_margin [expr {ceil($edge_margin / $site_width) * $site_width}]
set die_width [expr {2 * $edge_margin + 2 * $lane_width + $channel}]
set die_height [expr {ceil(($south_band + $lane_height + $strip_channel + $strip) / $row_height) * $row_height}]
if {$die_width * $die_height > $die_limit} {
    error [format "outline: die %.2f x %.2f um is %.0f um2, over %.0f" $die_width $die_height \
        [expr {$die_width * $die_height}] $die_limit]
}

set core_llx [expr {$core_inset_sites * $site_width}]
set core_lly [expr {$core_inset_rows * $row_height}]
set core_urx [expr {$die_width - $core_llx}]
set core_ury [expr {$die_height - $core_lly}]

set origins {}
for {set index 0} {$index < 2} {incr index} {
    lappend origins [format %.2f [expr {$edge_margin + $index * ($lane_width + $channel)}]] [format %.2f $south_band]
}

set channel_out [open $::env(OUTLINE_MK) w]
puts $channel_out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $channel_out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
puts $channel_out "export LANE_ORIGINS = $origins"
puts $channel_out [format "export STRIP_BOTTOM = %.2f" [expr {$south_band + $lane_height + $strip_channel}]]
close $channel_out
puts [format "outline: partition %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), channel %.2f um" \
    $lane_width $lane_height $die_width $die_height [expr {$die_width * $die_height}] $channel]
