package require json

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh [info script] PROJECT RECORD.txt LEVEL..."
    exit 2
}
set levels [lassign $argv project out_file]

# The testbench's figures are read from each level's last sign-off report.
# Its layout is the one handed off only while the GDS and DEF that the
# report names still have the hashes that it gives.
set figures {bench_release_latency_cycles bench_lane_latency_spread_cycles bench_throughput_gbps}
set rows {}
foreach level $levels {
    set report $project/build/signoff/$level/report.json
    if {![file readable $report]} {
        puts stderr "signoff_record: no sign-off report of $level ($report)"
        exit 1
    }
    set source [open $report]
    set data [json::json2dict [read $source]]
    close $source

    set layouts 0
    set changed {}
    dict for {path hash} [dict get $data inputs] {
        if {[file extension $path] ni {.gds .def}} continue
        incr layouts
        set file $project/$path
        if {![file readable $file] || [lindex [exec sha256sum $file] 0] ne $hash} {
            lappend changed [file tail $path]
        }
    }
    if {!$layouts} {
        puts stderr "signoff_record: the sign-off report of $level names no GDS or DEF"
        exit 1
    }
    set layout [expr {[llength $changed] ? "changed ([join $changed {, }])" : "as signed off"}]

    set values {}
    foreach figure $figures {
        if {![dict exists $data figures $figure]} {
            puts stderr "signoff_record: no $figure in the sign-off report of $level"
            exit 1
        }
        lappend values [format %g [dict get $data figures $figure]]
    }
    lappend rows [list $level [dict get $data verdict] {*}$values $layout]
}

set target [open $out_file w]
set columns "%-9s %-8s %23s %27s %16s  %s"
puts $target [format $columns level verdict release_latency_cycles lane_latency_spread_cycles throughput_gbps layout]
foreach row $rows {
    puts $target [format $columns {*}$row]
}
close $target
