# PLACEMENT REPORT
# Cell area, utilization and slow-corner slack of a placed partition, and the
# density of each region of the SRAM column floorplan: the pin strip, the
# two logic bands, the south region and the side columns, with the fullest
# 25 um bin of each. It stops if a region is over 70% on average.
foreach lib $::env(REPORT_SLOW) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# CELLS
set cell_area 0.0
set macro_area 0.0
set cells {}
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $area
    lappend boxes [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, standard-cell area %.0f um2, utilization %.1f%% of the core less the SRAMs" \
    [expr {[llength $cells] / 3}] $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "slow corner on wires estimated from the placement: WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 1 -format end

# REGIONS
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}
set srams [lsort -real -decreasing -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}
}]]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}] left bottom right top
lassign [lindex $srams 0] column_left - column_right north_edge
set regions [list \
    "pin strip" [list $left [lindex $srams 0 3] $right $top] \
    "band A" [list $column_left [lindex $srams 1 3] $column_right [lindex $srams 0 1]] \
    "band B" [list $column_left [lindex $srams 3 3] $column_right [lindex $srams 2 1]] \
    "south region" [list $left $bottom $right [lindex $srams 3 1]] \
    "west column" [list $left [lindex $srams 3 1] $column_left [lindex $srams 0 3]] \
    "east column" [list $column_right [lindex $srams 3 1] $right [lindex $srams 0 3]]]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}
proc free_area {box} {
    lassign $box x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach blockage $::blocked {
        set free [expr {$free - [overlap $box $blockage]}]
    }
    return $free
}

# Cell area is shared out over the 25 um bins by overlap, and a bin counts
# only where at least half of it is free of blockages.
set bin 25.0
puts [format "%-13s %10s %10s %8s %8s" region "free um2" "cells um2" density "max bin"]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set used 0.0
    set bins {}
    foreach {x y area} $cells {
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set used [expr {$used + $area}]
    }
    foreach {llx lly urx ury} $boxes {
        set cell [list $llx $lly $urx $ury]
        if {[overlap $cell $box] == 0.0} continue
        for {set i [expr {int(floor(($llx - $x0) / $bin))}]} {$x0 + $i * $bin < $urx} {incr i} {
            for {set j [expr {int(floor(($lly - $y0) / $bin))}]} {$y0 + $j * $bin < $ury} {incr j} {
                set bin_box [list [expr {$x0 + $i * $bin}] [expr {$y0 + $j * $bin}] \
                    [expr {min($x1, $x0 + ($i + 1) * $bin)}] [expr {min($y1, $y0 + ($j + 1) * $bin)}]]
                dict set bins "$i $j" [expr {([dict exists $bins "$i $j"] ? [dict get $bins "$i $j"] : 0.0) + [overlap $cell $bin_box]}]
            }
        }
    }
    set peak 0.0
    dict for {key area} $bins {
        lassign $key i j
        set bin_box [list [expr {$x0 + $i * $bin}] [expr {$y0 + $j * $bin}] \
            [expr {min($x1, $x0 + ($i + 1) * $bin)}] [expr {min($y1, $y0 + ($j + 1) * $bin)}]]
        if {[lindex $bin_box 0] < $x0 || [lindex $bin_box 1] < $y0 || [lindex $bin_box 0] >= $x1 || [lindex $bin_box 1] >= $y1} continue
        set free [free_area $bin_box]
        if {$free < 0.5 * $bin * $bin} continue
        set peak [expr {max($peak, $area / $free)}]
    }
    set density [expr {$used / [free_area $box]}]
    puts [format "%-13s %10.0f %10.0f %7.1f%% %7.1f%%" $name [free_area $box] $used [expr {100 * $density}] [expr {100 * $peak}]]
    if {$density > 0.70} {
        lappend over $name
    }
}
if {[info exists over]} {
    error "placement report: density over 70% in [join $over {, }]"
}
