set project [file normalize [file join [file dirname [info script]] .. ..]]

# Started by tclsh with the arguments, the script runs itself again in
# openroad, which takes none.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] < 2} {
        puts stderr "usage: tclsh [info script] PLACED.def PARTITION.lef \[CONFIG.mk\]"
        exit 2
    }
    set ::env(CHECK_ARGS) $argv
    if {[catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

lassign $::env(CHECK_ARGS) def lane_lef config
if {$config eq ""} {
    set config $project/flow/jrx_top_l2/config.mk
}

# SETTINGS
proc setting {text name} {
    if {![regexp -line "^export $name *\\??= *(.*)$" $text -> value]} {
        error "check_floorplan: no $name in the flow settings"
    }
    string trim $value
}
set settings [read [open $config]]
set min_layer [setting $settings MIN_ROUTING_LAYER]
set max_layer [setting $settings MAX_ROUTING_LAYER]
set halo [setting $settings PARTITION_HALO]
set channel_limit 40.0
set partition_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $lane_lef] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc microns {value} {
    expr {$value / $::dbu}
}

# PARTITIONS
# Two partitions of the LEF's size, u_lane0 and u_lane1 from west to east,
# unturned, at the south edge, at most 40 um apart.
set lane_master [[ord::get_db] findMaster jrx_lane]
if {$lane_master eq "NULL"} {
    error "check_floorplan: no jrx_lane in $lane_lef"
}
set lanes [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $lane_master} continue
    list [$inst getName] [[$inst getBBox] xMin] $inst
}]]
set names [lmap entry $lanes {lindex $entry 0}]
if {$names ne {u_lane0 u_lane1}} {
    fault "partitions from west to east are {$names}, not u_lane0 and u_lane1"
}
set previous_east ""
foreach entry $lanes {
    set inst [lindex $entry 2]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fault "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "[$inst getName] is not fixed"
    }
    if {[$box xMax] - [$box xMin] != [$lane_master getWidth] || [$box yMax] - [$box yMin] != [$lane_master getHeight]} {
        fault "[$inst getName] is not the size of the LEF"
    }
    if {[microns [expr {[$box yMin] - [$die yMin]}]] > 30.0} {
        fault [format "%s stands %.1f um above the south edge" [$inst getName] [microns [expr {[$box yMin] - [$die yMin]}]]]
    }
    if {$previous_east ne "" && [microns [expr {[$box xMin] - $previous_east}]] > $channel_limit} {
        fault [format "channel west of %s is %.2f um, over %.0f um" [$inst getName] \
            [microns [expr {[$box xMin] - $previous_east}]] $channel_limit]
    }
    set previous_east [$box xMax]
}
puts [format "partitions: %s, %.2f x %.2f um" $names [microns [$lane_master getWidth]] [microns [$lane_master getHeight]]]

