# INPUTS
foreach name {AREA_NETLIST AREA_DB AREA_SDC AREA_RC} {
    if {![file readable $::env($name)]} {
        error "area report: cannot read $name, $::env($name)"
    }
}
foreach lef $::env(AREA_LEFS) {
    read_lef $lef
}
foreach lib $::env(AREA_SLOW_LIBS) {
    read_liberty $lib
}
set report [open $::env(AREA_OUT) w]
proc emit {text} {
    puts $text
    puts $::report $text
}
proc row {format args} {
    emit [format $format {*}$args]
}
proc lookup {values key {default 0}} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}
proc add {variable key amount} {
    upvar $variable values
    dict set values $key [expr {[lookup $values $key 0.0] + $amount}]
}

# ROUTED LANE
# Standard cells as the utilization counts them, fill, decap and taps left
# out.
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set top [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set area_of([$master getName]) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

set routed {}
set routed_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area_of($master_name)}]
        continue
    }
    if {[regexp {^sg13g2_(fill|decap)|tap} $master_name]} continue
    dict set routed [$inst getName] $master_name
    set routed_area [expr {$routed_area + $area_of($master_name)}]
}
if {![dict size $routed] || !$macros} {
    error "area report: [dict size $routed] standard cells and $macros SRAMs in $::env(AREA_DB)"
}
set core [$block getCoreArea]
set free [expr {[$core dx] * [$core dy] / $dbu / $dbu - $macro_area}]

proc is_port_cell {name} {
    regexp {^(port_|scan_in_buffer|scan_out_buffer)} $name
}

# Pins held by each tie cell
set tie_loads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set pins 0
    set sram_pins 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        incr pins [llength [[$output getNet] getBTerms]]
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            incr pins
            if {[[[$load getInst] getMaster] isBlock]} {
                incr sram_pins
            }
        }
    }
    dict set tie_loads [$inst getName] [list $pins $sram_pins]
}

# HOLD CHAINS
# A hold cell is classed by where its chain of hold cells starts and ends. A
# chain that reaches an SRAM pin counts as the SRAM's even where it starts at
# a port cell.
proc hold_ends {inst} {
    set ends {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            lappend ends port
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set name [$next getName]
            if {[string match hold* $name]} {
                lappend ends {*}[hold_ends $next]
            } elseif {[[$next getMaster] isBlock]} {
                lappend ends sram
            } elseif {[is_port_cell $name]} {
                lappend ends port
            } else {
                lappend ends logic
            }
        }
    }
    lsort -unique $ends
}
proc hold_start {inst} {
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set previous [$driver getInst]
            if {[string match hold* [$previous getName]]} {
                return [hold_start $previous]
            }
            return [expr {[is_port_cell [$previous getName]] ? "port" : "logic"}]
        }
    }
    error "area report: hold cell [$inst getName] has no driver"
}
set hold_kind {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set ends [hold_ends $inst]
    if {"sram" in $ends} {
        dict set hold_kind $name hold_sram
    } elseif {[hold_start $inst] eq "port"} {
        dict set hold_kind $name hold_inputs
    } elseif {"port" in $ends} {
        dict set hold_kind $name hold_outputs
    } else {
        dict set hold_kind $name hold_registers
    }
}

# SYNTHESIS
# The netlist replaces the routed design, since a session holds one design.
read_verilog $::env(AREA_NETLIST)
link_design $top
set block [ord::get_db_block]

proc kind {master} {
    set cell [string map {sg13g2_ ""} $master]
    switch -regexp -- $cell {
        {^s?df} { return flop }
        {^s?lgcp} { return clock_gate }
        {^tie(hi|lo)$} { return tie }
        {^inv_} { return inverter }
        {^buf_} { return buffer }
        {^dlygate} { return delay }
        {^x(n)?or[0-9]_} { return xor }
        {^mux[0-9]_} { return mux }
        {^(n?and|n?or)[0-9]b?_} -
        {^a[0-9]+oi?_} -
        {^o[0-9]+ai?_} { return and_or }
    }
    error "area report: no kind for the cell $master"
}
proc module_of {name} {
    if {[regexp {^([^.]+)\.} $name -> module]} {
        return $module
    }
    return $::top
}

