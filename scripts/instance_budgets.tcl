# PARTITION BUDGETS PER INSTANCE
# Every lane port of each instance is timed in the flat design, in one
# mode (FLAT_MODE) at one corner (FLAT_CORNER), and held to the lane's budget
# from its budget table, counted from the mean clock arrival at that
# instance's own flops, and every lane output's load in the top is held to
# the load of its row. The session ends with exit status 1 on a pin over its
# budget or load, on a port without a budget or group, on a pin timed from
# another clock, and on any input or report that cannot be read.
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
set ::env(SIGNOFF_CORNER) $corner
# The full link unless FLAT_DESIGN and FLAT_PARTITIONS name another top
# and its lane instances.
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "jrx_top"}]
set lanes [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {u_lane0 u_lane1 u_lane2 u_lane3}}]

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
# constraints. A row without delays stands for a clock. Every output row
# carries the load in fF that the lane was closed against.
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
set row_pattern "^(\\S+)\\s+$ports_field\\s+(input|output)\\s+(\\S+)\\s+($number|-)\\s+($number|-)\\s+\\S+\\s+($number|-)$"
set budgets {}
foreach line [lrange $lines 1 end] {
    if {![regexp $row_pattern $line -> row_mode base bits direction clock low high load]} {
        fault "$table: unparsed line '$line'"
        continue
    }
    if {$row_mode ne $mode} {
        fault "$table: a row of mode $row_mode in the table of mode $mode"
        continue
    }
    if {$direction eq "output" && $load eq "-"} {
        fault "$table: the output $base$bits has no load"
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
            dict set budgets $port [list $direction - - - $load]
        } elseif {$clock ne "core_clk" || $low eq "-" || $high eq "-"} {
            fault "$table: $port has a budget that is not a min and max delay on core_clk"
        } else {
            dict set budgets $port [list $direction $clock $low $high $load]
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
step "linking $design" {link_design $design}
set instances [lsort [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "jrx_lane"} continue
    get_full_name $cell
}]]
if {$instances ne $lanes} {
    fault "the instances of jrx_lane are '$instances', not '$lanes'"
    finish
}

# PARASITICS
# The routed netlists leave out the physical cells, and with them the
# antenna diodes that each extraction names. The timer would drop those pins
# with their wires, and most of them sit on the lanes' outputs, so they are
# put back into this session, in the top and in every lane, before the SPEF
# is read. Any other object of a SPEF that the design lacks, and any pin that
# the design has on another net, is a fault.
proc spef_name {map token} {
    if {[regexp {^\*(\d+)$} $token -> index]} {
        if {![dict exists $map $index]} {
            return ""
        }
        set token [dict get $map $index]
    }
    regsub -all {\\(.)} $token {\1} token
    return $token
}

# Returns the factor from the file's capacitance unit to fF and a dict of
# its nets, each with its total capacitance and its connections, a list of
# {kind name pin direction cell}.
proc read_spef_nets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT (\S+) (PF|FF)\s*$} $text -> scale unit] || ![string is double -strict $scale]} {
        error "no capacitance unit in PF or FF"
    }
    set to_ff [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
    set map {}
    set start [string first "\n*NAME_MAP" $text]
    if {$start >= 0} {
        set end [string first "\n*D_NET" $text $start]
        foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $start $end]] {
            dict set map $index $name
        }
    }
    set nets {}
    set pattern {\n\*D_NET (\S+) (\S+)\n\*CONN\n((?:\*[IP] [^\n]*\n)*)}
    foreach {- token total connections} [regexp -all -inline $pattern $text] {
        set name [spef_name $map $token]
        if {$name eq ""} {
            error "net $token is not in the name map"
        }
        set entries {}
        foreach line [split [string trimright $connections \n] \n] {
            if {![regexp {^\*(I|P) (\S+) ([IOB])(?:\s|$)} $line -> kind object direction]} {
                error "unparsed connection '$line' of net $name"
            }
            set cell [expr {[regexp {\*D (\S+)} $line -> master] ? $master : ""}]
            set pin ""
            if {$kind eq "I" && ![regexp {^(.+):([^:]+)$} $object -> object pin]} {
                error "unparsed pin '$object' of net $name"
            }
            regsub -all {\\(.)} $pin {\1} pin
            set object [spef_name $map $object]
            if {$object eq ""} {
                error "unparsed connection '$line' of net $name"
            }
            lappend entries [list $kind $object $pin $direction $cell]
        }
        dict set nets $name [list $total $entries]
    }
    set count [regexp -all -line {^\*D_NET } $text]
    if {$count != [dict size $nets]} {
        error "[dict size $nets] of $count nets read"
    }
    list $to_ff $nets
}

