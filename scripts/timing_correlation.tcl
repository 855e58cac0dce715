# TIMING CORRELATION
# For one level, in each mode at the slow and the fast corner, the 100 worst
# setup and the 100 worst hold endpoints by sign-off that the flow's final
# timing and flat timing also time, with each source's slack. A difference
# over the tolerance passes only where a listed cause matches it. Writes a
# summary (OUTPUT.rst) and every compared endpoint (OUTPUT.tsv), and exits
# with status 1 on a difference without a cause, or on an input that is
# missing, empty or unreadable.
#
# tclsh timing_correlation.tcl LEVEL SIGNOFF_DIR FLOW_DIR FLAT_DIR CAUSES OUTPUT
if {[llength $argv] != 6} {
    puts stderr "usage: timing_correlation.tcl LEVEL SIGNOFF_DIR FLOW_DIR FLAT_DIR CAUSES OUTPUT"
    exit 2
}
lassign $argv level signoff_dir flow_dir flat_dir causes_file output
set partition_level [expr {$level eq "jrx_lane"}]
set tolerance 0.020
set depth 100
set modes {func shift}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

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
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# CAUSES
# One Tcl list a line: level, source (flow or flat), then glob lists of
# modes, corners, checks, endpoints and sign-off startpoints, and the reason.
set causes {}
foreach line [lines_of $causes_file] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {[catch {llength $line} count] || $count != 8} {
        fail "$causes_file: unreadable line: $line"
    }
    lappend causes $line
}
proc cause_of {source mode corner check endpoint start} {
    foreach cause $::causes {
        lassign $cause level from modes corners checks endpoints starts reason
        if {$level ne $::level || $from ne $source} continue
        set hit 1
        foreach {value patterns} [list $mode $modes $corner $corners $check $checks $endpoint $endpoints $start $starts] {
            set any 0
            foreach pattern $patterns {
                if {[string match $pattern $value]} {
                    set any 1
                    break
                }
            }
            set hit [expr {$hit && $any}]
        }
        if {$hit} {
            return $reason
        }
    }
    return ""
}

# SIGN-OFF
# The worst slack of each endpoint on the max side (setup, recovery, output
# setup) or the min side (hold, removal, output hold), with its startpoint.
proc signoff_slacks {file} {
    set found {max {} min {}}
    foreach line [lines_of $file] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side - - slack endpoint start
        if {$side ni {max min} || ![string is double -strict $slack] || $endpoint eq ""} {
            fail "$file: unreadable line: $line"
        }
        if {![dict exists $found $side $endpoint] || $slack < [lindex [dict get $found $side $endpoint] 0]} {
            dict set found $side $endpoint [list $slack $start]
        }
    }
    if {![dict size [dict get $found max]] || ![dict size [dict get $found min]]} {
        fail "$file has no setup or no hold slack lines"
    }
    return $found
}

# FLOW AND FLAT
# endpoint_slack.tcl lines: endpoint, setup slack, hold slack. Flat names a
# partition's endpoint u_laneN/NAME, and at the partition's level the worst
# of the four instances stands for it.
proc own_slacks {file flat} {
    set found {max {} min {}}
    set rows 0
    foreach line [lrange [lines_of $file] 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            fail "$file: unreadable line: $line"
        }
        lassign $fields endpoint setup hold
        if {$flat && $::partition_level} {
            if {![regexp {^u_lane[0-3]/(.+)$} $endpoint -> endpoint]} continue
        }
        incr rows
        foreach side {max min} slack [list $setup $hold] {
            if {![finite $slack]} continue
            if {![dict exists $found $side $endpoint] || $slack < [dict get $found $side $endpoint]} {
                dict set found $side $endpoint $slack
            }
        }
    }
    if {!$rows} {
        fail "$file has no endpoint lines"
    }
    return $found
}

