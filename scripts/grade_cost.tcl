# SPEED-GRADE COST
# Times one routed level (COST_DB with COST_SPEF) or the flat design
# (COST_NETLIST and COST_PARTITION_NETLIST, with COST_SPEF and
# COST_PARTITION_SPEF read into each instance of COST_PARTITION) in one
# mode (COST_MODE) at one corner (COST_CORNER), at the speed grade in the
# environment. Each failing endpoint's worst path is put in a class by the
# first pattern of COST_CLASSES that matches "START -> END", and described
# by what sets its delay. Writes the paths to COST_OUT and a line for each
# class to the log. Exits with status 1 on a missing input or an unmatched
# path.
proc fail {text} {
    puts "FAIL $text"
    exit 1
}
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "input $name is missing or empty"
    }
    return $::env($name)
}

# DESIGN
foreach lib $::env(COST_LIBS) {
    if {![file isfile $lib]} {
        fail "library $lib is missing"
    }
    read_liberty $lib
}
set flat [info exists ::env(COST_NETLIST)]
if {$flat} {
    read_verilog [input_file COST_NETLIST]
    read_verilog [input_file COST_PARTITION_NETLIST]
    link_design $::env(COST_TOP)
} else {
    read_db [input_file COST_DB]
}
set spef [input_file COST_SPEF]
proc read_parasitics {} {
    read_spef $::spef
    if {$::flat} {
        foreach instance [get_cells -filter "ref_name == $::env(COST_PARTITION)" *] {
            read_spef -path [get_full_name $instance] [input_file COST_PARTITION_SPEF]
        }
    }
}

# The SPEF is read before the constraints, since the mean that the budgets
# count from is measured while they are read, and again after them.
read_parasitics
set ::env(SIGNOFF_MODE) $::env(COST_MODE)
set ::env(SIGNOFF_CORNER) $::env(COST_CORNER)
set ::clock_tree_built 1
read_sdc [input_file COST_SDC]
set_propagated_clock [all_clocks]
read_parasitics
set period [get_property [get_clocks core_clk] period]
set mean [mean_clock_arrival core_clk]

# CLASSES
set channel [open [input_file COST_CLASSES]]
set classes {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(.+?)\s*$} $line -> class pattern]} {
        fail "unparsed class line: $line"
    }
    lappend classes $class $pattern
}
close $channel
proc class_of {text} {
    foreach {class pattern} $::classes {
        if {[regexp -- $pattern $text]} {
            return $class
        }
    }
    fail "no class matches $text"
}

