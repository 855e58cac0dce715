# MACRO CHECK
# Every macro must be placed and fixed, inside the core, clear of the other
# macros and on the manufacturing grid. Its signal pins on vertical layers
# must meet the tracks as often as any shift within one track pitch allows,
# which is what the macro placer aims at.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]

# Centres of the signal pins on one layer, in the macro's own x.
proc pin_centres {master layer} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    return $centres
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "$name at ([$box xMin] [$box yMin]) is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        set width [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        set height [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        if {$width > 0 && $height > 0} {
            lappend faults "$name overlaps [$other getName]"
        }
    }

    # Pins on track
    set flipped [expr {[$inst getOrient] in {MY R180 MXR90 R270}}]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
        set centres [pin_centres $master $layer]
        if {![llength $centres]} continue
        set track_grid [$block findTrackGrid $layer]
        set tracks [$track_grid getGridX]
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        set best 0
        set here 0
        for {set shift 0} {$shift < $pitch} {incr shift $grid} {
            set hits 0
            foreach centre $centres {
                set at [expr {$flipped ? [$box xMax] - $centre : [$box xMin] + $centre}]
                if {($at + $shift - $origin) % $pitch == 0} {
                    incr hits
                }
            }
            set best [expr {max($best, $hits)}]
            if {$shift == 0} {
                set here $hits
            }
        }
        if {$here < $best} {
            lappend faults "$name has $here of [llength $centres] [$layer getName] pins on track, where $best fit"
        }
    }
}
if {[llength $faults]} {
    error "macro check: [join $faults {; }]"
}
puts "macro check: [llength $macros] macros fixed, inside the core, apart, on grid and with their pins on track"