set synthesis {}
set endpoints {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict set endpoints $name [module_of $name]
        continue
    }
    dict set synthesis $name $master_name
    switch [kind $master_name] {
        flop -
        clock_gate {
            dict set endpoints $name [module_of $name]
        }
        tie {
            lappend ties $inst
        }
    }
}
if {![dict size $synthesis]} {
    error "area report: no standard cell in $::env(AREA_NETLIST)"
}

# Loads of the tie cells
# The flow's tie repair names each of its tie cells after the load it was
# made for.
set tie_pins {}
set tie_buffers {}
foreach inst $ties {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            dict set tie_pins $name 1
            if {[dict exists $synthesis $name] && [kind [dict get $synthesis $name]] eq "buffer"} {
                dict set tie_buffers $name 1
            }
        }
    }
}

# MODULE OF EACH LOGIC CELL
# A cell belongs to the modules of the registers, SRAM pins and clock gate
# that its fanout reaches first, or to the output ports.
proc net_modules {net} {
    if {[info exists ::net_modules($net)]} {
        return $::net_modules($net)
    }
    set modules {}
    if {[llength [$net getBTerms]]} {
        lappend modules "output ports"
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [$inst getName]
        if {[dict exists $::endpoints $name]} {
            lappend modules [dict get $::endpoints $name]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend modules {*}[net_modules [$output getNet]]
            }
        }
    }
    set ::net_modules($net) [lsort -unique $modules]
}
set cell_modules {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $endpoints $name]} continue
    set modules {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend modules {*}[net_modules [$output getNet]]
        }
    }
    dict set cell_modules $name [lsort -unique $modules]
}

# SYNTHESIS BY KIND
set kinds {
    flop       "flip-flops"
    and_or     "and, or, nand, nor, aoi, oai"
    xor        "xor, xnor"
    mux        "multiplexers"
    inverter   "inverters"
    buffer     "buffers"
    tie_buffer "buffers behind tie cells"
    delay      "delay cells"
    clock_gate "clock gates"
    tie        "tie cells"
}
set synthesis_area 0.0
foreach variable {kind_cells kind_area removed_cells removed_area flop_cells flop_area} {
    set $variable {}
}
foreach {name master_name} $synthesis {
    set cell_kind [kind $master_name]
    if {[dict exists $tie_buffers $name]} {
        set cell_kind tie_buffer
    }
    set area $area_of($master_name)
    set synthesis_area [expr {$synthesis_area + $area}]
    dict incr kind_cells $cell_kind
    add kind_area $cell_kind $area
    if {![dict exists $routed $name]} {
        dict incr removed_cells $cell_kind
        add removed_area $cell_kind $area
    }
    if {$cell_kind eq "flop"} {
        dict incr flop_cells $master_name
        add flop_area $master_name $area
    }
}

emit "SYNTHESIS BY KIND ($::env(AREA_NETLIST))"
set line "%-32s %7s %11s %9s %11s"
row $line kind cells area_um2 removed removed_um2
dict for {cell_kind label} $kinds {
    row $line $label [lookup $kind_cells $cell_kind 0] [format %.1f [lookup $kind_area $cell_kind 0.0]] \
        [lookup $removed_cells $cell_kind 0] [format %.1f [lookup $removed_area $cell_kind 0.0]]
}
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed_cells]]
set removed_total [tcl::mathop::+ 0.0 {*}[dict values $removed_area]]
row $line total [dict size $synthesis] [format %.1f $synthesis_area] $removed_count [format %.1f $removed_total]
emit ""

