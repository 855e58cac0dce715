# TIE CELLS AT THE SRAMS
# The SRAMs' test inputs, the read port's write data and the byte masks are
# held by tie cells. Synthesis gives each tie cell eight of these pins
# wherever they lie along the 700 um pin edge, and placement repair then
# gives every SRAM pin a cell of its own, 1,024 in the lane. The pins in
# TIE_SHARED_PINS are ignored while the test enables and the read port's
# write enable are low, so a glitch on them changes nothing, and they share
# tie cells: each SRAM's pins of one level are grouped in runs of
# neighbours, at most TIE_FANOUT pins (the kit's fanout limit) within
# TIE_SPAN um along the edge, with one tie cell in front of the middle of
# each run. These cells and nets are kept from repair. The enables, clocks,
# delay selects and the write port's byte masks keep a tie cell each.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout $::env(TIE_FANOUT)
set tie_span [expr {round($::env(TIE_SPAN) * $dbu)}]
set tie_gap [expr {round($::env(TIE_GAP) * $dbu)}]
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
proc shared_pin {iterm} {
    foreach pattern $::env(TIE_SHARED_PINS) {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            return 1
        }
    }
    return 0
}

# TIED SRAM PINS
# A tie cell whose every load is an SRAM pin gives up the shared pins.
set tied {}
set removed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $tie_outputs $master_name] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm [dict get $tie_outputs $master_name]] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    set only_macros 1
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set only_macros 0
        }
    }
    if {!$only_macros} continue
    set kept 0
    foreach iterm $loads {
        if {![shared_pin $iterm]} {
            incr kept
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "tie cells: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        dict lappend tied [list [[$iterm getInst] getName] $master_name] [list $x $y $iterm]
        $iterm disconnect
    }
    if {!$kept} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
if {![dict size $tied]} {
    error "tie cells: no tie cell holds an SRAM pin of TIE_SHARED_PINS"
}

# RUNS OF NEIGHBOURING PINS
set created 0
dict for {key pins} $tied {
    lassign $key macro_name master_name
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set tie_master [$db findMaster $master_name]
    set output [dict get $tie_outputs $master_name]
    set level [expr {$master_name eq "sg13g2_tielo" ? "low" : "high"}]
    set runs {}
    set run {}
    foreach pin [lsort -integer -index 0 $pins] {
        if {[llength $run] == $tie_fanout || ([llength $run] && [lindex $pin 0] - [lindex $run 0 0] > $tie_span)} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
    }
    lappend runs $run

    set number 0
    foreach run $runs {
        set name [format "tie_%s_%s%03d" [string map {. _} $macro_name] $level $number]
        set inst [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm $output] connect $net
        foreach pin $run {
            [lindex $pin 2] connect $net
        }

        # in front of the middle of the run, outside the SRAM's halo
        set middle [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2 - [$tie_master getWidth] / 2}]
        set pin_y [lindex $run 0 1]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set y [expr {[$box yMin] - $tie_gap - [$tie_master getHeight]}]
        } else {
            set y [expr {[$box yMax] + $tie_gap}]
        }
        $inst setLocation $middle $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr number
        incr created
    }
}
global_connect
set pins 0
dict for {key run} $tied {
    incr pins [llength $run]
}
puts "tie cells: $pins SRAM pins on $created tie cells, at most $tie_fanout within $::env(TIE_SPAN) um each; $removed tie cells of synthesis removed"
