# CHANNELS BETWEEN PARTITIONS
# The partitions stand in one row, so each channel is the gap between the
# east edge of one partition and the west edge of the next.
foreach lef $::env(CHANNEL_LEFS) {
    read_lef $lef
}
read_def $::env(CHANNEL_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CHANNEL_MASTER)} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]
}]
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $::env(CHANNEL_COUNT)} {
    error "channels: [llength $partitions] instances of $::env(CHANNEL_MASTER), not $::env(CHANNEL_COUNT)"
}

set widest $::env(CHANNEL_WIDEST)
set faults 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign $west - west_edge west_bottom west_top west_name
    lassign $east east_edge - east_bottom east_top east_name
    set width [expr {($east_edge - $west_edge) / $dbu}]
    set line [format "channel %s to %s: %.2f um" $west_name $east_name $width]
    if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
        puts "FAIL $line, but the two do not stand in one row"
        incr faults
    } elseif {$width < 0 || $width > $widest} {
        puts "FAIL $line, allowed 0 to $widest um"
        incr faults
    } else {
        puts $line
    }
}
if {$faults} {
    error "channels: $faults of [expr {[llength $partitions] - 1}] channels fail"
}
puts "channels: [expr {[llength $partitions] - 1}] channels of at most $widest um"