# COMPARISON
set rows {}
set summary {}
set unlisted 0
foreach mode $modes {
    foreach {corner corner_name} $corners {
        set signoff [signoff_slacks [file join $signoff_dir timing $mode $corner_name sta.tsv]]
        set sources [list flow [own_slacks [file join $flow_dir ${level}_${mode}_$corner.tsv] 0] \
            flat [own_slacks [file join $flat_dir ${mode}_${corner}_endpoints.tsv] 1]]
        foreach {side check} {max setup min hold} {
            set ranked [lsort -real -index 1 [lmap {endpoint figures} [dict get $signoff $side] {
                list $endpoint [lindex $figures 0] [lindex $figures 1]
            }]]
            foreach {source slacks} $sources {
                set compared 0
                set within 0
                set listed {}
                set missed {}
                set largest 0.0
                set rest 0.0
                foreach entry $ranked {
                    if {$compared == $depth} break
                    lassign $entry endpoint reference start
                    if {![finite $reference] || ![dict exists $slacks $side $endpoint]} continue
                    incr compared
                    set slack [dict get $slacks $side $endpoint]
                    set difference [expr {$slack - $reference}]
                    set largest [expr {max($largest, abs($difference))}]
                    set reason ""
                    if {abs($difference) <= $tolerance} {
                        incr within
                        set rest [expr {max($rest, abs($difference))}]
                    } else {
                        set reason [cause_of $source $mode $corner $check $endpoint $start]
                        if {$reason eq ""} {
                            lappend missed [list $endpoint $difference]
                            set rest [expr {max($rest, abs($difference))}]
                            set reason "NO CAUSE"
                            incr unlisted
                        } else {
                            dict incr listed $reason
                        }
                    }
                    lappend rows [list $mode $corner $check $source $endpoint $start \
                        [format %.4f $reference] [format %.4f $slack] [format %+.4f $difference] $reason]
                }
                if {!$compared} {
                    fail "$source times none of the sign-off's $check endpoints in $mode at $corner"
                }
                lappend summary [list $mode $corner $check $source $compared $within $listed $missed $largest $rest]
            }
        }
    }
}

# TABLES
set channel [open $output.tsv w]
puts $channel [join {mode corner check source endpoint signoff_start signoff_ns source_ns difference_ns cause} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

set text {}
lappend text "Written by scripts/timing_correlation.tcl for $level. For each mode, corner and"
lappend text "check, the $depth worst endpoints by sign-off that the source also times; a"
lappend text "difference is the source's slack less sign-off's, and over [format %.0f [expr {$tolerance * 1000}]] ps it needs"
lappend text "a listed cause. Every compared endpoint is in [file tail $output].tsv."
lappend text ""
lappend text ".. list-table:: $level against sign-off"
lappend text "   :header-rows: 1"
lappend text ""
foreach heading {Mode Corner Check Source Compared "Within 20 ps" "Listed cause" "No cause" "Largest (ps)"
        "Largest without a listed cause (ps)"} {
    lappend text [expr {$heading eq "Mode" ? "   * - $heading" : "     - $heading"}]
}
foreach entry $summary {
    lassign $entry mode corner check source compared within listed missed largest rest
    set listed_count [tcl::mathop::+ 0 {*}[dict values $listed]]
    lappend text "   * - $mode" "     - $corner" "     - $check" "     - $source" "     - $compared" "     - $within" \
        "     - $listed_count" "     - [llength $missed]" "     - [format %.0f [expr {$largest * 1000}]]" \
        "     - [format %.0f [expr {$rest * 1000}]]"
}
set reasons {}
foreach entry $summary {
    dict for {reason count} [lindex $entry 6] {
        dict incr reasons $reason $count
    }
}
if {[dict size $reasons]} {
    lappend text "" "Listed causes, with the endpoints that each covers:" ""
    dict for {reason count} $reasons {
        lappend text "- $reason ($count)"
    }
}
if {$unlisted} {
    lappend text "" "Differences without a cause:" ""
    foreach row $rows {
        if {[lindex $row end] eq "NO CAUSE"} {
            lassign $row mode corner check source endpoint start reference slack difference
            lappend text "- $mode $corner $check $source ``$endpoint``: sign-off $reference, $source $slack ns ($difference)"
        }
    }
}
set channel [open $output.rst w]
puts $channel [join $text \n]
close $channel

set rest 0.0
foreach entry $summary {
    set rest [expr {max($rest, [lindex $entry end])}]
}
if {$unlisted} {
    puts "correlation $level: FAIL, $unlisted differences over [format %.0f [expr {$tolerance * 1000}]] ps without a cause\
        (largest without a listed cause [format %.3f $rest] ns), table in $output.rst"
    exit 1
}
puts "correlation $level: PASS, every difference within [format %.0f [expr {$tolerance * 1000}]] ps or listed\
    (largest without a listed cause [format %.3f $rest] ns), table in $output.rst"
