# CLOCK GATE PLACEMENT
# A gate below the root drives the registers of one enable. It is moved to
# the centre of those registers before the tree is built, so that its output
# net stays short and its branch ends near the rest of the tree. The lane's
# gate at the root drives other gates and keeps its place under the clock
# pin.
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1

proc gate_loads {inst} {
    lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

# WIDE GATES
# Where the level sets CLOCK_GATE_SPAN, a gate whose registers span more
# than that (half the perimeter of their box, in um) is copied, and the copy
# takes the half of them on the far side, until every gate's registers lie
# within the span. The top's select gates serve registers in all eight
# crossbar columns, and one gate for each set ran its branch the length of
# the strip beside the main tree's.
proc split_by_place {iterms parts} {
    if {$parts == 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm $x $y
    }]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set first [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first / $parts}]
    concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_by_place [lrange $sorted $cut end] [expr {$parts - $first}]]
}

proc load_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
        / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

if {[info exists ::env(CLOCK_GATE_SPAN)]} {
    set copies 0
    set pending [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        set inst
    }]
    while {[llength $pending]} {
        set pending [lassign $pending inst]
        set loads [gate_loads $inst]
        if {[llength $loads] < 2} continue
        if {$gate_master in [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]} continue
        if {[load_span $loads] <= $::env(CLOCK_GATE_SPAN)} continue
        lassign [split_by_place $loads 2] - far
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copies"]
        set net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_copy$copies"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend pending $inst $copy
        incr copies
    }
    puts "clock gates: $copies copies of gates whose registers spanned more than $::env(CLOCK_GATE_SPAN) um"
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set loads [gate_loads $inst]
    if {$gate_master in [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        error "clock gates: [$inst getName] drives nothing"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
detailed_placement
check_placement
puts "clock gates: $moved gates placed at the centre of their registers"
