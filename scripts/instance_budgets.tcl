# PARTITION BUDGETS PER INSTANCE
# Every lane port of the four instances is timed in the flat design, in one
# mode (FLAT_MODE) at one corner (FLAT_CORNER), and held to the lane's budget
# from its budget table, counted from the mean clock arrival at that
# instance's own flops. The session ends with exit status 1 on a pin over
# its budget, on a port without a budget or group, and on any input or report
# that cannot be read.
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::faults]} {
        puts "budgets $::mode $::corner: FAIL, [llength $::faults] faults"
        exit 1
    }
    puts "budgets $::mode $::corner: PASS"
    exit 0
}
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fault "input $name is missing or empty"
        finish
    }
    return $::env($name)
}
proc step {text script} {
    if {[catch {uplevel 1 $script} message]} {
        fault "$text: $message"
        finish
    }
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_MODE) $mode
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# PORT GROUPS
# The first pattern that matches a port names its group.
set groups {
    sd    {sd_*}
    out   {out_*}
    sts   {sts_*}
    rel   {rel_*}
    cfg   {cfg_*}
    rst_n {rst_n}
    scan  {scan_* test_mode}
}
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return ""
}

# BUDGET TABLE
# One row for each port or bus, as the hand-off writes it from the lane's
# constraints. A row without delays stands for a clock.
set table [input_file BUDGET_TABLE]
set channel [open $table]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {![regexp {^mode\s+ports\s+direction\s+clock\s+min_ns\s+max_ns\s+driver\s+load_ff$} [lindex $lines 0]]} {
    fault "$table: the first line is not the table's heading"
    finish
}
set number {-?[0-9]+(?:\.[0-9]+)?}
set ports_field {([A-Za-z0-9_]+)(\[[0-9:,]+\])?}
set row_pattern "^(\\S+)\\s+$ports_field\\s+(input|output)\\s+(\\S+)\\s+($number|-)\\s+($number|-)\\s+\\S+\\s+\\S+$"
set budgets {}
foreach line [lrange $lines 1 end] {
    if {![regexp $row_pattern $line -> row_mode base bits direction clock low high]} {
        fault "$table: unparsed line '$line'"
        continue
    }
    if {$row_mode ne $mode} {
        fault "$table: a row of mode $row_mode in the table of mode $mode"
        continue
    }
    set ports $base
    if {[regexp {^\[(\d+):(\d+)\]$} $bits -> first last]} {
        set ports {}
        for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
            lappend ports "$base\[$bit\]"
        }
    } elseif {$bits ne ""} {
        set ports [lmap bit [split [string range $bits 1 end-1] ,] {format {%s[%s]} $base $bit}]
    }
    foreach port $ports {
        if {[dict exists $budgets $port]} {
            fault "$table: $port has two rows"
        }
        if {$clock eq "-" && $low eq "-" && $high eq "-"} {
            dict set budgets $port [list $direction - - -]
        } elseif {$clock ne "core_clk" || $low eq "-" || $high eq "-"} {
            fault "$table: $port has a budget that is not a min and max delay on core_clk"
        } else {
            dict set budgets $port [list $direction $clock $low $high]
        }
    }
}
if {![dict size $budgets]} {
    fault "$table: no budgets"
}
if {[llength $faults]} {
    finish
}

# DESIGN
foreach lib $::env(FLAT_LIBS) {
    if {![file isfile $lib]} {
        fault "library $lib is missing"
        finish
    }
    step "reading $lib" {read_liberty $lib}
}
set top_netlist [input_file FLAT_TOP]
set lane_netlist [input_file FLAT_LANE]
step "reading $top_netlist" {read_verilog $top_netlist}
step "reading $lane_netlist" {read_verilog $lane_netlist}
step "linking jrx_top" {link_design jrx_top}
set instances [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "jrx_lane"} continue
    get_full_name $cell
}]]
if {$instances ne $lanes} {
    fault "the instances of jrx_lane are '$instances', not '$lanes'"
    finish
}

# CONSTRAINTS
# As in flat timing, the constraints behind the tree are read, with clocks
# propagated.
set ::clock_tree_built 1
step "reading the constraints" {read_sdc [input_file FLAT_SDC]}
set_propagated_clock [all_clocks]

# PARASITICS
set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
step "reading $top_spef" {read_spef $top_spef}
foreach lane $lanes {
    step "reading $lane_spef in $lane" {read_spef -path $lane $lane_spef}
}

