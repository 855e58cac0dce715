set project [file normalize [file join [file dirname [info script]] ..]]

# Started by tclsh with the arguments, the script runs itself again in
# openroad, which takes none.
if {[info commands ord::get_db] eq ""} {
    if {[llength $argv] < 2} {
        puts stderr "usage: tclsh [info script] PLACED.def TARGET_PERCENT \[CONFIG.mk\]"
        exit 2
    }
    set ::env(CHECK_ARGS) $argv
    if {[catch {exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

lassign $::env(CHECK_ARGS) def target config
if {$config eq ""} {
    set config $project/flow/jrx_lane/config.mk
}

# SETTINGS
proc setting {text name} {
    if {![regexp -line "^export $name *\\??= *(.*)$" $text -> value]} {
        error "check_floorplan: no $name in the flow settings"
    }
    string map [list {$(PROJECT)} $::project] [string trim $value]
}
set settings [read [open $config]]
set min_layer [setting $settings MIN_ROUTING_LAYER]
set max_layer [setting $settings MAX_ROUTING_LAYER]
set floorplan_script [setting $settings MACRO_PLACEMENT_TCL]
if {![regexp -line {^set sram_halo \{([^\}]*)\}} [read [open $floorplan_script]] -> halo]} {
    error "check_floorplan: no sram_halo in $floorplan_script"
}

# LAYOUT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
        $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# UTILIZATION
# Standard cells with buffers and clock tree, without fill and decap, over
# the core less the SRAMs; at most the target.
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2), target %s%%" \
    $utilization $cell_area [expr {$core_area - $macro_area}] $target]
if {$utilization > $target} {
    fault [format "utilization %.1f%% is over the target of %s%%" $utilization $target]
}

# SRAM COLUMN
set srams [lsort -integer -decreasing -index 0 [lmap inst $srams {list [[$inst getBBox] yMin] $inst}]]
set srams [lmap entry $srams {lindex $entry 1}]
set orients [lmap inst $srams {$inst getOrient}]
puts "SRAMs from north to south: [lmap inst $srams {format {%s %s} [$inst getName] [$inst getOrient]}]"
if {$orients ne {R0 MX R0 MX}} {
    fault "SRAM orientations from north to south are $orients, not R0 MX R0 MX"
}

# Halos turn with the macro: the R0 bottom edge (the pins) is on top in MX.
# They are read from the DEF text, since the database keeps a halo as a
# rectangle and so loses which side is which.
set def_text [read [open $def]]
set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    $blockage getBBox
}]
foreach inst $srams {
    lassign $halo left bottom right top
    if {[$inst getOrient] eq "MX"} {
        lassign [list $top $bottom] bottom top
    }
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - round($left * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
        [expr {[$box xMax] + round($right * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]]
    if {![regexp -line "^ *- [string map {. \\.} [$inst getName]] .*\\+ HALO (\\d+) (\\d+) (\\d+) (\\d+)" $def_text -> l b r t]} {
        fault "[$inst getName] has no halo"
    } else {
        set placed_halo [lmap value [list $l $b $r $t] {expr {$value / $dbu}}]
        set expected [list $left $bottom $right $top]
        foreach got $placed_halo want $expected {
            if {abs($got - $want) > 0.001} {
                fault "[$inst getName] has the halo {$placed_halo}, not {$expected}"
                break
            }
        }
    }
    set covered 0
    foreach blocked $blockages {
        if {[$blocked xMin] <= [lindex $keep_out 0] && [$blocked yMin] <= [lindex $keep_out 1] &&
            [$blocked xMax] >= [lindex $keep_out 2] && [$blocked yMax] >= [lindex $keep_out 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no placement blockage covers [$inst getName] and its halo"
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2] &&
            [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
            fault "[$other getName] lies inside the keep-out of [$inst getName]"
        }
    }
}
puts "SRAM halos {left bottom right top} in R0: {$halo} um"

# PINS
# SerDes ports on the south edge, all other signal ports on the north.
set south 0
set north 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
    set wanted [expr {[string match sd_* $name] ? "south" : "north"}]
    if {$side ne $wanted} {
        fault "port $name is on the $side edge, not the $wanted"
    }
    incr $side
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $max_layer] getRoutingLevel]} {
                fault "port $name has a shape on [[$shape getTechLayer] getName]"
            }
        }
    }
}
puts "signal ports: $south on the south edge, $north on the north edge"

# ROUTING LAYERS
# Signals within Metal1 to Metal5, in the settings and in any wiring.
set lowest [$tech findLayer $min_layer]
set highest [$tech findLayer $max_layer]
if {$lowest eq "NULL" || $highest eq "NULL" || [$lowest getRoutingLevel] < 1 ||
    [$highest getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fault "signal layers $min_layer to $max_layer leave Metal1 to Metal5"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
            fault "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}
puts "signal layers: $min_layer to $max_layer"

# SCAN CHAINS
# True if the net carries the port's own value, through buffers and an even
# number of inverters, as the repairs leave a buffered control.
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {!$inverted}]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# From a net, the scan data pins and scan outputs that it reaches through
# buffers, inverters and the AND with test_mode at the end of a chain.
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
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || ([regexp {^sg13g2_and2_} $master] &&
                  [from_port [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet] test_mode])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[successors [$output getNet]]
                }
            }
        }
    }
    return $found
}

set scan_flops [lmap inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set inst
}]
set chained {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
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
        set flop $next
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
            fault "chain $number passes [$flop getName], which is no scan flop"
            break
        }
        if {[dict exists $chained [$flop getName]]} {
            fault "chain $number meets [$flop getName] a second time"
            break
        }
        dict set chained [$flop getName] $number
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            fault "chain $number stops at [$flop getName], whose Q is open"
            break
        }
    }
    puts "scan chain $number: $length flops"
}
if {$chains != 4} {
    fault "$chains scan chains, not 4"
}
set left_out [expr {[llength $scan_flops] - [dict size $chained]}]
if {$left_out} {
    fault "$left_out of [llength $scan_flops] scan flops lie on no chain"
}

if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: passed"