# SCAN SWAP
# Every flop becomes the scan flop of the same drive after the floorplan.
proc scan_twin {master} {
    set twin [regsub {^sg13g2_d} $master sg13g2_sd]
    if {![info exists ::area_of($twin)]} {
        error "area report: no scan twin $twin of $master"
    }
    return $twin
}
emit "SCAN SWAP OF THE SYNTHESIS FLOPS"
set line "%-20s %6s %11s %-20s %11s %11s %11s"
row $line master cells area_um2 scan_twin twin_um2 scan_cost routed_um2
set swap_cost 0.0
dict for {master_name count} $flop_cells {
    set twin [scan_twin $master_name]
    set twin_area [expr {$count * $area_of($twin)}]
    set as_routed 0.0
    foreach {name before} $synthesis {
        if {$before eq $master_name} {
            set as_routed [expr {$as_routed + $area_of([dict get $routed $name])}]
        }
    }
    set cost [expr {$twin_area - [dict get $flop_area $master_name]}]
    set swap_cost [expr {$swap_cost + $cost}]
    row $line $master_name $count [format %.1f [dict get $flop_area $master_name]] $twin [format %.1f $twin_area] \
        [format %+.1f $cost] [format %.1f $as_routed]
}
emit ""

# SYNTHESIS BY MODULE
# A logic cell that reaches several modules adds an equal share of its area
# to each.
foreach variable {register_cells register_area module_scan logic_cells logic_area share_area} {
    set $variable {}
}
foreach {name module} $endpoints {
    if {![dict exists $synthesis $name]} continue
    set area $area_of([dict get $synthesis $name])
    dict incr register_cells $module
    add register_area $module $area
    if {[kind [dict get $synthesis $name]] eq "flop"} {
        set cost [expr {$area_of([scan_twin [dict get $synthesis $name]]) - $area}]
        add module_scan $module $cost
    }
}
set shared_cells 0
set shared_area 0.0
set unloaded {}
foreach {name modules} $cell_modules {
    set area $area_of([dict get $synthesis $name])
    if {![llength $modules]} {
        lappend unloaded $name
        continue
    }
    if {[llength $modules] == 1} {
        set module [lindex $modules 0]
        dict incr logic_cells $module
        add logic_area $module $area
        continue
    }
    incr shared_cells
    set shared_area [expr {$shared_area + $area}]
    foreach module $modules {
        add share_area $module [expr {$area / [llength $modules]}]
    }
}
if {[llength $unloaded]} {
    error "area report: [llength $unloaded] synthesis cells reach no register, SRAM or port: [lrange $unloaded 0 9]"
}

emit "SYNTHESIS BY MODULE (registers by name, logic by the registers and SRAM pins it drives)"
set line "%-16s %9s %11s %11s %7s %11s %11s %11s"
row $line module registers reg_um2 scan_cost logic logic_um2 shared_um2 total_um2
set modules [lsort -unique [concat [dict keys $register_cells] [dict keys $logic_cells] [dict keys $share_area]]]
set module_total 0.0
foreach module $modules {
    set total [expr {[lookup $register_area $module 0.0] + [lookup $logic_area $module 0.0] \
        + [lookup $share_area $module 0.0]}]
    set module_total [expr {$module_total + $total}]
    row $line $module [lookup $register_cells $module 0] [format %.1f [lookup $register_area $module 0.0]] \
        [format %+.1f [lookup $module_scan $module 0.0]] [lookup $logic_cells $module 0] \
        [format %.1f [lookup $logic_area $module 0.0]] [format %.1f [lookup $share_area $module 0.0]] [format %.1f $total]
}
row $line total [tcl::mathop::+ {*}[dict values $register_cells]] [format %.1f [tcl::mathop::+ {*}[dict values $register_area]]] \
    [format %+.1f $swap_cost] [tcl::mathop::+ {*}[dict values $logic_cells]] [format %.1f [tcl::mathop::+ {*}[dict values $logic_area]]] \
    [format %.1f $shared_area] [format %.1f $module_total]
emit [format "shared: %d logic cells of %.1f um2 reach more than one module" $shared_cells $shared_area]
if {abs($module_total - $synthesis_area) > 0.01} {
    error [format "area report: the modules hold %.2f um2, the netlist %.2f um2" $module_total $synthesis_area]
}
emit ""