# PATHS
# For each path: the cells in the data path and how many are delay cells,
# the share of the data path's delay in wires, the largest fanout that it
# drives, and the capture clock's arrival less the launch clock's, or less
# the mean arrival that a port's budget counts from.
proc pin_name {pin} {
    return [get_full_name $pin]
}
set port_names {}
foreach port [get_ports *] {
    dict set port_names [get_full_name $port] 1
}
proc is_port {pin} {
    return [dict exists $::port_names [get_full_name $pin]]
}
proc readable_points {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        if {![catch {get_property $point pin} pin] && ![catch {get_property $point arrival} arrival]} {
            lappend points [list $pin $arrival]
        }
    }
    return $points
}
# Some flat paths give no readable point at all. Their delay cells and
# fanout then come from the path's pins, which may hold the launch clock's
# path as well, and their cell count, wire share, clock arrival and delay are
# left out (a dash).
proc describe_pins {path_end} {
    set pins [[$path_end path] pins]
    if {![llength $pins]} {
        fail "no pin on the path to [get_full_name [get_property $path_end endpoint]]"
    }
    set cells 0
    set delay_cells 0
    set fanout 0
    foreach pin [lrange $pins 1 end] {
        if {[is_port $pin] || [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
        incr cells
        if {[string match *dly* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr delay_cells
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
        }
    }
    incr ::unread
    return [list - $delay_cells - $fanout - -]
}
set ::unread 0
proc describe {path_end} {
    # In the flat design the points of a path found among many can fail to
    # read. The path is then found again on its own.
    set points [readable_points $path_end]
    if {![llength $points]} {
        set end [get_property $path_end endpoint]
        set path_end [lindex [find_timing_paths -path_delay max -to $end] 0]
        set points [readable_points $path_end]
    }
    if {![llength $points]} {
        return [describe_pins $path_end]
    }
    set cells 0
    set delay_cells 0
    set wire 0.0
    set fanout 0
    set previous ""
    set previous_arrival 0.0
    foreach point $points {
        lassign $point pin arrival
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            if {[is_port $pin] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                incr cells
                if {[string match *dly* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    incr delay_cells
                }
            }
        }
        if {![is_port $pin] && [get_property $pin direction] eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    lassign [lindex $points 0] first_pin first
    set data [expr {$previous_arrival - $first}]
    set capture [expr {[$path_end target_clk_delay] * 1e9}]
    if {[is_port $first_pin]} {
        set skew [expr {$capture - $::mean}]
    } else {
        set skew [expr {$capture - $first}]
    }
    return [list $cells $delay_cells [expr {$data > 0 ? $wire / $data : 0.0}] $fanout $skew $data]
}

# Endpoints under COST_SLACK (0 unless set) are described, so that a class
# that passes shows its worst path too.
set limit 0.0
if {[info exists ::env(COST_SLACK)]} {
    set limit $::env(COST_SLACK)
}
set path_ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
set failing [llength [lsearch -all -inline -not [lmap path_end $path_ends {expr {[get_property $path_end slack] < 0}}] 0]]
set out [open $::env(COST_OUT) w]
puts $out "class\tslack_ns\tstart\tend\tcells\tdelay_cells\twire_share\tfanout\tskew_ns\tdata_ns"
set summary {}
foreach path_end $path_ends {
    set start [pin_name [get_property $path_end startpoint]]
    set end [pin_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [class_of "$start -> $end"]
    lassign [describe $path_end] cells delay_cells wire_share fanout skew data
    proc figure {format value} {
        return [expr {$value eq "-" ? "-" : [format $format $value]}]
    }
    puts $out [join [list $class [format %.3f $slack] $start $end $cells $delay_cells [figure %.2f $wire_share] \
        $fanout [figure %.3f $skew] [figure %.3f $data]] \t]
    dict lappend summary $class [list $slack $cells $delay_cells $wire_share $fanout $skew]
}
close $out

# SUMMARY
# A class's failing endpoints and worst slack, and over its described paths
# the largest cell count, delay cells and fanout, the mean wire share and the
# most negative skew.
puts [format "cost %s %s %s: period %.3f ns, mean clock arrival %.3f ns, %d failing endpoints, worst setup slack %.3f ns" \
    $::env(COST_LEVEL) $::env(COST_MODE) $::env(COST_CORNER) $period $mean $failing [worst_slack -max]]
if {$::unread} {
    puts "cost: $::unread paths described from their pins alone, without cell count, wire share, clock arrival or delay"
}
foreach class [lsort [dict keys $summary]] {
    set rows [dict get $summary $class]
    set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set cells [tcl::mathfunc::max 0 {*}[lsearch -all -inline -not [lmap row $rows {lindex $row 1}] -]]
    set delays [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set shares [lsearch -all -inline -not [lmap row $rows {lindex $row 3}] -]
    set share [expr {[llength $shares] ? [tcl::mathfunc::double [::tcl::mathop::+ {*}$shares]] / [llength $shares] : 0.0}]
    set fanout [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
    set skews [lsearch -all -inline -not [lmap row $rows {lindex $row 5}] -]
    set skew [expr {[llength $skews] ? [tcl::mathfunc::min {*}$skews] : 0.0}]
    set below [llength [lsearch -all [lmap row $rows {expr {[lindex $row 0] < 0}}] 1]]
    puts [format "class %-22s %5d failing  worst %7.3f ns  cells <= %2d  delay cells <= %d  wire %3.0f%%  fanout <= %3d  skew >= %6.3f ns" \
        $class $below $worst $cells $delays [expr {100 * $share}] $fanout $skew]
}
