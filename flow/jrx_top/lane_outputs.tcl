# LANE OUTPUT BUFFERS
# The lane's constraints load each output with 20 fF, while the top's wire
# from an out_ pin to its bus station, or from a sts_ or scan_out pin to the
# register block or the scan port, came to 110 to 240 fF. Each of these
# outputs therefore drives one buffer, on the free site nearest its pin in
# the eight rows above it (horizontal and vertical distance added), and the
# buffer drives the top's net. The pins stand about a micron apart in
# places, so the buffer of an out_ pin is a small one; the status and scan
# outputs, whose nets run up to 3.6 mm and load a sg13g2_buf_2 past its
# 600 fF limit, get a sg13g2_buf_4. The SerDes outputs go straight down to
# their port buffers and keep their own (serdes_ports.tcl). The buffers are
# placed here, after the grid, since the grid leaves fixed cells without
# rails, each on a free site nearest its pin and off the strap keep-outs, and
# they are fixed and kept from removal like the port buffers.
set block [ord::get_db_block]
set bus_master [[ord::get_db] findMaster sg13g2_buf_2]
set long_master [[ord::get_db] findMaster sg13g2_buf_4]
set output_site [[[lindex [$block getRows] 0] getSite] getWidth]
set search [expr {60 * [$block getDbUnitsPerMicron]}]

# Occupied stretches of each row: placement blockages and fixed cells.
proc taken_in {row} {
    set box [$row getBBox]
    set spans {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        set other [$blockage getBBox]
        if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            lappend spans [list [$other xMin] [$other xMax]]
        }
    }
    return $spans
}
proc overlaps {spans x0 x1} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 1
        }
    }
    return 0
}

set buffered 0
set taken {}
foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    set lane_top [[$lane getBBox] yMax]

    # the eight lowest rows above the partition, lowest first
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $lane_top || [$box xMax] <= [[$lane getBBox] xMin] || [$box xMin] >= [[$lane getBBox] xMax]} continue
        list [$box yMin] $row
    }]]
    set rows [lrange $rows 0 7]
    if {![llength $rows]} {
        error "lane outputs: no row above [$lane getName]"
    }
    foreach entry $rows {
        lassign $entry y row
        if {![dict exists $taken $row]} {
            dict set taken $row [taken_in $row]
        }
    }

    set pins [lmap iterm [$lane getITerms] {
        if {![$iterm isOutputSignal] || [string match sd_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm
    }]
    foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry pin_x iterm
        set pin [[$iterm getMTerm] getName]
        set output_master [expr {[string match out_* $pin] ? $bus_master : $long_master}]
        set output_width [$output_master getWidth]
        set name [string map {[ _ ] {}} [$lane getName]_$pin]_buffer
        set best {}
        foreach row_entry $rows {
            lassign $row_entry row_y row
            set origin [[$row getBBox] xMin]
            set start [expr {$origin + ($pin_x - $output_width / 2 - $origin) / $output_site * $output_site}]
            set rise [expr {$row_y - $lane_top}]
            for {set step 0} {$step <= $search} {incr step $output_site} {
                set found ""
                foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
                    set end [expr {$candidate + $output_width}]
                    if {$candidate < [[$row getBBox] xMin] || $end > [[$row getBBox] xMax]} continue
                    if {[overlaps [dict get $taken $row] $candidate $end]} continue
                    set found $candidate
                    break
                }
                if {$found ne ""} {
                    set cost [expr {abs($found - $start) + $rise}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $found $row_y $row]
                    }
                    break
                }
            }
        }
        if {![llength $best]} {
            error "lane outputs: no free site within 60 um in eight rows of [$lane getName]/$pin"
        }
        lassign $best - x y row
        set x1 [expr {$x + $output_width}]
        dict lappend taken $row [list $x $x1]

        set outer_net [$iterm getNet]
        set inner_net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $output_master $name]
        $iterm disconnect
        $iterm connect $inner_net
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $outer_net
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        $inner_net setDoNotTouch 1
        incr buffered
    }
}
global_connect
puts "lane outputs: $buffered output buffers above the partitions"
