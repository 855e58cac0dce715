# PLACEMENT REPORT
# Cells, utilization of the strip, slow-corner slack with ideal clocks, the
# worst paths by kind, the density of each placement region and the
# congestion of a global route of the top's nets, with the load on the
# crossbar's centre line.
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::dbu}}
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}
}

# CELLS
# The strip runs from the first row above the partitions to the top of the
# core, across the whole width.
set lanes {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend lanes [microns [$inst getBBox]]
        continue
    }
    if {[string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} continue
    set box [microns [$inst getBBox]]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    lappend cells [list $box $area]
}
lassign [microns $core] core_llx core_lly core_urx core_ury
set lane_top [tcl::mathfunc::max {*}[lmap box $lanes {lindex $box 3}]]
set strip_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {
    set y [expr {[[$row getBBox] yMin] / $dbu}]
    if {$y < $lane_top} continue
    set y
}]]
set strip [list $core_llx $strip_bottom $core_urx $core_ury]
set strip_cells 0.0
foreach entry $cells {
    lassign $entry box area
    if {[lindex $box 1] >= $strip_bottom} {
        set strip_cells [expr {$strip_cells + $area}]
    }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set lane_area 0.0
foreach box $lanes {
    set lane_area [expr {$lane_area + [overlap $box [microns $core]]}]
}
puts [format "cells %d, standard-cell area %.0f um2" [llength $cells] $cell_area]
puts [format "strip %.0f x %.0f um from y = %.1f: %.0f um2 of cells, utilization %.1f%%" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $strip_bottom}] $strip_bottom $strip_cells \
    [expr {100.0 * $strip_cells / (($core_urx - $core_llx) * ($core_ury - $strip_bottom))}]]
puts [format "core less partitions: utilization %.1f%%" [expr {100.0 * $cell_area / ($core_area - $lane_area)}]]

# TIMING
puts [format "slow corner after placement, ideal clocks: WNS %.3f ns, TNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 1 -format end
puts "worst paths into the bus stations, the converter output registers and the partitions"
foreach {kind pins} [list \
        "lane bus" [get_pins -quiet {u_station*.out_data*/D}] \
        "crossbar" [get_pins -quiet {u_xbar.g_converter*.data*/D}] \
        "into partitions" [get_pins -quiet {u_lane*/rel_* u_lane*/cfg_* u_lane*/rst_n}]] {
    if {![llength $pins]} {
        error "placement report: no pins for the $kind"
    }
    puts "-- $kind"
    report_checks -path_delay max -to $pins -format end -endpoint_path_count 1 -group_path_count 3
}
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3

# REGIONS
# Cell area inside each region's box against its area, and the fullest
# 25 um bin of the box.
set bin 25.0
puts [format "%-20s %8s %10s %8s %8s" region "um2" "cells um2" density "max bin"]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set box [microns $box]
        lassign $box x0 y0 x1 y1
        set used 0.0
        set bins {}
        foreach entry $cells {
            lassign $entry cell area
            set inside [overlap $cell $box]
            if {$inside == 0.0} continue
            set used [expr {$used + $inside}]
            lassign $cell llx lly urx ury
            set key "[expr {int(floor(($llx + $urx) / 2.0 - $x0) / $bin)}] [expr {int(floor(($lly + $ury) / 2.0 - $y0) / $bin)}]"
            set before [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0.0}]
            dict set bins $key [expr {$before + $area}]
        }
        set peak [tcl::mathfunc::max 0.0 {*}[lmap area [dict values $bins] {expr {$area / $bin / $bin}}]]
        set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        puts [format "%-20s %8.0f %10.0f %7.1f%% %7.1f%%" [$region getName] $region_area $used \
            [expr {100.0 * $used / $region_area}] [expr {100.0 * $peak}]]
    }
}

# CONGESTION
# A global route of the top's nets, then the routes that cross the vertical
# centre line of the strip on each horizontal layer against its tracks there.
source $::env(REPORT_FASTROUTE)
global_route -allow_congestion -congestion_report_file $::env(REPORT_CONGESTION) -verbose
lassign [microns $die] - - die_urx -
set centre [expr {$die_urx / 2.0}]
puts [format "centre line x = %.1f um, strip y = %.1f to %.1f um" $centre $strip_bottom $core_ury]
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        lassign [microns [$guide getBox]] x0 y0 x1 y1
        if {$x0 >= $centre || $x1 <= $centre || $y1 <= $strip_bottom || $y0 >= $core_ury} continue
        dict lappend crossing [[$guide getLayer] getName] [$net getName]
    }
}
puts [format "%-10s %7s %7s %6s %9s" layer nets tracks usage overflow]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set tracks [llength [lmap y [$grid getGridY] {
        if {$y / $dbu < $strip_bottom || $y / $dbu > $core_ury} continue
        set y
    }]]
    set nets [expr {[dict exists $crossing [$layer getName]] ? [llength [lsort -unique [dict get $crossing [$layer getName]]]] : 0}]
    puts [format "%-10s %7d %7d %5.1f%% %9d" [$layer getName] $nets $tracks [expr {$tracks ? 100.0 * $nets / $tracks : 0.0}] \
        [expr {max(0, $nets - $tracks)}]]
}
