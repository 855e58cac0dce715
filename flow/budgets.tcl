# PORT BUDGETS
# The constraints are read with ideal clocks, so every delay counts from the
# clock edge itself, which stands for the mean clock arrival at the level's
# registers.
set mode $::env(BUDGET_MODE)
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
read_db $::env(BUDGET_DB)
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(BUDGET_SDC)

# The constraints are written out again, one line for each port and bound,
# and read back from that file.
set written $::env(BUDGET_OUT).sdc
write_sdc $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

# PER PORT
set budget {}
foreach line $lines {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]} \
            $line -> direction delay clock options port]} {
        foreach bound {min max} {
            if {[string match "* -$bound *" $options] || ![regexp { -(min|max) } $options]} {
                dict set budget $port delays [list $direction $clock] $bound $delay
            }
        }
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]} $line -> cell port]} {
        dict set budget $port driver $cell
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} {
        dict set budget $port load [expr {$load * 1000.0}]
    }
}
if {![dict size $budget]} {
    error "budgets: no port delays in the constraints of mode $mode"
}

# BUSES
# Ports of one bus with equal figures share a row.
proc figure {figures key format} {
    if {![dict exists $figures $key]} {
        return -
    }
    format $format [dict get $figures $key]
}

set rows {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set figures [expr {[dict exists $budget $port] ? [dict get $budget $port] : {}}]
    set base [regsub {\[\d+\]$} $port {}]
    set bit [expr {[regexp {\[(\d+)\]$} $port -> index] ? $index : ""}]
    set drive [list [figure $figures driver %s] [figure $figures load %.1f]]
    if {![dict exists $figures delays]} {
        set direction [get_property [get_ports $port] direction]
        if {$direction in {input output}} {
            dict lappend rows [list $base $direction - - - {*}$drive] $bit
        }
        continue
    }
    dict for {side delays} [dict get $figures delays] {
        dict lappend rows [list $base {*}$side [figure $delays min %.3f] [figure $delays max %.3f] {*}$drive] $bit
    }
}

set target [open $::env(BUDGET_OUT) w]
puts $target [format "%-6s %-22s %-9s %-9s %8s %8s  %-13s %s" mode ports direction clock min_ns max_ns driver load_ff]
dict for {key bits} $rows {
    lassign $key base direction clock min max driver load
    set bits [lsort -integer -unique [lsearch -all -inline -not -exact $bits ""]]
    set ports $base
    if {[llength $bits] > 1 && [lindex $bits end] - [lindex $bits 0] == [llength $bits] - 1} {
        set ports "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    } elseif {[llength $bits]} {
        set ports "$base\[[join $bits ,]\]"
    }
    puts $target [format "%-6s %-22s %-9s %-9s %8s %8s  %-13s %s" $mode $ports $direction $clock $min $max $driver $load]
}
close $target