# Checks every net, instance and pin of one SPEF (named in label) against
# the design, with prefix before its names, and puts back the cells that
# have only inputs. Returns the number put back.
proc check_spef_objects {nets prefix label} {
    set restored 0
    set missing {}
    set elsewhere {}
    dict for {name entry} $nets {
        set net [sta::find_net $prefix$name]
        if {$net eq "NULL"} {
            lappend missing "net $prefix$name"
            continue
        }
        foreach connection [lindex $entry 1] {
            lassign $connection kind object pin direction cell
            if {$kind eq "P"} {
                if {$prefix eq "" ? ![llength [get_ports -quiet $object]] : [sta::find_pin $prefix$object] eq "NULL"} {
                    lappend missing "port $prefix$object"
                }
                continue
            }
            set instance $prefix$object
            if {[sta::find_instance $instance] eq "NULL"} {
                set master [expr {$cell eq "" ? "" : [lindex [get_lib_cells -quiet */$cell] 0]}]
                if {$master eq "" || $direction ne "I"
                        || [lsort -unique [lmap port [get_lib_pins -of_objects $master] {get_property $port direction}]] ne "input"} {
                    lappend missing "instance $instance"
                    continue
                }
                make_instance $instance $master
                connect_pin $net $instance/$pin
                incr restored
                continue
            }
            set found [sta::find_pin $instance/$pin]
            if {$found eq "NULL"} {
                lappend missing "pin $instance/$pin"
            } elseif {[get_full_name [get_nets -of_objects $found]] ne "$prefix$name"} {
                lappend elsewhere "$instance/$pin"
            }
        }
    }
    if {[llength $missing]} {
        fault "$label names [llength $missing] objects that the design lacks, such as [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $elsewhere]} {
        fault "$label puts [llength $elsewhere] pins on other nets than the design, such as [join [lrange $elsewhere 0 4] {, }]"
    }
    return $restored
}

set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
step "reading the nets of $top_spef" {lassign [read_spef_nets $top_spef] top_to_ff top_nets}
step "reading the nets of $lane_spef" {lassign [read_spef_nets $lane_spef] - lane_nets}
step "checking the names of $top_spef" {set restored [check_spef_objects $top_nets "" $top_spef]}
puts "budgets $mode $corner parasitics: $restored antenna diodes put back in the top"
foreach lane $lanes {
    step "checking the names of $lane_spef in $lane" {set restored [check_spef_objects $lane_nets $lane/ "$lane_spef in $lane"]}
    puts "budgets $mode $corner parasitics: $restored antenna diodes put back in $lane"
}
if {[llength $faults]} {
    finish
}
step "reading $top_spef" {read_spef $top_spef}
foreach lane $lanes {
    step "reading $lane_spef in $lane" {read_spef -path $lane $lane_spef}
}