# Only drivers of nets that nothing reads may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set listed {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
        incr counted $count
    } elseif {[string trim $line] ne ""} {
        lappend listed [string trim $line]
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
    fault "no count of unannotated drivers in the annotation report"
}
if {[llength $listed] != $counted} {
    fault "the annotation report lists [llength $listed] unannotated drivers of $counted"
}
set loaded {}
foreach name $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fault "[llength $loaded] drivers with loads lack parasitics, such as [lrange $loaded 0 4]"
}
if {[llength $faults]} {
    finish
}

# CLOCK
# The uncertainty is read back from the constraints as the timer holds them.
# The lane's constraints set the same figures, and its own output checks
# charge them, so an output's required time in the flat design is held to
# period - budget - uncertainty after the mean.
set period [get_property [get_clocks core_clk] period]
set written [file join [file dirname $::env(BUDGET_OUT)] constraints_${mode}_${corner}.sdc]
step "writing the constraints" {write_sdc $written}
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
foreach kind {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$kind ($number) (?:\\\[get_clocks \\\{?)?core_clk\\M" $text -> value]} {
        fault "no $kind uncertainty of core_clk in the constraints"
        finish
    }
    set uncertainty($kind) $value
}
puts [format "budgets %s %s clock: period %.3f ns, uncertainty %.3f ns setup, %.3f ns hold" \
    $mode $corner $period $uncertainty(setup) $uncertainty(hold)]

# MEAN CLOCK ARRIVAL
# Each flop's clock arrival is midway between its early and late arrival.
# The mean counts the rising-edge flops of the instance and leaves out the
# SRAMs and the clock gate, as the mean that the budgets count from does.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    list $early $late
}
set arrivals {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    if {![regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} continue
    set times [clock_arrival $pin]
    if {$times eq ""} {
        fault "no rising arrival of core_clk at [get_full_name $pin]"
        continue
    }
    dict lappend arrivals $lane $times
}
proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
foreach lane $lanes {
    if {![dict exists $arrivals $lane]} {
        fault "no flops of $lane on core_clk"
        finish
    }
    set pairs [dict get $arrivals $lane]
    set early [average [lmap pair $pairs {lindex $pair 0}]]
    set late [average [lmap pair $pairs {lindex $pair 1}]]
    set mean($lane) [expr {($early + $late) / 2.0}]
    set mean_early($lane) $early
    set mean_late($lane) $late
    puts [format "budgets %s %s clock %s: mean %.4f ns over %d flops, early %.4f ns, late %.4f ns" \
        $mode $corner $lane $mean($lane) [llength $pairs] $early $late]
}

# PIN TIMES
# report: the timer's report at one pin, one line for each launch edge.
# Returns {early late} over the edges of core_clk, or "" where none has a
# time. Other clocks are counted in others.
proc pin_times {pin report others} {
    upvar 1 $others other_clocks
    with_output_to_variable text {$report -digits 4 $pin}
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock a b c d]} {
            fault "unparsed line '$line' of $report at [get_full_name $pin]"
            continue
        }
        if {$clock ne "core_clk"} {
            dict incr other_clocks $clock
            continue
        }
        foreach {low high} [list $a $b $c $d] {
            foreach {value side} [list $low early $high late] {
                if {$value eq "---"} continue
                if {![string is double -strict $value]} {
                    fault "unparsed time '$value' of $report at [get_full_name $pin]"
                    continue
                }
                lappend $side $value
            }
        }
    }
    if {![llength $early] || ![llength $late]} {
        return ""
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
# The lane's constraints put a sg13g2_buf_4 in front of every input and add
# its delay into the pin's load after the budget, so an input's times are
# taken at the inputs of the cell that drives the pin in the top. Returns
# {early late} as pin_times does.
proc driver_input_times {pin others} {
    upvar 1 $others other_clocks
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set drivers [lmap driver $drivers {if {[get_property $driver is_hierarchical]} continue; set driver}]
    if {[llength $drivers] != 1} {
        fault "[get_full_name $pin] has [llength $drivers] drivers in the top"
        return ""
    }
    set inputs [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction == input"]
    set early {}
    set late {}
    foreach input $inputs {
        set times [pin_times $input report_arrival other_clocks]
        if {$times eq ""} continue
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
    }
    if {![llength $late]} {
        return ""
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}
proc constant {pin} {
    with_output_to_variable text {report_constant $pin}
    regexp -line {^\S+ [01]\s*$} $text
}

# PER PIN
# Both checks are given as the outside delay that the flat design leaves at
# the pin, in the budget's own terms. The timer applies a budget that counts
# from the mean with the derates of the clock: the late mean where the
# outside launches for setup or captures for hold, the early mean where it
# launches for hold or captures for setup.
#   input  setup  latest arrival at the driver - late mean              <= max budget
#   input  hold   earliest arrival at the driver - early mean           >= min budget
#   output setup  period - setup uncertainty - (required - early mean)  <= max budget
#   output hold   late mean + hold uncertainty - earliest required      >= min budget
set rows {}
set other_clocks {}
foreach lane $lanes {
    set seen {}
    foreach pin [get_pins $lane/*] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        set direction [get_property $pin direction]
        dict set seen $port 1
        if {![dict exists $budgets $port]} {
            fault "$lane/$port has no budget"
            continue
        }
        lassign [dict get $budgets $port] budget_direction clock low high
        if {$budget_direction ne $direction} {
            fault "$lane/$port is an $direction, but its budget is that of an $budget_direction"
            continue
        }
        if {$clock eq "-"} {
            if {![llength [get_property $pin clocks]]} {
                fault "$lane/$port has no budget and carries no clock"
            }
            continue
        }
        set group [group_of $port]
        if {$group eq ""} {
            fault "$lane/$port is in no group"
            continue
        }
        set key [list $lane $group $direction]
        if {$direction eq "input"} {
            set times [driver_input_times $pin other_clocks]
        } else {
            set times [pin_times $pin report_required other_clocks]
        }
        if {$times eq ""} {
            if {[constant $pin]} {
                dict lappend rows $key [list constant $port]
            } else {
                fault "$lane/$port has no time from core_clk and is not constant"
            }
            continue
        }
        lassign $times early late
        if {$direction eq "input"} {
            set setup [expr {$late - $mean_late($lane)}]
            set hold [expr {$early - $mean_early($lane)}]
        } else {
            set setup [expr {$period - $uncertainty(setup) - ($late - $mean_early($lane))}]
            set hold [expr {$mean_late($lane) + $uncertainty(hold) - $early}]
        }
        dict lappend rows $key [list timed $port $setup $high [expr {$high - $setup}] $hold $low [expr {$hold - $low}]]
    }
    dict for {port -} $budgets {
        if {![dict exists $seen $port]} {
            fault "the budget table names $port, which $lane lacks"
        }
    }
}
dict for {clock count} $other_clocks {
    puts "budgets $mode $corner note: $count reports at lane pins name $clock, which the lane budgets leave out"
}

# ROWS
# One row for each instance, group and direction, with the worst margin of
# each check and the pin that has it.
set format "%-6s %-6s %-8s %-6s %-9s %7s  %9s %7s %9s  %-18s %9s %7s %9s  %s"
set target [open $::env(BUDGET_OUT) w]
set heading [format $format mode corner instance group direction timed \
    setup_ns max_ns margin_ns setup_pin hold_ns min_ns margin_ns hold_pin]
puts $target $heading
puts $heading
foreach key [concat {*}[lmap lane $lanes {
    concat {*}[lmap {group -} $groups {list [list $lane $group input] [list $lane $group output]}]
}]] {
    if {![dict exists $rows $key]} continue
    lassign $key lane group direction
    set entries [dict get $rows $key]
    set pins [llength $entries]
    set timed [lsearch -all -inline -exact -index 0 $entries timed]
    if {![llength $timed]} {
        set line [format $format $mode $corner $lane $group $direction "0/$pins" - - - - - - - -]
        puts $target $line
        puts $line
        continue
    }
    set worst_setup [lindex [lsort -real -index 4 $timed] 0]
    set worst_hold [lindex [lsort -real -index 7 $timed] 0]
    lassign $worst_setup - setup_pin setup max setup_margin
    lassign $worst_hold - hold_pin - - - hold min hold_margin
    set line [format $format $mode $corner $lane $group $direction "[llength $timed]/$pins" \
        [format %.3f $setup] [format %.3f $max] [format %.3f $setup_margin] $setup_pin \
        [format %.3f $hold] [format %.3f $min] [format %.3f $hold_margin] $hold_pin]
    puts $target $line
    puts $line
    foreach {check index} {setup 4 hold 7} {
        set over [lmap entry $timed {if {[lindex $entry $index] < 0.0} {lindex $entry 1} else continue}]
        if {[llength $over]} {
            set worst [set worst_$check]
            fault [format "%s %s %s %s: %d of %d pins over the budget, worst %s by %.3f ns" $lane $group $direction \
                $check [llength $over] [llength $timed] [lindex $worst 1] [expr {-[lindex $worst $index]}]]
        }
    }
}
close $target
finish
