# HAND-OFF CONSTRAINTS
# The project's SDC is read in one mode at one corner, on the routed design
# with that corner's parasitics, as sign-off reads it. Its commands then run a
# second time in a recorder, which writes them out with every variable and
# branch resolved and every port budget turned into a plain number.
set name $::env(HANDOFF_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc [file normalize $::env(HANDOFF_SDC)]
set spef $::env(HANDOFF_SPEF)
set out_file $::env(HANDOFF_OUT)
set helper /opt/signoff/sdc.tcl

# DESIGN
# A level with partitions is read flat, with each partition's routed netlist
# and SPEF in every instance. Its budgets then count from the mean of all the
# registers that the chip times, the partitions' included, as flat sign-off
# counts them, and not from the level's own registers alone.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
set partition ""
if {[info exists ::env(HANDOFF_PARTITION)] && $::env(HANDOFF_PARTITION) ne ""} {
    set partition $::env(HANDOFF_PARTITION)
}
if {$partition eq ""} {
    read_db $::env(HANDOFF_DB)
    read_spef $spef
} else {
    read_verilog $::env(HANDOFF_NETLIST)
    read_verilog $::env(HANDOFF_PARTITION_NETLIST)
    link_design $name
    set instances [get_cells -quiet -filter "ref_name == $partition" *]
    if {![llength $instances] || [get_property [lindex $instances 0] is_hierarchical] != 1} {
        error "handoff_sdc: $name has no instance of $partition linked as a netlist"
    }
    read_spef $spef
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $::env(HANDOFF_PARTITION_SPEF)
    }
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# NAME LISTS
# A list of object names is written in braces, wrapped at about 100 columns.
proc name_list {names {width 0}} {
    set text "{"
    incr width
    set first 1
    foreach name $names {
        if {!$first && $width + [string length $name] > 100} {
            append text " \\\n    "
            set width 4
        } elseif {!$first} {
            append text " "
            incr width
        }
        append text $name
        incr width [string length $name]
        set first 0
    }
    append text "}"
}

# RECORDER
# Object queries return their own text, so that the written SDC names objects
# as the project's does. The helper's at_mean_arrival returns a marker for the
# port delays below. Each line of the SDC that runs is noted, so that the
# comments of a branch that this mode skips are left out.
set recorder [interp create]
$recorder eval [list set sdc $sdc]
$recorder eval [list set helper $helper]
$recorder eval [list set ::env(SIGNOFF_MODE) $mode]
$recorder eval [list proc name_list {names {width 0}} [info body name_list]]
$recorder eval {
    set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells
        all_inputs all_outputs all_clocks all_registers}
    set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
        set_driving_cell set_drive set_load set_input_transition set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
        set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
        set_clock_sense set_sense set_logic_zero set_logic_one set_ideal_network}
    set tokens {}
    set recorded {}
    set ran {}

    proc line_here {} {
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc} {
                return [dict get $frame line]
            }
        }
        return 0
    }

    proc word {value} {
        if {[dict exists $::tokens $value]} {
            return $value
        }
        if {[catch {llength $value} count] || $count < 2 || [regexp {[\s{}\\"]} [join $value ""]]} {
            return [list $value]
        }
        name_list $value 12
    }

    proc unknown {command args} {
        if {$command in $::queries} {
            set token "\[[join [lmap value [list $command {*}$args] {word $value}]]\]"
            dict set ::tokens $token 1
            return $token
        }
        if {$command ni $::commands} {
            error "handoff_sdc: $command is no SDC command that the hand-off can write"
        }
        lappend ::recorded [list [line_here] $command $args]
        return ""
    }

    rename source tcl_source
    proc source {file} {
        if {[file normalize $file] ne $::helper} {
            error "handoff_sdc: the SDC sources $file, which the hand-off can't carry"
        }
        proc ::at_mean_arrival {clock} {
            list -clock $clock -reference_pin @mean:$clock
        }
        proc ::mean_clock_arrival {args} {
            error "handoff_sdc: mean_clock_arrival has no written form"
        }
    }

    proc step {command operation} {
        dict set ::ran [line_here] 1
    }
    trace add execution tcl_source enterstep step
    tcl_source $sdc
}
set recorded [$recorder eval {set recorded}]
set ran [$recorder eval {set ran}]
set tokens [$recorder eval {set tokens}]
interp delete $recorder

# REFERENCE REGISTERS
# For each clock that a budget counts from, at_mean_arrival names the
# register nearest the mean arrival. Its early and late arrival are read at
# full precision.
set clocks {}
foreach entry $recorded {
    foreach word [lindex $entry 2] {
        if {[regexp {^@mean:(.+)$} $word -> clock] && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
}
set reference {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "handoff_sdc: $clock has no register near its mean arrival, so the tree is missing"
    }
    set pin [lindex $words 3]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    dict set reference $clock [list [get_full_name $pin] $early $late]
}

# PORT CREDITS
# An output delay that counts from a register pin gets the common-path credit
# of the clock tree that its path shares with that register, and a number
# against the clock edge gets none. Each port's slack is taken with and
# without the credit, and the difference is folded into that port's number.
proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}
set credited [port_slacks]
set ::sta_crpr_enabled 0
set plain [port_slacks]
set ::sta_crpr_enabled 1
set credit {}
dict for {port slacks} $credited {
    foreach bound {max min} with [dict get $credited $port] without [dict get $plain $port] {
        set value 0.0
        if {[finite $with] && [finite $without]} {
            set value [expr {$with - $without}]
        }
        dict set credit $port $bound $value
    }
}

# PORT BUDGETS
# A budget against the mean becomes a number against the clock edge. An input
# adds the reference register's arrival and an output takes it off, late for
# the maximum of an input and the minimum of an output, early for the others.
proc render {command words} {
    set text $command
    foreach value $words {
        if {[dict exists $::tokens $value]} {
            append text " " $value
        } else {
            append text " " [list $value]
        }
    }
    return $text
}
proc port_list {names} {
    return "\[get_ports [name_list $names 50]\]"
}
set credited_ports {}
proc resolve {command words} {
    global reference credit credited_ports
    set clock ""
    set mean_clock ""
    set bounds {}
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock {set clock [lindex $words [incr index]]}
            -reference_pin {
                if {![regexp {^@mean:(.+)$} [lindex $words [incr index]] -> mean_clock]} {
                    error "handoff_sdc: $command names a reference pin of its own"
                }
            }
            -max - -min {lappend bounds [string range $word 1 end]}
            -add_delay {lappend flags $word}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "handoff_sdc: $command $word is not resolved by the hand-off"
                }
                lappend positional $word
            }
        }
    }
    if {[llength $positional] != 2 || $clock ne $mean_clock} {
        error "handoff_sdc: can't read [render $command $words]"
    }
    lassign $positional budget token
    lassign [dict get $reference $clock] pin early late
    if {![llength $bounds]} {
        set bounds {max min}
    }
    set ports [lsort -dictionary [lmap port [uplevel #0 [string range $token 1 end-1]] {get_full_name $port}]]
    if {![llength $ports]} {
        error "handoff_sdc: $token matches no port"
    }

    set lines {}
    foreach bound $bounds {
        if {$command eq "set_input_delay"} {
            set base [expr {$budget + ($bound eq "max" ? $late : $early)}]
        } else {
            set base [expr {$budget - ($bound eq "max" ? $early : $late)}]
        }
        set sign [expr {$bound eq "max" ? -1 : 1}]
        set groups {}
        foreach port $ports {
            set value [dict get $credit $port $bound]
            if {abs($value) > 5e-5} {
                if {[dict exists $credited_ports $port $bound]} {
                    error "handoff_sdc: $port has a credit and more than one budget at its $bound bound"
                }
                dict set credited_ports $port $bound 1
            }
            dict lappend groups [format %.4f [expr {$base + $sign * $value}]] $port
        }
        dict for {number members} $groups {
            set target $token
            if {[dict size $groups] > 1} {
                set target [port_list $members]
            }
            lappend lines [join [list $command -clock $clock -$bound $number {*}$flags $target]]
        }
    }
    return $lines
}

# SOURCE LAYOUT
# The SDC is cut into sections at its capitalized headings. A comment block
# is kept when the first command after it ran, and stands above the next
# written command of its section.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
set headings {}
set blocks {}
set block {}
for {set index 0} {$index <= [llength $lines]} {incr index} {
    set text [string trim [lindex $lines $index]]
    set number [expr {$index + 1}]
    set comment [string match #* $text]
    set heading [regexp {^# [A-Z][A-Z0-9 ,/-]*$} $text]
    if {[llength $block] && (!$comment || $heading)} {
        set next $number
        while {$next <= [llength $lines] && ([string trim [lindex $lines $next-1]] eq ""
                || [string match #* [string trim [lindex $lines $next-1]]])} {
            incr next
        }
        lappend blocks [list [lindex $block 0 0] [dict exists $ran $next] [lmap item $block {lindex $item 1}]]
        set block {}
    }
    if {$heading} {
        lappend headings [list $number $text]
    } elseif {$comment} {
        lappend block [list $number $text]
    }
}
proc section_of {line} {
    set found 0
    foreach heading $::headings {
        if {[lindex $heading 0] < $line} {
            set found [lindex $heading 0]
        }
    }
    return $found
}

# WRITTEN SDC
set last_clock 0
foreach entry $recorded {
    if {[lindex $entry 1] eq "create_clock"} {
        set last_clock [section_of [lindex $entry 0]]
    }
}
set libraries [join [lmap lib $::env(HANDOFF_LIBS) {file tail $lib}] ", "]
set source_name [file tail $sdc]
if {[info exists ::env(PROJECT)]} {
    set source_name [string map [list [file normalize $::env(PROJECT)]/ ""] $sdc]
}
set text {}
lappend text "# Generated by flow/handoff_sdc.tcl from $source_name"
lappend text "# for $name in mode $mode at the $corner corner, with"
if {$partition eq ""} {
    lappend text "# $libraries and [file tail $spef]."
} else {
    lappend text "# $libraries and [file tail $spef],"
    lappend text "# flat with [file tail $::env(HANDOFF_PARTITION_NETLIST)] and\
        [file tail $::env(HANDOFF_PARTITION_SPEF)] in the [llength $instances] instances of $partition."
}
lappend text "# make handoff-sdc writes it again."
lappend text "#"
lappend text "# The project's SDC counts each port budget from the mean clock arrival at"
if {$partition eq ""} {
    lappend text "# this level's registers, through the register nearest that mean. Here each"
} else {
    lappend text "# the registers of the flat design, the partitions' included, through the"
    lappend text "# register nearest that mean, as flat sign-off counts it. Here each"
}
lappend text "# budget is a number against the clock edge: the budget plus that register's"
lappend text "# arrival for an input, and less it for an output, with the late arrival for"
lappend text "# the maximum of an input and the minimum of an output and the early one for"
lappend text "# the others. An output's number also holds the credit that the timer gives"
lappend text "# its worst path for the clock tree that it shares with that register. The"
lappend text "# numbers hold for this routed layout at this corner, with propagated clocks."
lappend text "# The registers nearest the mean:"
dict for {clock figures} $reference {
    lassign $figures pin early late
    lappend text [format "#   %-9s %s, %.4f ns early, %.4f ns late" $clock $pin $early $late]
}

set used {}
foreach section [concat 0 [lmap heading $headings {lindex $heading 0}]] {
    set entries {}
    foreach entry $recorded {
        if {[section_of [lindex $entry 0]] == $section} {
            lappend entries $entry
        }
    }
    if {![llength $entries]} continue
    lappend text ""
    if {$section} {
        lappend text [lindex [lsearch -inline -index 0 -integer $headings $section] 1]
    }
    foreach entry $entries {
        lassign $entry line command words
        foreach block $blocks {
            lassign $block first kept comment
            if {$first in $used || $first > $line || [section_of $first] != $section} continue
            lappend used $first
            if {$kept} {
                lappend text {*}$comment
            }
        }
        if {[lsearch -glob $words @mean:*] >= 0} {
            lappend text {*}[resolve $command $words]
        } else {
            lappend text [render $command $words]
        }
    }
    if {$section == $last_clock} {
        lappend text "" "# PROPAGATED CLOCKS"
        lappend text "# The port delays below count from the routed tree's arrival at the"
        lappend text "# registers, so every clock is propagated."
        lappend text "set_propagated_clock \[all_clocks\]"
    }
}

# The written file must stand alone.
foreach line $text {
    if {[string match #* $line]} continue
    if {[regexp {\$|@mean|-reference_pin|(^|\s)(source|proc)\s|env\(} $line]} {
        error "handoff_sdc: the written line '$line' does not stand alone"
    }
}
set target [open $out_file w]
puts $target [join $text \n]
close $target
puts "handoff_sdc $name $mode $corner: [llength $recorded] commands, [dict size $credited_ports] ports with a credit,\
    written to [file tail $out_file]"
