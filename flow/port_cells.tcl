# PORT CELLS
# Every signal port but the clock gets one cell of its own, fixed on the free
# site nearest its pin, so that the partition's timing view describes the
# boundary net as one small pin: an input pin meets one cell input, and an
# output pin is driven by one buffer output. The cell is PORT_INPUT_CELL or
# PORT_OUTPUT_CELL, or PORT_DELAY_CELL for the inputs in PORT_DELAY_PORTS,
# whose hold budget needs a delay in front of their registers anyway. The cells and the nets between
# them and the pins are kept from repair, which would otherwise resize them,
# move them or put hold delay in front of them. The search looks at the eight
# rows nearest the pin's edge and counts horizontal plus vertical distance
# from the pin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set masters {}
foreach cell [list $::env(PORT_INPUT_CELL) $::env(PORT_OUTPUT_CELL) $::env(PORT_DELAY_CELL)] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "port cells: no cell $cell"
    }
    dict set masters $cell $master
}
# The flow sources this file inside a procedure, so what the procedures
# below share is global.
set ::port_site [[[lindex [$block getRows] 0] getSite] getWidth]
set ::port_search [expr {60 * $dbu}]

# Occupied stretches of each row: placement blockages, fixed cells and the
# port cells already placed.
set ::port_taken {}
proc reserve {row x0 x1} {
    dict lappend ::port_taken $row [list $x0 $x1]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set ::port_taken $row {}
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            reserve $row [$other xMin] [$other xMax]
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set other [$inst getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            reserve $row [$other xMin] [$other xMax]
        }
    }
}
proc overlaps {row x0 x1} {
    foreach span [dict get $::port_taken $row] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 1
        }
    }
    return 0
}

# nearest free site in the eight nearest rows
proc nearest_site {pin_x pin_y width} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$pin_x < [$box xMin] - $::port_search || $pin_x > [$box xMax] + $::port_search} continue
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rows [list [expr {abs($centre_y - $pin_y)}] $row]
    }
    set best {}
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 7] {
        lassign $entry rise row
        set box [$row getBBox]
        set origin [$box xMin]
        set start [expr {$origin + ($pin_x - $width / 2 - $origin) / $::port_site * $::port_site}]
        for {set step 0} {$step <= $::port_search} {incr step $::port_site} {
            set found ""
            foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
                set end [expr {$candidate + $width}]
                if {$candidate < [$box xMin] || $end > [$box xMax]} continue
                if {[overlaps $row $candidate $end]} continue
                set found $candidate
                break
            }
            if {$found ne ""} {
                set cost [expr {abs($found + $width / 2 - $pin_x) + $rise}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $found $row]
                }
                break
            }
        }
    }
    return $best
}

# PORTS
# Ports are taken along each edge in order, so that neighbours share the
# nearest rows evenly.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $::env(PORT_CELL_SKIP)} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        error "port cells: [$bterm getName] reaches no cell"
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        error "port cells: [$bterm getName] is not placed"
    }
    set box [[lindex $bpins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ports [list $pin_y $pin_x [$bterm getName] $bterm]
}

set placed 0
set adopted 0
set delays 0
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ports]] {
    lassign $entry pin_y pin_x port bterm
    set cell [expr {[$bterm getIoType] eq "INPUT" ? $::env(PORT_INPUT_CELL) : $::env(PORT_OUTPUT_CELL)}]
    foreach pattern $::env(PORT_DELAY_PORTS) {
        if {[$bterm getIoType] eq "INPUT" && [string match $pattern $port]} {
            set cell $::env(PORT_DELAY_CELL)
            incr delays
        }
    }
    set port_master [dict get $masters $cell]
    set width [$port_master getWidth]
    set best [nearest_site $pin_x $pin_y $width]
    if {![llength $best]} {
        error "port cells: no free site within 60 um of $port"
    }
    lassign $best - x row
    reserve $row $x [expr {$x + $width}]

    # A port that meets one buffer already, such as the scan stitch's, keeps
    # it at the port cell's size. Otherwise the pin's net keeps the port and
    # the new buffer, and the cells that it reached move to a net of their
    # own, the scan output gates too, which are kept from repair.
    set outer_net [$bterm getNet]
    set iterms [$outer_net getITerms]
    set pin_name [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
    set buffer ""
    if {[llength $iterms] == 1} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin_name} {
            set buffer $inst
            $buffer swapMaster $port_master
            incr adopted
        }
    }
    if {$buffer eq ""} {
        set name "port_[string map {[ _ ] {}} $port]"
        set inner_net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $port_master $name]
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $inner_net
            $inst setDoNotTouch $kept
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $outer_net
            [$buffer findITerm X] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm X] connect $outer_net
        }
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $outer_net setDoNotTouch 1
    incr placed
}
global_connect
puts "port cells: $placed cells at their pins, $delays of them $::env(PORT_DELAY_CELL), $adopted from the scan stitch"
