# SDC COMPARISON
# One session times the routed design with the constraints in COMPARE_SDC,
# in mode COMPARE_MODE, and writes the worst setup and hold slack and the
# slack of every port and timing endpoint to COMPARE_TABLE. Given the table
# of an earlier session in COMPARE_AGAINST, it ends with exit status 1 where
# any of these differ by more than 1 ps, or where either table is incomplete.
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc finish {} {
    set verdict [expr {[llength $::faults] ? "FAIL, [llength $::faults] faults" : "PASS"}]
    puts "sdc_compare $::label: $verdict"
    exit [expr {[llength $::faults] > 0}]
}
proc step {text script} {
    if {[catch {uplevel 1 $script} message]} {
        fault "$text: $message"
        finish
    }
}
proc input_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fault "$path is missing or empty"
        finish
    }
    return $path
}

set label "?"
foreach name {COMPARE_LABEL COMPARE_LIBS COMPARE_DB COMPARE_SPEF COMPARE_SDC COMPARE_MODE COMPARE_CORNER COMPARE_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fault "$name is not set"
        finish
    }
}
set label $::env(COMPARE_LABEL)
set tolerance 0.001

# DESIGN
# With COMPARE_PARTITION set, the level is read flat: its netlist, and the
# partition's netlist and SPEF in every instance of it.
foreach lib $::env(COMPARE_LIBS) {
    step "reading $lib" {read_liberty [input_file $lib]}
}
if {![info exists ::env(COMPARE_PARTITION)] || $::env(COMPARE_PARTITION) eq ""} {
    step "reading the database" {read_db [input_file $::env(COMPARE_DB)]}
    step "reading the parasitics" {read_spef [input_file $::env(COMPARE_SPEF)]}
} else {
    set partition $::env(COMPARE_PARTITION)
    foreach name {COMPARE_NAME COMPARE_NETLIST COMPARE_PARTITION_NETLIST COMPARE_PARTITION_SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fault "$name is not set"
            finish
        }
    }
    step "reading the netlists" {
        read_verilog [input_file $::env(COMPARE_NETLIST)]
        read_verilog [input_file $::env(COMPARE_PARTITION_NETLIST)]
        link_design $::env(COMPARE_NAME)
    }
    set instances [get_cells -quiet -filter "ref_name == $partition" *]
    if {![llength $instances] || [get_property [lindex $instances 0] is_hierarchical] != 1} {
        fault "$::env(COMPARE_NAME) has no instance of $partition linked as a netlist"
        finish
    }
    step "reading the parasitics" {read_spef [input_file $::env(COMPARE_SPEF)]}
    foreach instance $instances {
        step "reading the parasitics of [get_full_name $instance]" {
            read_spef -path [get_full_name $instance] [input_file $::env(COMPARE_PARTITION_SPEF)]
        }
    }
    puts "sdc_compare $label: flat, [llength $instances] instances of $partition"
}
set ::env(SIGNOFF_MODE) $::env(COMPARE_MODE)
set ::env(SIGNOFF_CORNER) $::env(COMPARE_CORNER)
set ::clock_tree_built 1
foreach sdc $::env(COMPARE_SDC) {
    step "reading $sdc" {read_sdc [input_file $sdc]}
}

# SLACK
# A slack that the timer gives as infinite (no path) is written as INF.
proc slack {object bound} {
    set value [get_property $object slack_$bound]
    if {![string is double -strict $value] || abs($value) >= 1e6} {
        return INF
    }
    return $value
}
set rows {}
lappend rows [list worst setup [format %.6f [worst_slack -max]]]
lappend rows [list worst hold [format %.6f [worst_slack -min]]]
foreach port [get_ports *] {
    lappend rows [list port [get_full_name $port] [slack $port max] [slack $port min]]
}
set endpoints [sta::endpoints]
if {![llength $endpoints]} {
    fault "the design has no timing endpoints"
    finish
}
foreach pin $endpoints {
    lappend rows [list endpoint [get_full_name $pin] [slack $pin max] [slack $pin min]]
}
set target [open $::env(COMPARE_TABLE) w]
foreach row $rows {
    puts $target $row
}
close $target
puts [format "sdc_compare %s: setup %.4f ns, hold %.4f ns, %d ports, %d endpoints" $label \
    [lindex $rows 0 2] [lindex $rows 1 2] [llength [get_ports *]] [llength $endpoints]]
if {![info exists ::env(COMPARE_AGAINST)] || $::env(COMPARE_AGAINST) eq ""} {
    finish
}

# COMPARISON
proc read_table {path} {
    set found {}
    set channel [open [input_file $path]]
    while {[gets $channel line] >= 0} {
        if {[catch {llength $line} count] || $count < 3 || [lindex $line 0] ni {worst port endpoint}
                || ([lindex $line 0] ne "worst" && $count != 4)} {
            fault "$path: unread line '$line'"
            continue
        }
        dict set found [lrange $line 0 1] [lrange $line 2 end]
    }
    close $channel
    foreach key {{worst setup} {worst hold}} {
        if {![dict exists $found $key]} {
            fault "$path has no $key slack"
        }
    }
    return $found
}
proc differ {left right} {
    if {$left eq "INF" || $right eq "INF"} {
        return [expr {$left ne $right}]
    }
    expr {abs($left - $right) > $::tolerance}
}
set reference [read_table $::env(COMPARE_AGAINST)]
set measured [read_table $::env(COMPARE_TABLE)]
if {[llength $::faults]} {
    finish
}
set differences {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $measured]]] {
    # An unread input with a budget counts as an endpoint in one session and
    # not in the other. Without a path it has no slack in either.
    if {![dict exists $reference $key] || ![dict exists $measured $key]} {
        set slacks [expr {[dict exists $reference $key] ? [dict get $reference $key] : [dict get $measured $key]}]
        if {[lsort -unique $slacks] ne "INF"} {
            lappend differences [list 1e9 "[join $key] is timed in one session only"]
        }
        continue
    }
    set bounds [expr {[lindex $key 0] eq "worst" ? {{}} : {max min}}]
    foreach bound $bounds left [dict get $reference $key] right [dict get $measured $key] {
        if {"INF" ni [list $left $right]} {
            set largest [expr {max($largest, abs($left - $right))}]
        }
        if {[differ $left $right]} {
            set size [expr {"INF" in [list $left $right] ? 1e9 : abs($left - $right)}]
            lappend differences [list $size "[string trim "[join $key] $bound"]: $left ns against $right ns"]
        }
    }
}
foreach difference [lrange [lsort -real -decreasing -index 0 $differences] 0 9] {
    fault [lindex $difference 1]
}
if {[llength $differences] > 10} {
    fault "[expr {[llength $differences] - 10}] more slacks differ"
}
puts [format "sdc_compare %s: setup %.4f against %.4f ns, hold %.4f against %.4f ns, largest difference %.4f ns" $label \
    [dict get $reference {worst setup}] [dict get $measured {worst setup}] \
    [dict get $reference {worst hold}] [dict get $measured {worst hold}] $largest]
finish
