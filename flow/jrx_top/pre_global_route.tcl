source $::env(PROJECT)/flow/tree_constraints.tcl
source $::env(PROJECT)/tools/estimate_rules.tcl

# PARTITION DIODES
# The router's antenna check takes no partition pin for a gate or a driver,
# since the lane's LEF gives their areas by layer alone, while the kit's
# antenna deck sees the lane's gates and drivers behind them in the merged
# GDS. So every partition input gets a diode of its own on the row next to
# the pin, and every gate that a partition output drives gets one beside
# it, before the nets are routed. Without the second kind the stricter deck
# found the SerDes output buffers at a ratio of 282 against 200. Diodes in
# the band of the SerDes port buffers join its exclusive group.
set diode_cell sg13g2_antennanp
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set band_group [$block findGroup serdes_band]
if {$diode_master eq "NULL" || $band_group eq "NULL"} {
    error "partition diodes: no $diode_cell or no serdes_band group"
}
set rows [lmap row [$block getRows] {$row getBBox}]

# A diode on the net at x, y, placed for the legalizer to settle, and put
# in the group if one is given. The SerDes port nets are held as they are,
# so the hold is lifted for the connection alone.
proc add_diode {master name net x y group} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode [odb::dbInst_create [ord::get_db_block] $master $name]
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
    if {$group ne "NULL"} {
        $group addInst $diode
    }
}

set input_diodes 0
set gate_diodes 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "jrx_lane"} continue
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [string map {[ _ ] {}} "[$lane getName]_[[$iterm getMTerm] getName]"]

        # Beside each gate that the output drives.
        if {[$iterm isOutputSignal]} {
            set count 0
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                add_diode $diode_master ${pin}_gate_diode[incr count] $net $x $y [$inst getGroup]
                incr gate_diodes
            }
            continue
        }
        if {![$iterm isInputSignal]} continue

        # The row straight above a north pin or below a south pin.
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set south [expr {[$pin_box yMin] == [$lane_box yMin]}]
        set y ""
        foreach row $rows {
            if {[$row xMin] > $x || [$row xMax] < $x + [$diode_master getWidth]} continue
            if {$south && [$row yMax] <= [$lane_box yMin] && ($y eq "" || [$row yMin] > $y)} {
                set y [$row yMin]
            } elseif {!$south && [$row yMin] >= [$lane_box yMax] && ($y eq "" || [$row yMin] < $y)} {
                set y [$row yMin]
            }
        }
        if {$y eq ""} {
            error "partition diodes: no row beside [$lane getName]/[[$iterm getMTerm] getName]"
        }
        add_diode $diode_master ${pin}_diode $net $x $y [expr {$south ? $band_group : "NULL"}]
        incr input_diodes
    }
}
puts "partition diodes: $input_diodes $diode_cell beside the partitions' inputs, $gate_diodes beside the gates that their outputs drive"
global_connect
detailed_placement

# LANE CLOCK BALANCE
# Once more on the routes of the nets as they stand after the repair behind
# the tree and the diodes (lane_clock.tcl). The flow routes every net again
# after this.
source [file join [file dirname [info script]] lane_clock.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
balance_lane_clocks
global_connect
detailed_placement
check_placement -verbose
