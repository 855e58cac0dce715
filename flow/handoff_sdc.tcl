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
set ::env(SIGNOFF_CORNER) $corner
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
# as the project's does. In a session of one corner the SDC takes each mean
# clock arrival as a number, which the recorder asks of this session. Each
# line of the SDC that runs is noted, so that the comments of a branch that
# this mode skips are left out.
set recorder [interp create]
$recorder eval [list set sdc $sdc]
$recorder eval [list set helper $helper]
$recorder eval [list set ::env(SIGNOFF_MODE) $mode]
$recorder eval [list set ::env(SIGNOFF_CORNER) $corner]
set means {}
proc measured_mean {clock} {
    set value [mean_clock_arrival $clock]
    dict set ::means $clock $value
    return $value
}
$recorder alias measured_mean measured_mean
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
        proc ::at_mean_arrival {args} {
            error "handoff_sdc: the SDC names a reference pin in a session of one corner"
        }
        proc ::mean_clock_arrival {clock args} {
            measured_mean $clock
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

# WRITING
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
set grade 150
if {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
}
set grade_name [dict get {150 "150 MHz (core_clk 6.667 ns)" 133 "133.33 MHz (core_clk 7.5 ns)"} $grade]
lappend text "# Speed grade $grade_name. The layout serves both grades, and only"
lappend text "# the core clock's period and the bounds of one core period differ between"
lappend text "# them. The environment's SPEED_GRADE picks the grade that make handoff"
lappend text "# writes: 150 (the default) or 133."
lappend text "#"
lappend text "# The project's SDC counts each port budget from the mean clock arrival at"
if {$partition eq ""} {
    lappend text "# this level's registers. Here each budget is a number against the clock"
} else {
    lappend text "# the registers of the flat design, the partitions' included, as flat"
    lappend text "# sign-off counts it. Here each budget is a number against the clock"
}
lappend text "# edge: the budget plus that mean for an input, and less it for an output."
lappend text "# The numbers hold for this routed layout at this corner, with propagated"
lappend text "# clocks. The means:"
dict for {clock value} $means {
    lappend text [format "#   %-9s %.4f ns" $clock $value]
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
        lappend text [render $command $words]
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
    if {[regexp {\$|-reference_pin|(^|\s)(source|proc)\s|env\(} $line]} {
        error "handoff_sdc: the written line '$line' does not stand alone"
    }
}
set target [open $out_file w]
puts $target [join $text \n]
close $target
puts "handoff_sdc $name $mode $corner: [llength $recorded] commands, means [join [dict values $means] {, }] ns,\
    written to [file tail $out_file]"
