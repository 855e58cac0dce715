# METAL-ONLY CHANGE IN THE SPARE CELLS
# The change comes as a small structural netlist (ECO_NETLIST) of spare cell
# types whose ports name the nets of the routed database that they join. Each
# of its cells takes a free spare of its type, the one nearest the pins that
# it joins, the islands of ECO_ISLANDS winning ties in their order. Only pins
# are reconnected and only the nets that change are routed again: no cell is
# added, removed, moved or resized, and the stage fails if one is.
set start_time [clock seconds]
set db [ord::get_db]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set report [open $::env(ECO_REPORT) w]

proc say {text} {
    puts $text
    puts $::report $text
}

proc fail {text} {
    puts $::report "FAIL $text"
    close $::report
    error "eco: $text"
}

# CELLS BEFORE
proc cell_list {block} {
    set cells {}
    foreach inst [$block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    lsort $cells
}
set cells_before [cell_list $block]

# NETLIST
set source [open $::env(ECO_NETLIST)]
set text [read $source]
close $source
regsub -all {//[^\n]*} $text {} text
if {![regexp {module\s+(\w+)\s*\((.*?)\);(.*)endmodule} $text -> module port_text body]} {
    fail "no module in $::env(ECO_NETLIST)"
}
set ports {}
foreach {-> kind value direction name} [regexp -all -inline \
        {\(\*\s*(drives|loads|tree)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+wire\s+(\w+)} $port_text] {
    dict set ports $name [list $kind $value $direction]
}
set declared [regexp -all -inline {(?:input|output)\s+wire\s+\w+} $port_text]
if {[llength $declared] != [dict size $ports]} {
    fail "[llength $declared] ports in $module, [dict size $ports] with a binding"
}
set wires {}
foreach {-> name} [regexp -all -inline {\ywire\s+(\w+)\s*;} $body] {
    lappend wires $name
}
set eco_cells {}
foreach {-> master name pin_text} [regexp -all -inline {(sg13g2_\w+)\s+(\w+)\s*\(([^;]*)\)\s*;} $body] {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} $pin_text] {
        if {![dict exists $ports $net] && $net ni $wires} {
            fail "$name.$pin joins $net, which is neither a port nor a wire of $module"
        }
        dict set pins $pin $net
    }
    dict set eco_cells $name [list $master $pins]
}
say "eco: $module, [dict size $eco_cells] cells, [dict size $ports] ports, [llength $wires] new nets"

# DATABASE PINS
proc find_pin {block spec} {
    if {![regexp {^(.+)/(\w+)$} $spec -> inst_name pin_name]} {
        fail "'$spec' is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        fail "$inst_name has no pin $pin_name"
    }
    return $pin
}

proc pin_point {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc net_loads {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

# The nets of a buffer tree: up from the pin's net through buffers to its
# root, then down through every buffer.
proc tree_nets {net} {
    while 1 {
        set driver ""
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        lappend found $current
        foreach pin [$current getITerms] {
            set inst [$pin getInst]
            if {[[$pin getMTerm] getIoType] eq "INPUT" && [is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# SPARES
# A spare is free while every signal input sits on a tie net of its island.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_\d+_\w+$} [$inst getName] -> island]} continue
    set tied 1
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || ![string match "spare_${island}_low*" [$net getName]]} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set islands $::env(ECO_ISLANDS)
set island_count {}
foreach master [dict keys $free] {
    foreach inst [dict get $free $master] {
        regexp {^spare_([a-z]+)_} [$inst getName] -> island
        dict incr island_count $island
    }
}
say "eco: free spares before the change: [join [lmap island $islands {format "%s %d" $island [dict get $island_count $island]}] {, }]"

# PORT NETS
set port_nets {}
set moved_pins {}
set tree_ports {}
dict for {name binding} $ports {
    lassign $binding kind spec direction
    set pin [find_pin $block $spec]
    if {$direction eq "output"} {
        if {$kind ne "loads"} {
            fail "output $name must name the input pin that it takes over (loads)"
        }
        lappend moved_pins $name $pin
        continue
    }
    if {$kind eq "drives" && [[$pin getMTerm] getIoType] ne "OUTPUT"} {
        fail "$spec of $name is no output pin"
    }
    if {$kind ne "drives" && [[$pin getMTerm] getIoType] ne "INPUT"} {
        fail "$spec of $name is no input pin"
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
        fail "$spec of $name is on no net"
    }
    dict set port_nets $name $net
    if {$kind eq "tree"} {
        lappend tree_ports $name
    }
}

# MAPPING
# A cell is placed once a pin of the database or a mapped cell fixes a point
# of one of its nets; the cell with most such points goes first.
proc net_points {block eco_net} {
    set points {}
    if {[dict exists $::port_nets $eco_net] && $eco_net ni $::tree_ports} {
        foreach pin [[dict get $::port_nets $eco_net] getITerms] {
            lappend points [pin_point $pin]
        }
    }
    foreach {name pin} $::moved_pins {
        if {$name eq $eco_net} {
            lappend points [pin_point $pin]
        }
    }
    dict for {cell inst} $::mapped {
        if {$eco_net in [dict values [lindex [dict get $::eco_cells $cell] 1]]} {
            lappend points [pin_point [lindex [$inst getITerms] 0]]
        }
    }
    return $points
}

set mapped {}
set order {}
while {[dict size $mapped] < [dict size $eco_cells]} {
    set best ""
    set best_points {}
    dict for {cell entry} $eco_cells {
        if {[dict exists $mapped $cell]} continue
        set points {}
        foreach eco_net [dict values [lindex $entry 1]] {
            lappend points {*}[net_points $block $eco_net]
        }
        if {$best eq "" || [llength $points] > [llength $best_points]} {
            set best $cell
            set best_points $points
        }
    }
    lassign [dict get $eco_cells $best] master pins
    set function "$best ([join [lmap {pin net} $pins {format %s=%s $pin $net}] {, }])"
    set choice ""
    set candidates [expr {[dict exists $free $master] ? [dict get $free $master] : {}}]
    foreach inst $candidates {
        regexp {^spare_([a-z]+)_} [$inst getName] -> island
        set rank [lsearch $islands $island]
        if {$rank < 0} continue
        lassign [$inst getLocation] x y
        set cost 0
        foreach point $best_points {
            set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
        if {$choice eq "" || $cost < $choice_cost || ($cost == $choice_cost && $rank < $choice_rank)} {
            set choice $inst
            set choice_cost $cost
            set choice_rank $rank
        }
    }
    if {$choice eq ""} {
        fail "the change is not metal-only: $function needs a $master, and the islands $islands have no free one"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $choice]
    dict set mapped $best $choice
    lappend order $best
}

# NETS
# A tree port takes the net of its buffer tree nearest the cells that read
# it, among those with a load to spare.
set touched {}
foreach name $tree_ports {
    set readers {}
    dict for {cell inst} $mapped {
        if {$name in [dict values [lindex [dict get $eco_cells $cell] 1]]} {
            lappend readers [pin_point [lindex [$inst getITerms] 0]]
        }
    }
    set choice ""
    foreach net [tree_nets [dict get $port_nets $name]] {
        if {[net_loads $net] + [llength $readers] > $fanout_limit} continue
        set cost 0
        foreach pin [$net getITerms] {
            lassign [pin_point $pin] x y
            foreach point $readers {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$cost == 0 || $distance < $cost} {
                    set cost $distance
                }
            }
        }
        if {$choice eq "" || $cost < $choice_cost} {
            set choice $net
            set choice_cost $cost
        }
    }
    if {$choice eq ""} {
        fail "no net of the tree of $name has room for [llength $readers] more loads"
    }
    dict set port_nets $name $choice
}
dict for {name net} $port_nets {
    say [format "eco: port %-14s on net %s" $name [$net getName]]
}

# EDITS
# The spares and their tie nets carry the do-not-touch mark, which refuses
# new connections, so it is lifted for the edit and set again after it.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set marked {}
dict for {cell inst} $mapped {
    lappend marked $inst
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend marked $net
        }
    }
}
foreach object $marked {
    $object setDoNotTouch 0
}

set eco_nets {}
foreach name [concat $wires [dict keys $moved_pins]] {
    set net [odb::dbNet_create $block "eco_${module}_$name"]
    if {$net eq "NULL"} {
        fail "net eco_${module}_$name exists already"
    }
    $net setSigType SIGNAL
    dict set eco_nets $name $net
    dict set touched [$net getName] $net
}
foreach {name pin} $moved_pins {
    set old [$pin getNet]
    dict set touched [$old getName] $old
    $pin disconnect
    $pin connect [dict get $eco_nets $name]
    say "eco: [[$pin getInst] getName]/[[$pin getMTerm] getName] moved from [$old getName] to [[dict get $eco_nets $name] getName]"
}
foreach cell $order {
    set inst [dict get $mapped $cell]
    lassign [dict get $eco_cells $cell] master pins
    dict for {pin_name eco_net} $pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} {
            fail "$master has no pin $pin_name ($cell)"
        }
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            fail "$cell names the clock pin of its spare, which keeps its island's clock"
        }
        set net [expr {[dict exists $eco_nets $eco_net] ? [dict get $eco_nets $eco_net] : [dict get $port_nets $eco_net]}]
        set old [$pin getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $pin disconnect
        }
        $pin connect $net
        dict set touched [$net getName] $net
    }
    lassign [$inst getLocation] x y
    say [format "eco: %-8s %-15s on %s at (%.2f, %.2f) um" $cell $master [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

foreach object $marked {
    $object setDoNotTouch 1
}

# FANOUT
dict for {name net} $touched {
    set loads [net_loads $net]
    if {$loads > $fanout_limit} {
        fail "net $name has $loads loads, over the limit of $fanout_limit"
    }
    if {$loads == 0 && ![string match spare_*_low* $name]} {
        fail "net $name has no load"
    }
}

# ROUTING
# Only the touched nets lose their wires. The detailed route of the changed
# nets (ECO_ROUTE_TCL) adds no cell, and sets the counts of router
# violations and wiring faults that remain.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
source $::env(ECO_ROUTE_TCL)
set antennas [check_antennas]

# CELLS AFTER
set cells_after [cell_list $block]
if {$cells_after ne $cells_before} {
    set changed 0
    foreach cell $cells_after {
        if {$cell ni $cells_before} {
            incr changed
            if {$changed <= 5} {
                say "eco: changed or added: $cell"
            }
        }
    }
    fail "the cells differ from the start database ([llength $cells_before] before, [llength $cells_after] after)"
}

# REPORT
set left {}
foreach master [dict keys $free] {
    foreach inst [dict get $free $master] {
        regexp {^spare_([a-z]+)_} [$inst getName] -> island
        dict lappend left $island [string map {sg13g2_ ""} $master]
    }
}
set used {}
dict for {cell inst} $mapped {
    regexp {^spare_([a-z]+)_} [$inst getName] -> island
    dict incr used $island
}
foreach island $islands {
    set count [expr {[dict exists $used $island] ? [dict get $used $island] : 0}]
    set spare [expr {[dict exists $left $island] ? [dict get $left $island] : {}}]
    say [format "eco: island %-9s %d used, %d left: %s" $island $count [llength $spare] \
        [join [lmap {name count} [lsort -stride 2 -index 0 [concat {*}[lmap cell [lsort -unique $spare] \
        {list $cell [llength [lsearch -all $spare $cell]]}]]] {format "%s x%d" $name $count}] {, }]]
}
say "eco: nets rerouted [dict size $touched]: [join [lsort [dict keys $touched]] { }]"
say "eco: cells unchanged [llength $cells_after]; router violations $violations, antenna violations $antennas, wiring faults $opens"
say "eco: stage time [expr {[clock seconds] - $start_time}] s"
if {$violations || $antennas || $opens} {
    fail "the routed change is not clean"
}
write_db $::env(ECO_OUT)
close $report
