# SERDES PORT BUFFERS FIXED
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^lane\d_sd_.*_buffer$} [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    incr fixed
}
puts "serdes ports: $fixed port buffers fixed"

# STRAP KEEP-OUTS
# Each TopMetal1 strap over the strip drops a via stack to every rail, which
# leaves its gcells a quarter of their vertical tracks. Cells placed under
# the straps overflowed those gcells by a track or two, so placement
# blockages keep cells off them. Soft ones, which only the global placer
# heeds, left the repair buffers there and 20 edges over.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set strap_margin 1.2
set lane_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMax
}]]
set core [$block getCoreArea]
set kept_out 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire yMax] <= $lane_top} continue
            set y0 [expr {max([$wire yMin], $lane_top, [$core yMin]) / $dbu}]
            set y1 [expr {min([$wire yMax], [$core yMax]) / $dbu}]
            set x0 [expr {max([$wire xMin] / $dbu - $strap_margin, [$core xMin] / $dbu)}]
            set x1 [expr {min([$wire xMax] / $dbu + $strap_margin, [$core xMax] / $dbu)}]
            create_blockage -region [list $x0 $y0 $x1 $y1]
            incr kept_out
        }
    }
}
puts "strap keep-outs: $kept_out placement blockages under the TopMetal1 straps of the strip"

source [file join [file dirname [info script]] lane_outputs.tcl]

source [file join [file dirname [info script]] .. check_supply.tcl]
