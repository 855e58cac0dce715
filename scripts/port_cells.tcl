# PORT CELLS
# Every signal port of the partition but its clock must meet exactly one
# cell: an input drives one input pin, an output is driven by one output pin
# and feeds nothing inside. That pin must lie within PORT_FARTHEST um of the
# port, measured as horizontal plus vertical distance between the centres of
# the two pin shapes.
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
read_def $::env(PORT_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set farthest $::env(PORT_FARTHEST)
set clocks $::env(PORT_CLOCKS)
set output [open $::env(PORT_OUT) w]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

puts $output [format "%-24s %-9s %-40s %-16s %9s" port direction cell master distance_um]
set checked 0
set counted 0
set worst 0.0
set worst_port ""
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] $bterm]
}
foreach entry [lsort -dictionary -index 0 $ports] {
    set bterm [lindex $entry 1]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set port [$bterm getName]
    if {$port in $clocks} continue
    incr counted
    set direction [string tolower [$bterm getIoType]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        fault "$port: no net"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fault "$port: not placed"
        continue
    }
    set others [lmap other [$net getBTerms] {if {[$other getName] eq $port} continue; $other getName}]
    if {[llength $others]} {
        fault "$port: its net also reaches the ports $others"
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        fault "$port: its net meets [llength $iterms] cell pins, not one"
        continue
    }
    set iterm [lindex $iterms 0]
    set wanted [expr {$direction eq "input" ? "INPUT" : "OUTPUT"}]
    if {[[$iterm getMTerm] getIoType] ne $wanted} {
        fault "$port: the cell pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not an [string tolower $wanted]"
        continue
    }
    lassign [centre [[lindex $bpins 0] getBBox]] port_x port_y
    lassign [centre [$iterm getBBox]] cell_x cell_y
    set distance [expr {(abs($port_x - $cell_x) + abs($port_y - $cell_y)) / $dbu}]
    set inst [$iterm getInst]
    set cell "[$inst getName]/[[$iterm getMTerm] getName]"
    puts $output [format "%-24s %-9s %-40s %-16s %9.2f" $port $direction $cell [[$inst getMaster] getName] $distance]
    incr checked
    if {$distance > $worst} {
        set worst $distance
        set worst_port $port
    }
    if {$distance > $farthest} {
        fault [format "%s: its cell %s lies %.2f um from the port, over %s um" $port $cell $distance $farthest]
    }
}
close $output

if {[llength $faults]} {
    puts "port cells: FAIL, [llength $faults] faults on $counted ports"
    exit 1
}
if {!$checked} {
    puts "port cells: FAIL, no signal port found"
    exit 1
}
puts [format "port cells: %d ports, each meeting one cell, the farthest %.2f um away (%s), limit %s um" \
    $checked $worst $worst_port $farthest]