# ROUTED LANE BY ORIGIN
# Each cell goes to one class, by its name and by its master against the
# netlist. A tie cell named after a load of a synthesis tie cell, with a
# serial number behind it, took that tie's place at the floorplan.
set classes {
    kept                "synthesis logic at its size"
    larger              "synthesis logic resized up"
    smaller             "synthesis logic resized down"
    scan                "scan flops at the swap's size"
    scan_larger         "scan flops resized up"
    scan_smaller        "scan flops resized down"
    port                "port cells (port_*)"
    port_scan           "port cells from the scan stitch"
    scan_gate           "scan output gates"
    hold_sram           "hold delay reaching SRAM pins"
    hold_inputs         "hold delay behind input ports"
    hold_outputs        "hold delay before output ports"
    hold_registers      "hold delay between registers"
    buffering           "setup buffering, buffers"
    buffering_inverters "setup buffering, inverters"
    remap               "setup, logic rebuilt (remap*)"
    clone               "setup, gate copies"
    fanout              "fanout and slew buffers"
    clock_tree          "clock tree (clkbuf*, clkload*)"
    clock_gate          "clock gate"
    tie_synthesis       "tie cells in place of synthesis's"
    tie_repair          "tie cells of placement repair"
    spare               "spare cells (spare_*)"
}
proc base {master} {
    regsub {_[0-9]+$} $master ""
}
proc size_class {master before} {
    if {$master eq $before} {
        return ""
    }
    if {[base $master] ne [base $before]} {
        return changed
    }
    set drive [regsub {.*_} $master ""]
    set drive_before [regsub {.*_} $before ""]
    expr {$drive > $drive_before ? "larger" : "smaller"}
}
proc routed_class {name master} {
    if {[dict exists $::synthesis $name]} {
        set before [dict get $::synthesis $name]
        switch [kind $before] {
            clock_gate {
                set class [expr {$master eq $before ? "clock_gate" : "changed"}]
            }
            flop {
                set class [size_class $master [scan_twin $before]]
                set class [expr {$class eq "" ? "scan" : $class eq "changed" ? $class : "scan_$class"}]
            }
            default {
                set class [size_class $master $before]
                set class [expr {$class eq "" ? "kept" : $class}]
            }
        }
        if {$class eq "changed"} {
            error "area report: $name is $master on the routed lane and $before in the netlist"
        }
        return $class
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[kind $master] eq "tie"} {
        if {[regexp {^(.*)_[0-9]+$} $name -> load] && [dict exists $::tie_pins $load]} {
            return tie_synthesis
        }
        return tie_repair
    }
    switch -regexp -- $name {
        {^port_} { return port }
        {^scan_(in|out)_buffer} { return port_scan }
        {^scan_out_gate} { return scan_gate }
        {^hold} { return [dict get $::hold_kind $name] }
        {^(rebuffer|split)} { return [expr {[kind $master] eq "inverter" ? "buffering_inverters" : "buffering"}] }
        {^remap} { return remap }
        {^clone} { return clone }
        {^(fanout|load_slew|max_cap|max_length|wire)} { return fanout }
        {^(clkbuf|clkload)} { return clock_tree }
    }
    error "area report: no class for $name ($master) on the routed lane"
}

foreach variable {members class_cells class_area class_change} {
    set $variable {}
}
foreach {name master} $routed {
    set class [routed_class $name $master]
    dict lappend members $class $name
    dict incr class_cells $class
    add class_area $class $area_of($master)
    if {[dict exists $synthesis $name]} {
        set change [expr {$area_of($master) - $area_of([dict get $synthesis $name])}]
        add class_change $class $change
    }
}

emit "ROUTED LANE BY ORIGIN ($::env(AREA_DB))"
set line "%-36s %7s %11s %13s"
row $line class cells area_um2 over_netlist
set class_total 0.0
set class_count 0
dict for {class label} $classes {
    set area [lookup $class_area $class 0.0]
    set class_total [expr {$class_total + $area}]
    incr class_count [lookup $class_cells $class 0]
    set change [expr {[dict exists $class_change $class] ? [format %+.1f [dict get $class_change $class]] : "-"}]
    row $line $label [lookup $class_cells $class 0] [format %.1f $area] $change
}
row $line total $class_count [format %.1f $class_total] ""
if {$class_count != [dict size $routed] || abs($class_total - $routed_area) > 0.01} {
    error [format "area report: the classes hold %d cells of %.2f um2, the lane %d of %.2f um2" \
        $class_count $class_total [dict size $routed] $routed_area]
}
emit ""

