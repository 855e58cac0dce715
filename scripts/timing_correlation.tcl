# TIMING CORRELATION
# Compares the endpoint slack of one level as sign-off, the flow's final
# report and flat timing give it: the ten worst setup endpoints at the slow
# corner and the ten worst hold endpoints at the fast corner of each source,
# each with the other two sources' figures. Endpoints inside a partition are
# named without the instance in sign-off and the flow, and flat timing gives
# the worst of the four instances. Writes a reStructuredText table and exits
# with status 1 when an input is missing or has no endpoint lines.
#
# tclsh timing_correlation.tcl LEVEL SIGNOFF_DIR FLOW_TSV FLAT_SLOW_TSV FLAT_FAST_TSV OUTPUT
if {[llength $argv] != 6} {
    puts stderr "usage: timing_correlation.tcl LEVEL SIGNOFF_DIR FLOW_TSV FLAT_SLOW_TSV FLAT_FAST_TSV OUTPUT"
    exit 2
}
lassign $argv level signoff_dir flow_file flat_slow_file flat_fast_file output
set partition_level [expr {$level eq "jrx_lane"}]

proc fail {text} {
    puts stderr "timing_correlation: $text"
    exit 1
}
proc lines_of {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    split [string trimright $text \n] \n
}

# SIGN-OFF
# The per-endpoint slacks of the func mode's timing session at each corner.
proc signoff_slacks {file check} {
    set slacks {}
    foreach line [lines_of $file] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        set kind [lindex $fields 2]
        if {$kind ni [list $check "output $check"]} continue
        lassign [lrange $fields 4 5] slack endpoint
        if {![string is double -strict $slack] || $endpoint eq ""} {
            fail "$file: unreadable line: $line"
        }
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    if {![dict size $slacks]} {
        fail "$file has no $check slack lines"
    }
    return $slacks
}
set signoff_setup [signoff_slacks [file join $signoff_dir timing func slow_1p08V_125C sta.tsv] setup]
set signoff_hold [signoff_slacks [file join $signoff_dir timing func fast_1p32V_m40C sta.tsv] hold]

# FLOW AND FLAT
# endpoint_slack.tcl lines: endpoint, setup slack, hold slack. In flat
# timing a partition's endpoints are named u_laneN/NAME. Scope all keeps
# every endpoint, lanes keeps the partitions' under their own names with the
# worst instance standing for each, and top keeps the top's own.
proc own_slacks {file column scope} {
    set slacks {}
    set rows 0
    foreach line [lrange [lines_of $file] 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            fail "$file: unreadable line: $line"
        }
        set endpoint [lindex $fields 0]
        set slack [lindex $fields $column]
        set inside [regexp {^u_lane[0-3]/(.+)$} $endpoint -> inner]
        if {$scope eq "lanes"} {
            if {!$inside} continue
            set endpoint $inner
        } elseif {$scope eq "top" && $inside} {
            continue
        }
        incr rows
        if {![string is double -strict $slack]} continue
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    if {!$rows} {
        fail "$file has no endpoint lines"
    }
    return $slacks
}
set flat_scope [expr {$partition_level ? "lanes" : "top"}]
set flow_setup [own_slacks $flow_file 1 all]
set flow_hold [own_slacks $flow_file 2 all]
set flat_setup [own_slacks $flat_slow_file 1 $flat_scope]
set flat_hold [own_slacks $flat_fast_file 2 $flat_scope]

# TABLE
proc worst {slacks count} {
    lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]
}
proc figure {slacks endpoint} {
    if {[dict exists $slacks $endpoint]} {
        return [format %+.3f [dict get $slacks $endpoint]]
    }
    return "-"
}
proc difference {slacks endpoint reference} {
    if {[dict exists $slacks $endpoint] && [dict exists $reference $endpoint]} {
        return [format %+.3f [expr {[dict get $slacks $endpoint] - [dict get $reference $endpoint]}]]
    }
    return "-"
}
set channel [open $output w]
puts $channel "Written by scripts/timing_correlation.tcl for $level; slack in ns, '-' where a source has no such endpoint."
set largest 0.0
foreach {check by} {setup sign-off setup flow setup flat hold sign-off hold flow hold flat} {
    set corner [expr {$check eq "setup" ? "slow" : "fast"}]
    set sources [dict create sign-off [set signoff_$check] flow [set flow_$check] flat [set flat_$check]]
    puts $channel ""
    puts $channel ".. list-table:: $level, ten worst $check endpoints at the $corner corner by $by"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    foreach heading {Endpoint Sign-off Flow Flat "Flow - sign-off" "Flat - sign-off"} {
        puts $channel [expr {$heading eq "Endpoint" ? "   * - $heading" : "     - $heading"}]
    }
    foreach {endpoint -} [worst [dict get $sources $by] 10] {
        puts $channel "   * - ``$endpoint``"
        foreach source {sign-off flow flat} {
            puts $channel "     - [figure [dict get $sources $source] $endpoint]"
        }
        foreach source {flow flat} {
            set delta [difference [dict get $sources $source] $endpoint [dict get $sources sign-off]]
            puts $channel "     - $delta"
            if {$delta ne "-" && abs($delta) > $largest} {
                set largest [expr {abs($delta)}]
            }
        }
    }
}
close $channel
puts [format "correlation %s: largest difference from sign-off %.3f ns over the listed endpoints, table in %s" \
    $level $largest $output]
