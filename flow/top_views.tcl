# TIMING VIEW AND ABSTRACT
# The block's views are written as the partition's are, one corner a
# session.
source [file join [file dirname [info script]] partition_views.tcl]

# SUPPLY BANDS ON TOPMETAL2
# TopMetal2 is the kit's top layer, so the chip can reach the block's supply
# straps only on TopMetal2 itself, from the west and east edges. The closed
# TopMetal2 of the abstract is cut back to the gaps between the straps, a
# minimum spacing clear of each, and the bands of the straps stay open over
# the whole width.
if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
    set spacing [expr {[$top_layer getSpacing] / $dbu}]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]

    set bands {}
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
                lappend bands [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
    }
    if {![llength $bands]} {
        error "top_views: the block has no supply pins on TopMetal2"
    }

    set gaps {}
    set floor 0.0
    foreach band [lsort -real -index 0 $bands] {
        lassign $band low high
        if {$low - $spacing > $floor} {
            lappend gaps [list $floor [expr {$low - $spacing}]]
        }
        set floor [expr {max($floor, $high + $spacing)}]
    }
    if {$floor < $height} {
        lappend gaps [list $floor $height]
    }

    # The abstract closes TopMetal2 by one rectangle over the die among its
    # obstructions, and that rectangle is replaced by the gaps.
    set lef $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
    set source [open $lef]
    set text [read $source]
    close $source
    set obstructions [string first "\n  OBS\n" $text]
    set closed {\n    LAYER TopMetal2 ;\n +RECT +0 +0 +(\S+) +(\S+) ;\n}
    if {$obstructions < 0 || ![regexp -indices -start $obstructions $closed $text whole x1 y1]
            || abs([string range $text {*}$x1] - $width) > 1e-3 || abs([string range $text {*}$y1] - $height) > 1e-3} {
        error "top_views: no TopMetal2 obstruction over the die in $lef"
    }
    set cut "\n    LAYER TopMetal2 ;\n"
    foreach gap $gaps {
        lassign $gap low high
        append cut [format "     RECT  0 %.3f %.3f %.3f ;\n" $low $width $high]
    }
    set target [open $lef w]
    puts -nonewline $target [string replace $text {*}$whole $cut]
    close $target
    puts [format "top_views: TopMetal2 closed in %d gaps between %d supply straps" [llength $gaps] [llength $bands]]
}