# FROM SYNTHESIS TO THE ROUTED LANE
set resize 0.0
foreach class {larger smaller scan_larger scan_smaller} {
    foreach name [lookup $members $class {}] {
        set before [dict get $synthesis $name]
        if {[kind $before] eq "flop"} {
            set before [scan_twin $before]
        }
        set resize [expr {$resize + $area_of([dict get $routed $name]) - $area_of($before)}]
    }
}
set added 0.0
set added_cells 0
foreach {class label} $classes {
    if {$class in {kept larger smaller scan scan_larger scan_smaller clock_gate}} continue
    set added [expr {$added + [lookup $class_area $class 0.0]}]
    incr added_cells [lookup $class_cells $class 0]
}
emit "FROM SYNTHESIS TO THE ROUTED LANE"
set line "%-44s %7s %11s"
row $line step cells area_um2
row $line "synthesis standard cells" [dict size $synthesis] [format %.1f $synthesis_area]
row $line "removed by the flow" -$removed_count [format %+.1f [expr {-$removed_total}]]
row $line "scan swap of the flops" "" [format %+.1f $swap_cost]
row $line "resizing of synthesis cells and scan flops" "" [format %+.1f $resize]
row $line "cells added by the flow" +$added_cells [format %+.1f $added]
set bridge [expr {$synthesis_area - $removed_total + $swap_cost + $resize + $added}]
row $line "routed lane" [expr {[dict size $synthesis] - $removed_count + $added_cells}] [format %.1f $bridge]
if {abs($bridge - $routed_area) > 0.01} {
    error [format "area report: synthesis and its changes give %.2f um2, the routed lane %.2f um2" $bridge $routed_area]
}
emit ""

# TIE CELLS
emit "TIE CELLS"
set line "%-36s %7s %9s %9s %14s %14s"
row $line class cells pins most_pins one_sram_pin only_sram_pins
foreach class {tie_synthesis tie_repair spare} {
    set cells 0
    set pins 0
    set most 0
    set single 0
    set only_sram 0
    foreach name [lookup $members $class {}] {
        if {![dict exists $tie_loads $name]} continue
        lassign [dict get $tie_loads $name] held sram_held
        incr cells
        incr pins $held
        set most [expr {max($most, $held)}]
        if {$held == 1 && $sram_held == 1} {
            incr single
        }
        if {$held && $held == $sram_held} {
            incr only_sram
        }
    }
    row $line [dict get $classes $class] $cells $pins $most $single $only_sram
}
emit ""

