if {[llength $argv] != 2} {
    puts stderr "usage: tclsh [info script] LAYOUT.def PINS.txt"
    exit 2
}
lassign $argv def_file out_file

# PINS SECTION
# Only the header and the pins are read, so the scan ends at END PINS.
set dbu 0
set die {}
set pins {}
set name ""
set source [open $def_file]
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
        set die [lmap value [regexp -all -inline -- {-?\d+} $points] {expr {$value / double($dbu)}}]
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {[regexp {^- (\S+) \+ NET} $line -> name]} {
        set special [string match "*+ SPECIAL*" $line]
        set shapes {}
        continue
    }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        if {!$special} {
            dict set pins $name [list $x $y $orient $shapes]
        }
        set name ""
    }
}
close $source
if {$dbu == 0 || [llength $die] < 4 || ![dict size $pins]} {
    puts stderr "pin_order: no units, die area or placed signal pins in $def_file"
    exit 1
}

# EDGES
# A pin shape is turned by the pin's orientation and moved to its place.
# Every signal pin must touch the die's outline.
proc turned {orient x y} {
    switch -- $orient {
        N {list $x $y}
        S {list [expr {-$x}] [expr {-$y}]}
        W {list [expr {-$y}] $x}
        E {list $y [expr {-$x}]}
        FN {list [expr {-$x}] $y}
        FS {list $x [expr {-$y}]}
        FW {list $y $x}
        FE {list [expr {-$y}] [expr {-$x}]}
        default {error "pin_order: orientation $orient"}
    }
}

lassign [list [tcl::mathfunc::min {*}[lmap {x y} $die {set x}]] [tcl::mathfunc::min {*}[lmap {x y} $die {set y}]] \
    [tcl::mathfunc::max {*}[lmap {x y} $die {set x}]] [tcl::mathfunc::max {*}[lmap {x y} $die {set y}]]] \
    die_x0 die_y0 die_x1 die_y1
set rows {}
set faults 0
dict for {name placement} $pins {
    lassign $placement x y orient shapes
    lassign [lindex $shapes 0] layer sx0 sy0 sx1 sy1
    lassign [turned $orient $sx0 $sy0] ax ay
    lassign [turned $orient $sx1 $sy1] bx by
    set x0 [expr {($x + min($ax, $bx)) / double($dbu)}]
    set x1 [expr {($x + max($ax, $bx)) / double($dbu)}]
    set y0 [expr {($y + min($ay, $by)) / double($dbu)}]
    set y1 [expr {($y + max($ay, $by)) / double($dbu)}]
    set centre_x [expr {($x0 + $x1) / 2.0}]
    set centre_y [expr {($y0 + $y1) / 2.0}]
    if {abs($y1 - $die_y1) < 1e-6} {
        lappend rows [list north 0 $centre_x $name $layer]
    } elseif {abs($y0 - $die_y0) < 1e-6} {
        lappend rows [list south 1 $centre_x $name $layer]
    } elseif {abs($x0 - $die_x0) < 1e-6} {
        lappend rows [list west 2 [expr {-$centre_y}] $name $layer]
    } elseif {abs($x1 - $die_x1) < 1e-6} {
        lappend rows [list east 3 [expr {-$centre_y}] $name $layer]
    } else {
        puts stderr [format "pin_order: %s at (%.3f %.3f) is on no edge of the die" $name $centre_x $centre_y]
        incr faults
    }
}
if {$faults} {
    exit 1
}

# TABLE
# North and south pins run west to east, west and east pins north to south.
# The position is the pin's centre along its edge, in um from the die's
# origin.
set target [open $out_file w]
puts $target [format "%-28s %-6s %12s  %s" pin edge position_um layer]
foreach row [lsort -integer -index 1 [lsort -real -index 2 $rows]] {
    lassign $row edge rank along name layer
    puts $target [format "%-28s %-6s %12.3f  %s" $name $edge [expr {abs($along)}] $layer]
}
close $target
