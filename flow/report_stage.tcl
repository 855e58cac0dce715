# STAGE REPORT
# The report stops the make when the clock does not run from core_clk
# straight into the clock gate, and from there through buffers and inverters
# alone to every register and SRAM.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# Extracted wires come as one SPEF for each corner, at that corner's RC. They
# are read before the constraints as well as after them, as sign-off reads
# them, because the register that a budget counts from is chosen from the
# arrivals that stand while the constraints are read.
set parasitics $::env(STAGE_PARASITICS)
proc read_extracted {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STAGE_SPEF_$corner)
    }
}
if {$parasitics ni {placement global_routing}} {
    read_extracted
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_RC)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
    set source $parasitics
} else {
    read_extracted
    set source "[file tail $::env(STAGE_SPEF_slow)] (slow), [file tail $::env(STAGE_SPEF_fast)] (fast)"
}
puts "stage [file rootname [file tail $::env(STAGE_DB)]], parasitics from $source"

# CELLS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set count 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    incr count
    set area [expr {$area + $cell_area}]
}
set core [$block getCoreArea]
set free [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]
puts [format "cells %d, standard-cell area %.0f um2, utilization %.1f%% of %.0f um2 (core less SRAMs)" \
    $count $area [expr {100.0 * $area / $free}] $free]

# SLACK
foreach corner {slow fast} {
    puts [format "setup %s: WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
    puts [format "hold %s: WNS %.3f ns, TNS %.3f ns" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# CLOCK ROOT
set faults {}
set root_cell $::env(CLOCK_ROOT_CELL)
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
set root NULL
if {[llength $port_loads] != 1} {
    lappend faults "core_clk drives [llength $port_loads] pins, not the clock gate alone"
} elseif {[[[lindex $port_loads 0] getInst] getMaster] ne [[ord::get_db] findMaster $root_cell]} {
    lappend faults "core_clk drives [[[lindex $port_loads 0] getInst] getName], not a $root_cell"
} else {
    set root [[lindex $port_loads 0] getInst]
}

# From a clock pin's net back to the gate, through cells with one input and
# through the clock gates behind it.
set reached {}
proc reaches_root {net root} {
    if {[dict exists $::reached $net]} {
        return [dict get $::reached $net]
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $root} {
            set found 1
            break
        }
        set inputs [lmap pin [$inst getITerms] {
            if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {[[$inst getMaster] getName] eq $::root_cell} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set found [reaches_root [[lindex $inputs 0] getNet] $root]
        }
    }
    dict set ::reached $net $found
    return $found
}

# CLOCK ARRIVALS
# Each clock pin's arrival is midway between its early and late arrival, so
# that the derates cancel. The insertion delay is their mean over the flops.
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$root ne "NULL"} {
        set net [[$inst findITerm [get_name $pin]] getNet]
        if {$net eq "NULL" || ![reaches_root $net $root]} {
            lappend faults "[get_full_name $pin] is not clocked from $root_cell [$root getName]"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report_stage: no rising arrival of core_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
foreach corner {slow fast} {
    lassign [spread [lmap pin $flop_pins {arrival $pin $corner}]] mean earliest latest
    lassign [spread [lmap pin $sram_pins {arrival $pin $corner}]] - sram_earliest sram_latest
    puts [format "clock %s: insertion %.3f ns (mean of %d flops), flops %.3f to %.3f ns (skew %.3f), SRAMs %.3f to %.3f ns" \
        $corner $mean [llength $flop_pins] $earliest $latest [expr {$latest - $earliest}] $sram_earliest $sram_latest]
}
report_clock_skew -scenes slow
report_clock_skew -scenes fast

# WORST PATHS
if {[info exists ::env(STAGE_ENDPOINTS)]} {
    source $::env(PROJECT)/flow/endpoint_slack.tcl
    write_endpoint_slack $::env(STAGE_ENDPOINTS)
}
report_checks -path_delay max -scene slow -format end -group_path_count 10
report_checks -path_delay min -scene fast -format end -group_path_count 10
report_checks -path_delay max -scene slow

if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "report_stage: [llength $faults] faults in the clock network"
}
puts "clock root: core_clk drives $root_cell [$root getName] alone, which reaches all [llength [concat $flop_pins $sram_pins]] clock pins"