# SLACK OF EACH GROUP
# Each group comes out in a session of its own, and group none times the
# lane as routed on the same estimates. The rebuilt logic and the inverters
# of setup buffering cannot be taken out by remove_buffers, and are not
# timed.
set work $::env(AREA_WORK)
file mkdir $work
set groups {
    none           {}
    hold           {hold_sram hold_inputs hold_outputs hold_registers}
    hold_sram      {hold_sram}
    hold_inputs    {hold_inputs}
    hold_outputs   {hold_outputs}
    hold_registers {hold_registers}
    buffering      {buffering}
    sizing         {larger smaller scan_larger scan_smaller}
    fanout         {fanout}
}
set sessions {}
foreach {group group_classes} $groups {
    set names [concat {*}[lmap class $group_classes {lookup $members $class {}}]]
    unset -nocomplain ::env(AREA_REMOVE) ::env(AREA_RESIZE) ::env(AREA_CLOCK)
    set ::env(AREA_GROUP) $group
    set list_file [file join $work $group.list]
    set channel [open $list_file w]
    if {$group eq "none"} {
        set ::env(AREA_CLOCK) 1
    } elseif {$group eq "sizing"} {
        foreach name $names {
            set before [dict get $synthesis $name]
            if {[kind $before] eq "flop"} {
                set before [scan_twin $before]
            }
            puts $channel [list $name $before]
        }
        set ::env(AREA_RESIZE) $list_file
    } else {
        foreach name $names {
            if {[kind [dict get $routed $name]] ni {buffer delay}} {
                error "area report: $name of $group is [dict get $routed $name], no buffer"
            }
            puts $channel [list $name]
        }
        set ::env(AREA_REMOVE) $list_file
    }
    close $channel
    if {$group ne "none" && ![llength $names]} {
        error "area report: group $group holds no cell"
    }
    set log [file join $work $group.log]
    if {[catch {exec {*}$::env(AREA_SESSION) >& $log} message]} {
        error "area report: the session of $group failed ($message), see $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp "(?n)^session $group: (.*)\$" $text -> figures]} {
        error "area report: no figures in $log"
    }
    dict set sessions $group $figures
    dict set group_cells $group [llength $names]
    if {$group eq "sizing"} {
        dict set group_area $group $resize
    } else {
        dict set group_area $group [tcl::mathop::+ 0.0 {*}[lmap name $names {set area_of([dict get $routed $name])}]]
    }
    if {$group eq "none"} {
        foreach corner {slow fast} {
            if {![regexp "(?n)^clock $corner: (.*)\$" $text -> clock]} {
                error "area report: no clock arrivals at $corner in $log"
            }
            dict set clocks $corner $clock
        }
    }
}

emit "SLACK WITH EACH GROUP TAKEN OUT (placement estimates, setup at slow and hold at fast in ns, area that the group adds)"
set line "%-16s %6s %9s %8s %10s %7s %8s %10s %7s %5s %5s %6s"
row $line group cells added_um2 setup tns failing hold tns failing slew cap fanout
foreach {group -} $groups {
    set figures [dict get $sessions $group]
    row $line $group [dict get $group_cells $group] [format %.1f [dict get $group_area $group]] \
        [format %.3f [dict get $figures setup_wns]] [format %.3f [dict get $figures setup_tns]] [dict get $figures setup_failing] \
        [format %.3f [dict get $figures hold_wns]] [format %.3f [dict get $figures hold_tns]] [dict get $figures hold_failing] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]
}
emit ""

emit "CLOCK TREE ON THE SAME ESTIMATES (mean of early and late arrival, ns)"
set line "%-6s %9s %6s %9s %9s %7s %14s %14s"
row $line corner insertion flops earliest latest skew sram_earliest sram_latest
foreach corner {slow fast} {
    set clock [dict get $clocks $corner]
    row $line $corner [format %.3f [dict get $clock mean]] [dict get $clock flops] [format %.3f [dict get $clock earliest]] \
        [format %.3f [dict get $clock latest]] [format %.3f [expr {[dict get $clock latest] - [dict get $clock earliest]}]] \
        [format %.3f [dict get $clock sram_earliest]] [format %.3f [dict get $clock sram_latest]]
}
emit ""

# SUMMARY
set flop_total [tcl::mathop::+ {*}[dict values $flop_area]]
emit [format "area synthesis: %d standard cells of %.0f um2, %d flops of %.0f um2, scan swap %+.0f um2" \
    [dict size $synthesis] $synthesis_area [tcl::mathop::+ {*}[dict values $flop_cells]] $flop_total $swap_cost]
emit [format "area routed: %d standard cells of %.0f um2 in %d classes over %.0f um2 (core less %d SRAMs), %.2f%%" \
    [dict size $routed] $routed_area [dict size $classes] $free $macros [expr {100.0 * $routed_area / $free}]]
foreach {group -} $groups {
    set figures [dict get $sessions $group]
    set figures [format "setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" \
        [dict get $figures setup_wns] [dict get $figures hold_wns] [dict get $figures slew] [dict get $figures capacitance] \
        [dict get $figures fanout]]
    if {$group eq "none"} {
        emit "area slack as routed: $figures"
    } else {
        emit [format "area slack without %s (%d cells, %+.0f um2): %s" $group [dict get $group_cells $group] \
            [dict get $group_area $group] $figures]
    }
}
close $report
