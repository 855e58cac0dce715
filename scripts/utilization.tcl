# PARTITION UTILIZATION
# Standard-cell area, buffers and clock tree included, over the core less the
# SRAMs. Fill, decap and tap cells do not count. The spare cells count, and
# the figure without them is given beside it.
foreach lef $::env(AREA_LEFS) {
    read_lef $lef
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set cells 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)|tap} [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
if {$cells == 0 || $macros == 0} {
    error "utilization: $cells standard cells and $macros SRAMs in $::env(AREA_DEF)"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set free [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization: %.0f um2 in %d standard cells over %.0f um2 (core %.0f um2 less %d SRAMs of %.0f um2)" \
    $cell_area $cells $free $core_area $macros $macro_area]

puts [format "utilization: %.2f%% with %d spare cells of %.0f um2, %.2f%% without them" $utilization $spares \
    $spare_area [expr {100.0 * ($cell_area - $spare_area) / $free}]]

set highest $::env(AREA_HIGHEST)
set lowest $::env(AREA_LOWEST)
if {$utilization > $highest || $utilization < $lowest} {
    error [format "utilization: %.2f%% lies outside %.2f%% to %.2f%%" $utilization $lowest $highest]
}
puts [format "utilization: %.2f%%, allowed %.2f%% to %.2f%%" $utilization $lowest $highest]
