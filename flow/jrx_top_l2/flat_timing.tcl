# FLAT TIMING
# The routed two-lane top (FLAT_DESIGN) and the routed lane are linked as
# one design, each level with its own extracted parasitics, and timed in one
# mode (FLAT_MODE) at one corner (FLAT_CORNER). The session ends with exit
# status 1 when an input is missing or fails to read, when any driver lacks
# parasitics, or on negative setup or hold slack.
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::faults]} {
        puts "flat $::mode $::corner: FAIL, [llength $::faults] faults"
        exit 1
    }
    puts "flat $::mode $::corner: PASS"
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
set design $::env(FLAT_DESIGN)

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
set lanes [lsort -dictionary [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "jrx_lane"} continue
    get_full_name $cell
}]]
if {$lanes ne {u_lane0 u_lane1}} {
    fault "the partitions are {$lanes}, not u_lane0 and u_lane1"
    finish
}

# PARASITICS
# Every net and instance that a SPEF names must be in the design. The
# timer's own warnings stop after a thousand, so the names are looked up
# here. The routed netlists leave out the physical cells, antenna diodes
# among them, so the diodes that an extraction names are counted and their
# load is left out; any other name that the design lacks is a fault.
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
proc check_spef_names {file prefix} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set map {}
    set start [string first "*NAME_MAP" $text]
    if {$start >= 0} {
        set end [string first "\n*PORTS" $text $start]
        if {$end < 0} {
            set end [string first "\n*D_NET" $text $start]
        }
        foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $start $end]] {
            dict set map $index $name
        }
    }
    set diodes 0
    set missing {}
    foreach {- token} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
        set name [spef_name $map $token]
        if {$name eq "" || [sta::find_net $prefix$name] eq "NULL"} {
            lappend missing "net $prefix$name"
        }
    }
    set instances [lsort -unique [lmap {- token} [regexp -all -inline {\*I (\S+):\S+ } $text] {set token}]]
    foreach token $instances {
        set name [spef_name $map $token]
        if {$name ne "" && [sta::find_instance $prefix$name] ne "NULL"} continue
        if {[regexp {^(ANTENNA_\d+|\S+_diode\d*)$} $name]} {
            incr diodes
        } else {
            lappend missing "instance $prefix$name"
        }
    }
    if {[llength $missing]} {
        fault "$file names [llength $missing] objects that the design lacks, such as [lrange $missing 0 4]"
    }
    return $diodes
}
proc read_parasitics {file args} {
    if {[catch {read_spef {*}$args $file} message]} {
        fault "reading $file $args: $message"
        finish
    }
}
set top_spef [input_file FLAT_TOP_SPEF]
set lane_spef [input_file FLAT_LANE_SPEF]
step "checking the names of $top_spef" {set diodes [check_spef_names $top_spef ""]}
read_parasitics $top_spef
foreach lane $lanes {
    step "checking the names of $lane_spef in $lane" {incr diodes [check_spef_names $lane_spef $lane/]}
    read_parasitics $lane_spef -path $lane
}
puts "flat $mode $corner parasitics: $diodes antenna diodes of the SPEF files are not in the netlists"

# CONSTRAINTS
# The constraints are those behind the tree, so that the budgets count from
# the mean arrival at the flops, which now include the lanes' own. They are
# read after the parasitics, as sign-off reads them, because the register
# that a budget counts from is chosen from the arrivals as they stand while
# the constraints are read. The parasitics are read once more after them,
# since the timer keeps the net models that the constraints asked for.
set ::clock_tree_built 1
step "reading the constraints" {read_sdc [input_file FLAT_SDC]}
set_propagated_clock [all_clocks]
read_parasitics $top_spef
foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
}

# Drivers of nets that nothing reads (the unused read data of the SRAMs'
# write ports) have no wire to extract and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fault "the annotation report names $name, which is no pin or port of the design"
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}
set section ""
set listed {unannotated {} {partially unannotated} {}}
set counted {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section $kind
        dict set counted $kind $count
    } elseif {$section ne "" && [string trim $line] ne ""} {
        dict lappend listed $section [string trim $line]
    }
}
foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counted $kind]} {
        fault "no count of $kind drivers in the annotation report"
        continue
    }
    set pins [dict get $listed $kind]
    if {[llength $pins] != [dict get $counted $kind]} {
        fault "the annotation report lists [llength $pins] $kind drivers of [dict get $counted $kind]"
    }
    set loaded [lmap name $pins {if {[has_load $name]} {set name} else continue}]
    puts "flat $mode $corner parasitics: [llength $loaded] $kind drivers with loads, [expr {[llength $pins] - [llength $loaded]}] without"
    if {[llength $loaded]} {
        fault "[llength $loaded] $kind drivers with loads, such as [lrange $loaded 0 4]"
    }
}

# SLACK
foreach {kind check} {setup max hold min} {
    set wns [worst_slack -$check]
    set tns [total_negative_slack -$check]
    puts [format "flat %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $kind $wns $tns]
    if {$wns < 0.0} {
        fault [format "%s slack %.3f ns" $kind $wns]
    }
}
if {[info exists ::env(FLAT_ENDPOINTS)]} {
    source $::env(PROJECT)/flow/endpoint_slack.tcl
    write_endpoint_slack $::env(FLAT_ENDPOINTS)
}
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 10
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# CLOCK ARRIVALS
# Each clock pin's arrival is midway between its early and late arrival,
# so that the derates cancel; flops and SRAMs are counted apart.
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set level top
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            set level $lane
        }
    }
    set kind [expr {[string match RM_IHPSG13* $cell] ? "SRAM" : "flop"}]
    set value [arrival $pin]
    if {$value eq ""} {
        fault "no rising arrival of core_clk at $name"
        continue
    }
    dict lappend arrivals "$level $kind" $value
}
proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
if {![dict exists $arrivals "top flop"]} {
    fault "no flops of the top on core_clk"
    finish
}
lassign [summary [dict get $arrivals "top flop"]] top_mean
foreach level [concat top $lanes] {
    foreach kind {flop SRAM} {
        if {![dict exists $arrivals "$level $kind"]} {
            if {$level ne "top"} {
                fault "no ${kind}s of $level on core_clk"
            }
            continue
        }
        set values [dict get $arrivals "$level $kind"]
        lassign [summary $values] mean earliest latest
        puts [format "flat %s %s clock %s %ss: %.3f ns mean of %d, %.3f to %.3f ns, %+.3f ns from the top's flops" \
            $mode $corner $level $kind $mean [llength $values] $earliest $latest [expr {$mean - $top_mean}]]
    }
}
finish
