set cases {fec_count link_write event_access lane_en_point commit_copy lane_enable status_read}
set folder [lindex $argv 0]
set failures 0

proc fail {message} {
    global failures
    puts "aimed-phases: $message"
    incr failures
}

set logs [lsort [glob -nocomplain -directory $folder */*/*.log]]
if {[llength $logs] == 0} {
    puts "aimed-phases: no run logs under $folder"
    exit 1
}

# READ THE RUNS
set periods {}
foreach log $logs {
    set parts [file split [string range $log [string length $folder] end]]
    set period [lindex $parts end-2]
    set clocking [lindex $parts end-1]
    set run [file rootname [lindex $parts end]]
    if {$period ni $periods} {
        lappend periods $period
    }
    set channel [open $log]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "BENCH PASS"} {
        fail "$period $clocking $run does not end in BENCH PASS"
    }
    set walked ""
    foreach line $lines {
        if {[string match "NOTE  aimed *" $line]} {
            if {![regexp {^NOTE  aimed ([a-z_]+) phase ([01]\.[0-9]{3})$} $line -> case phase]} {
                fail "$log: unparsed line '$line'"
                continue
            }
            if {$case ni $cases} {
                fail "$log: unknown case $case"
                continue
            }
            lappend aimed($period,$case) $phase
            dict set runs($period,$case) "$clocking $run" 1
        } elseif {[string match "NOTE  reg_clk phase walked *" $line]} {
            if {![regexp {^NOTE  reg_clk phase walked ([0-9.]+) core periods$} $line -> walked]} {
                fail "$log: unparsed line '$line'"
            }
        }
    }
    if {[string match ppm* $clocking]} {
        if {$walked eq ""} {
            fail "$period $clocking $run gives no phase walk"
        } elseif {$walked < 1.0} {
            fail "$period $clocking $run: the phase walked $walked core periods, less than one"
        }
    }
}

# TABLE
puts [format "%-14s %-7s %5s %8s %9s %8s" case period runs requests phases eighths]
foreach period $periods {
    foreach case $cases {
        if {![info exists aimed($period,$case)]} {
            puts [format "%-14s %-7s %5d %8d %9s %8s" $case $period 0 0 - -]
            fail "$case is aimed in no run at $period ns"
            continue
        }
        set distinct [lsort -unique -real $aimed($period,$case)]
        set eighths {}
        foreach phase $distinct {
            lappend eighths [expr {int($phase * 8.0)}]
        }
        set eighths [lsort -unique -integer $eighths]
        puts [format "%-14s %-7s %5d %8d %9d %8d" $case $period [dict size $runs($period,$case)] \
            [llength $aimed($period,$case)] [llength $distinct] [llength $eighths]]
    }
}

if {$failures > 0} {
    puts "aimed-phases: $failures failures"
    exit 1
}
puts "aimed-phases: every case aimed at every period, [llength $logs] runs passed"