# KEEP-OUTS
# The partition owns Metal1 to Metal5 over its whole area, which its LEF
# closes to the top's wires, and no top cell or row comes within the halo.
foreach layer $partition_layers {
    set covered 0
    foreach obstruction [$lane_master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer && [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
            [$obstruction xMax] >= [$lane_master getWidth] && [$obstruction yMax] >= [$lane_master getHeight]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "the partition's LEF leaves $layer open to the top's wires"
    }
}
set keep_outs [lmap entry $lanes {
    set box [[lindex $entry 2] getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
proc inside_keep_out {box} {
    foreach keep_out $::keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set intruders [lmap inst [$block getInsts] {
    if {[$inst getMaster] eq $lane_master || ![inside_keep_out [$inst getBBox]]} continue
    $inst getName
}]
if {[llength $intruders]} {
    fault "[llength $intruders] cells within a partition's halo, such as [lrange $intruders 0 2]"
}
set lane_top [tcl::mathfunc::max {*}[lmap entry $lanes {[[lindex $entry 2] getBBox] yMax}]]
set lane_bottom [tcl::mathfunc::min {*}[lmap entry $lanes {[[lindex $entry 2] getBBox] yMin}]]
set beside [lmap row [$block getRows] {
    set box [$row getBBox]
    if {[inside_keep_out $box] || ([$box yMin] >= $lane_bottom && [$box yMax] <= $lane_top)} {
        $row getName
    } else continue
}]
if {[llength $beside]} {
    fault "[llength $beside] rows beside or over the partitions, such as [lrange $beside 0 2]"
}
puts "keep-outs: the partitions close [join $partition_layers {, }], halo $halo um"

# PINS
# SerDes ports under their own partition in the order of its sd_ pins, the
# converter bus on the north edge in channel order with core_clk at the
# centre, and every other port on the west edge within the strip.
set strip_bottom [expr {$lane_top + round($halo * $dbu)}]
proc centre_x {bterm} {
    expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}
}
proc side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}
set sides {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side $bterm]
    dict incr sides $side
    if {[regexp {^lane(\d)_(sd_.*)$} $name -> index pin]} {
        if {$side ne "south"} {
            fault "$name is on the $side edge"
            continue
        }
        set lane [$block findInst u_lane$index]
        set mterm [$lane_master findMTerm $pin]
        if {$lane eq "NULL" || $mterm eq "NULL"} {
            fault "$name has no partition pin $pin on u_lane$index"
            continue
        }
        set under [expr {[[$lane getBBox] xMin] + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
        if {abs([centre_x $bterm] - $under) > [[$tech findLayer Metal4] getPitch]} {
            fault [format "%s is %.2f um from under u_lane%s/%s" $name [microns [expr {[centre_x $bterm] - $under}]] $index $pin]
        }
    } elseif {[regexp {^dac_data\[(\d+)\]$} $name -> bit] || $name in {dac_valid core_clk}} {
        if {$side ne "north"} {
            fault "$name is on the $side edge"
            continue
        }
        lappend north [list [centre_x $bterm] $name]
    } elseif {$side ne "west" || [[$bterm getBBox] yMin] < $strip_bottom} {
        fault "$name is on the $side edge at y = [microns [[$bterm getBBox] yMin]], not on the west edge of the strip"
    }
}
set expected {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit == 128} {
        lappend expected dac_valid core_clk
    }
    lappend expected "dac_data\[$bit\]"
}
set order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
if {$order ne $expected} {
    set first [lsearch -exact -not [lmap got $order want $expected {expr {$got eq $want}}] 1]
    fault "north pins out of channel order from [lindex $order $first], where [lindex $expected $first] belongs"
}
set clock_x [lindex [lsearch -inline -index 1 $north core_clk] 0]
if {$clock_x ne "" && abs($clock_x - ([$die xMin] + [$die xMax]) / 2) > 10 * $dbu} {
    fault [format "core_clk is %.1f um off the centre of the north edge" [microns [expr {$clock_x - ([$die xMin] + [$die xMax]) / 2}]]]
}
puts "pins: [join [lmap {side count} $sides {format {%d %s} $count $side}] {, }]"

# SUPPLY PINS
# Every supply pin is on a supply net, cells added after the grid included.
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} {
            lappend open_supply [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supply]} {
    fault "[llength $open_supply] supply pins on no supply net, such as [lrange $open_supply 0 2]"
}
puts "supply pins: [llength $open_supply] open"

# ROUTING LAYERS
# Signals within Metal2 to TopMetal1, in the settings and in any wiring;
# TopMetal2 is for the supply alone.
set lowest [$tech findLayer $min_layer]
set highest [$tech findLayer $max_layer]
if {$lowest eq "NULL" || $highest eq "NULL" || [$highest getName] ne "TopMetal1" || [$lowest getRoutingLevel] < 2} {
    fault "signal layers $min_layer to $max_layer are not Metal2 to TopMetal1"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set wire_kinds [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni $wire_kinds} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > [$highest getRoutingLevel]} {
            fault "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
puts "signal layers: $min_layer to $max_layer"

# RESET SYNCHRONIZERS
# Each synchronizer's two stages stand side by side on one row, next to its
# own reset pin on the west edge.
foreach {unit port} {u_core_reset core_rst_n u_reg_reset reg_rst_n} {
    set stages [lmap inst [$block getInsts] {
        if {![string match "$unit.stage*" [$inst getName]]} continue
        set inst
    }]
    set bterm [$block findBTerm $port]
    if {[llength $stages] != 2 || $bterm eq "NULL"} {
        fault "$unit has [llength $stages] stages, or $port is missing"
        continue
    }
    lassign $stages first second
    set gap [microns [expr {max([[$first getBBox] xMin], [[$second getBBox] xMin]) -
        min([[$first getBBox] xMax], [[$second getBBox] xMax])}]]
    set rows [microns [expr {abs([[$first getBBox] yMin] - [[$second getBBox] yMin])}]]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set reach 0.0
    foreach inst $stages {
        set box [$inst getBBox]
        set dx [expr {[$box xMin] - [$die xMin]}]
        set dy [expr {max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
        set reach [expr {max($reach, [microns [expr {$dx + $dy}]])}]
    }
    if {$gap > 5.0 || $rows > 0.0} {
        fault [format "%s stages stand %.1f um apart and %.2f um off one row" $unit $gap $rows]
    }
    if {$reach > 60.0} {
        fault [format "%s stands %.1f um from %s" $unit $reach $port]
    }
    puts [format "reset synchronizer %s: stages %.1f um apart, at most %.1f um from %s" $unit $gap $reach $port]
}

# SCAN CHAINS
# Chains 0 to 7 pass from their port through buffers to the scan pins of
# their lane, and back. Chains 8 to 10 run through the top's own scan flops
# of one clock each (8 and 9 on core_clk, 10 on reg_clk) to their port
# through the AND with test_mode, and never end on a synchronizer's first
# stage. Buffers, inverters and the delay cells of hold repair that
# the repair put in are passed.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc from_port {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master] || ([regexp {^sg13g2_and2_} $master] &&
                  [from_port [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet] test_mode])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[successors [$output getNet]]
                }
            }
        } elseif {[string match {scan_in\[*\]} $pin] && [[$inst getMaster] isBlock]} {
            lappend found [list lane $iterm]
        }
    }
    return $found
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set chained {}
set lane_chains 0
foreach number [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    set number
}]] {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    if {$number < 8} {
        # Through the lane and out again.
        set lane [expr {$number / 4}]
        set pin "scan_in\[[expr {$number % 4}]\]"
        set next [successors $net]
        if {[llength $next] != 1 || [lindex $next 0 0] ne "lane" ||
            [[[lindex $next 0 1] getInst] getName] ne "u_lane$lane" || [[[lindex $next 0 1] getMTerm] getName] ne $pin} {
            fault "scan_in\[$number\] does not reach u_lane$lane/$pin alone"
            continue
        }
        set out [[$block findInst u_lane$lane] findITerm "scan_out\[[expr {$number % 4}]\]"]
        set next [successors [$out getNet]]
        if {[llength $next] != 1 || [lindex $next 0 0] ne "port" || [[lindex $next 0 1] getName] ne "scan_out\[$number\]"} {
            fault "u_lane$lane/scan_out\[[expr {$number % 4}]\] does not reach scan_out\[$number\] alone"
            continue
        }
        incr lane_chains
        continue
    }
    set length 0
    set clocks {}
    set last ""
    while {1} {
        set next [successors $net]
        if {[llength $next] != 1} {
            fault "chain $number splits or ends after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "port"} {
            if {[$next getName] ne "scan_out\[$number\]"} {
                fault "chain $number ends at [$next getName]"
            }
            break
        }
        if {$kind ne "flop"} {
            fault "chain $number enters a partition"
            break
        }
        if {[dict exists $chained [$next getName]]} {
            fault "chain $number meets [$next getName] a second time"
            break
        }
        dict set chained [$next getName] $number
        dict set clocks [clock_port $next] 1
        incr length
        set last [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    set wanted [expr {$number == 10 ? "reg_clk" : "core_clk"}]
    if {[dict keys $clocks] ne [list $wanted]} {
        fault "chain $number runs on {[dict keys $clocks]}, not $wanted alone"
    }
    if {[string match {*.stage1*} $last]} {
        fault "chain $number ends on the synchronizer stage $last"
    }
    puts "scan chain $number: $length flops on $wanted, last [string map {\\ {}} $last]"
}
if {$lane_chains != 8} {
    fault "$lane_chains lane chains pass through the top, not 8"
}
set scan_flops [lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
}]
if {[llength $scan_flops] != [dict size $chained]} {
    fault "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flops lie on no chain"
}
puts "scan: $lane_chains lane chains pass through, [dict size $chained] top flops in chains 8 to 10"

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: passed"
