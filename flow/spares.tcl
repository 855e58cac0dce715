# SPARE CELLS
# The level's hook sets ::spare_islands, which pairs an island's name with a
# regular expression for the instances of the logic that it serves. Each
# island is placed at the median position of those instances after global
# placement, or, where that lies in a band between macros of one column, at
# the same height in the side column nearer to it, because the bands are
# sized for 70% and hold no room for it. Its cells make two register bits with enable and reset and a
# two-bit counter, or a few gates of a changed condition.
#
# Every input is tied low, by tie cells of at most 8 pins each to keep the
# kit's fanout limit, and every output is left open. The flops are the
# exception at their clock pin, which joins the clock of the island's own
# registers: the tree then balances them with their neighbours, so that a
# metal-only change can use them without a new clock branch, and the
# sign-off, which accepts no register without a clock, times them. With
# their reset tied low they hold 0. The spares join no scan chain. They are
# kept from repair, except the flops, since the tree builder stops on a
# flop that may not be touched.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [expr {8 * $dbu}]
set columns 6
set tie_fanout 8
set tie_master [$db findMaster sg13g2_tielo]
set mix {
    sg13g2_dfrbp_1 4
    sg13g2_mux2_1  2
    sg13g2_xor2_1  2
    sg13g2_nand2_1 3
    sg13g2_nor2_1  3
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_inv_1   2
    sg13g2_buf_2   1
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set column_margin [expr {35 * $dbu}]

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set placed 0
set spare_area 0.0
set kept {}
foreach {island pattern} $::spare_islands {
    # ISLAND CENTRE AND CLOCK
    set xs {}
    set ys {}
    set clocks {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        set clock_pin [$inst findITerm CLK]
        if {[[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            dict incr clocks [[$clock_pin getNet] getName]
        }
    }
    if {[llength $xs] < 4 || ![dict size $clocks]} {
        error "spares: island $island matches [llength $xs] instances and [dict size $clocks] clocks with '$pattern'"
    }
    set centre_x [median $xs]
    set centre_y [median $ys]
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach box $macros {
        if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax]} {
            lappend left [$box xMin]
            lappend right [$box xMax]
            lappend bottom [$box yMin]
            lappend top [$box yMax]
        }
    }
    if {[llength $left] && [tcl::mathfunc::min {*}$bottom] <= $centre_y && $centre_y <= [tcl::mathfunc::max {*}$top]} {
        set west [expr {[tcl::mathfunc::min {*}$left] - $column_margin}]
        set east [expr {[tcl::mathfunc::max {*}$right] + $column_margin}]
        set centre_x [expr {$centre_x - $west < $east - $centre_x ? $west : $east}]
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    set clock_net [$block findNet $clock]

    # CELLS
    set inputs {}
    set index 0
    foreach {cell count} $mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [format "spare_%s_%02d_%s" $island $index [string map {sg13g2_ ""} $cell]]
            set inst [odb::dbInst_create $block $master $name]
            set column [expr {$index % $columns}]
            set row [expr {$index / $columns}]
            $inst setLocation [expr {$centre_x + ($column - $columns / 2) * $pitch}] [expr {$centre_y + $row * $row_height}]
            $inst setPlacementStatus PLACED
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect $clock_net
            } else {
                lappend kept $inst
            }
            foreach mterm [$master getMTerms] {
                set pin [$inst findITerm [$mterm getName]]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$pin getNet] eq "NULL"} {
                    lappend inputs $pin
                }
            }
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr index
            incr placed
        }
    }

    # TIES
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set name [format "spare_%s_tie%02d" $island $tie]
        set inst [odb::dbInst_create $block $tie_master $name]
        $inst setLocation [expr {$centre_x + ($tie - $columns / 2) * $pitch}] [expr {$centre_y - $row_height}]
        $inst setPlacementStatus PLACED
        lappend kept $inst
        set net [odb::dbNet_create $block [format "spare_%s_low%02d" $island $tie]]
        lappend kept $net
        [$inst findITerm L_LO] connect $net
        foreach pin [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $pin connect $net
        }
        set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
        incr tie
        incr placed
    }
    puts [format "spares: island %s of %d cells and %d ties at (%.1f, %.1f) um, flops on %s" $island $index $tie \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $clock]
}

# The cells and tie nets are marked once connected, since a marked instance
# takes no new connection, its supply pins included.
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
puts [format "spares: %d cells of %.0f um2 in all" $placed $spare_area]