# CONSTRAINTS
# As in flat timing, the constraints behind the tree are read, with clocks
# propagated, after the parasitics, which are read once more behind them, as
# sign-off reads them, so that each budget counts from the register that the
# extracted arrivals put nearest the mean.
set ::clock_tree_built 1
step "reading the constraints" {read_sdc [input_file FLAT_SDC]}
set_propagated_clock [all_clocks]
step "reading $top_spef again" {read_spef $top_spef}
foreach lane $lanes {
    step "reading $lane_spef in $lane again" {read_spef -path $lane $lane_spef}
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
# taken at the inputs of the cell that drives the pin in the top. A register
# that drives the pin launches from its clock, and its data inputs start no
# path to the pin, so its latest time is taken at its output and its
# earliest at its clock pin, each on the safe side of the buffer's input.
# Returns {early late} as pin_times does.
proc driver_input_times {pin others} {
    upvar 1 $others other_clocks
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set drivers [lmap driver $drivers {if {[get_property $driver is_hierarchical]} continue; set driver}]
    if {[llength $drivers] != 1} {
        fault "[get_full_name $pin] has [llength $drivers] drivers in the top"
        return ""
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set register [get_property [get_lib_cells -of_objects $cell] is_sequential]
    if {$register} {
        set inputs [lmap input $inputs {if {![llength [get_property $input clocks]]} continue; set input}]
    }
    set early {}
    set late {}
    foreach input $inputs {
        set times [pin_times $input report_arrival other_clocks]
        if {$times eq ""} continue
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
    }
    if {$register} {
        set times [pin_times $driver report_arrival other_clocks]
        set late [expr {$times eq "" ? {} : [lindex $times 1]}]
    }
    if {![llength $early] || ![llength $late]} {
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
        set other_clocks {}
        if {$direction eq "input"} {
            set times [driver_input_times $pin other_clocks]
        } else {
            set times [pin_times $pin report_required other_clocks]
        }
        if {[dict size $other_clocks]} {
            fault "$lane/$port is timed from [join [dict keys $other_clocks] {, }], for which the lane has no budget"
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

# LOADS
# The load that the top puts on every lane output is the total capacitance
# of the net in the top's SPEF and the largest capacitance that the corner's
# Liberty gives each pin that the net drives, the diodes put back included.
# It is held to the load of the output's row. The SPEF and the design must
# name the same pins on the net.
proc pin_load {load} {
    if {[catch {sta::LibertyPort_capacitance [sta::Pin_liberty_port $load] [sta::cmd_corner] max} farads]
            || ![string is double -strict $farads] || $farads < 0.0} {
        return ""
    }
    expr {$farads * 1e15}
}
set loads {}
foreach lane $lanes {
    foreach pin [get_pins $lane/* -filter "direction == output"] {
        set port [string range [get_full_name $pin] [string length $lane/] end]
        if {![dict exists $budgets $port]} continue
        set limit [lindex [dict get $budgets $port] 4]
        if {![string is double -strict $limit]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            fault "$lane/$port has no net in the top"
            continue
        }
        set name [get_full_name $net]
        if {![dict exists $top_nets $name]} {
            fault "$lane/$port: the top's SPEF has no net $name"
            continue
        }
        lassign [dict get $top_nets $name] total connections
        if {![string is double -strict $total]} {
            fault "$lane/$port: unparsed capacitance '$total' of the net $name in the top's SPEF"
            continue
        }
        set spef_loads {}
        set others {}
        foreach connection $connections {
            lassign $connection kind object pin_name direction
            if {$kind eq "I" && $direction eq "I"} {
                lappend spef_loads $object/$pin_name
            } elseif {$kind ne "I" || "$object/$pin_name" ne "$lane/$port"} {
                lappend others [string trimright $object/$pin_name /]
            }
        }
        set design_loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_name [get_full_name $load]
            if {[get_property $load is_hierarchical] || [string match $lane/* $load_name]} continue
            lappend design_loads $load_name
        }
        if {[llength $others]} {
            fault "$lane/$port: the net $name also reaches [join $others {, }], whose load is not read"
            continue
        }
        if {[lsort $spef_loads] ne [lsort $design_loads]} {
            fault "$lane/$port: the top's SPEF gives the net $name the loads '$spef_loads', the design '$design_loads'"
            continue
        }
        set pins 0.0
        foreach load_name $design_loads {
            set capacitance [pin_load [get_pins $load_name]]
            if {$capacitance eq ""} {
                fault "$lane/$port: no capacitance of $load_name in the Liberty"
                set pins ""
                break
            }
            set pins [expr {$pins + $capacitance}]
        }
        if {$pins eq ""} continue
        set wire [expr {$total * $top_to_ff}]
        set sum [expr {$wire + $pins}]
        lappend loads [list $lane $port $wire $pins $sum $limit [expr {$limit - $sum}]]
    }
}

# LOAD ROWS
# One row for each lane output, and the five smallest margins in the log.
set load_format "%-6s %-6s %-8s %-18s %8s %8s %8s %8s %9s"
proc load_line {row} {
    set figures [lmap value [lrange $row 2 end] {format %.2f $value}]
    format $::load_format $::mode $::corner {*}[lrange $row 0 1] {*}$figures
}
set heading [format $load_format mode corner instance pin wire_ff pins_ff total_ff limit_ff margin_ff]
set target [open [file rootname $::env(BUDGET_OUT)]_loads.txt w]
puts $target $heading
foreach row $loads {
    puts $target [load_line $row]
}
close $target
set over [lmap row $loads {if {[lindex $row 6] < 0.0} {set row} else continue}]
puts "budgets $mode $corner loads: [llength $loads] lane outputs, [llength $over] over the load of their row"
puts $heading
foreach row [lrange [lsort -real -index 6 $loads] 0 4] {
    puts [load_line $row]
}
set groups_over {}
foreach row $over {
    dict lappend groups_over [list [lindex $row 0] [group_of [lindex $row 1]]] $row
}
dict for {key rows_over} $groups_over {
    lassign $key lane group
    set worst [lindex [lsort -real -index 6 $rows_over] 0]
    set outputs [llength [lmap row $loads {if {[lindex $row 0] eq $lane && [group_of [lindex $row 1]] eq $group} {set row} else continue}]]
    fault [format "%s %s output load: %d of %d pins over the load of the table, worst %s at %.2f fF against %.2f fF" \
        $lane $group [llength $rows_over] $outputs [lindex $worst 1] [lindex $worst 4] [lindex $worst 5]]
}
finish
