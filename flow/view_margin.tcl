if {[llength $argv] != 2} {
    puts stderr "usage: tclsh [info script] VIEW.lib MARGIN_NS"
    exit 2
}
lassign $argv view margin

# VIEW MARGIN
# The partition's timing view gets a fixed guard band: setup and hold
# constraints grow by the margin, and of the two arcs that the view writes for
# each clock-to-output or through path, the early one comes earlier and the
# late one later by the margin. Every arc pair must have exactly one early
# and one late table, so a view written in another form stops here.
set source [open $view]
set lines [split [read $source] \n]
close $source

# GROUPS
# A timing group is known by its pin, related pin and type, and holds the
# line numbers of its tables' values and the first delay it gives.
set pin ""
set groups {}
set group -1
set table ""
set depth 0
set index 0
foreach line $lines {
    set text [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text -> pin]} {
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{} $text]} {
        incr group
        dict set groups $group [dict create pin $pin related "" type "" tables {} first ""]
        set depth 1
    } elseif {$group >= 0 && $depth > 0} {
        if {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;} $text -> related]} {
            dict set groups $group related $related
        } elseif {[regexp {^timing_type\s*:\s*(\S+)\s*;} $text -> type]} {
            dict set groups $group type $type
        } elseif {[regexp {^(\w+)\s*\(\s*\w*\s*\)\s*\{} $text -> table]} {
            incr depth
        } elseif {[string match "values*" $text] || ($table ne "" && [regexp {^"} $text])} {
            dict with groups $group {
                lappend tables [list $table $index]
                if {$first eq "" && $table in {cell_rise cell_fall} &&
                        [regexp {(-?[0-9.]+(?:e-?[0-9]+)?)} $text -> number]} {
                    set first $number
                }
            }
        } elseif {$text eq "\}"} {
            incr depth -1
            set table ""
        }
    }
    incr index
}

# EARLY AND LATE ARCS
set pairs {}
dict for {number entry} $groups {
    set type [dict get $entry type]
    if {$type ni {rising_edge falling_edge combinational}} continue
    dict lappend pairs [list [dict get $entry pin] [dict get $entry related] $type] $number
}
set shifts {}
set faults 0
dict for {key members} $pairs {
    if {[llength $members] != 2} {
        puts stderr "view margin: [join $key {, }] has [llength $members] arcs, not an early and a late one"
        incr faults
        continue
    }
    lassign $members first second
    set first_delay [dict get $groups $first first]
    set second_delay [dict get $groups $second first]
    if {$first_delay eq "" || $second_delay eq ""} {
        puts stderr "view margin: [join $key {, }] has an arc without delay table"
        incr faults
        continue
    }
    if {$first_delay <= $second_delay} {
        dict set shifts $first -1
        dict set shifts $second 1
    } else {
        dict set shifts $first 1
        dict set shifts $second -1
    }
}
dict for {number entry} $groups {
    if {[dict get $entry type] in {setup_rising setup_falling hold_rising hold_falling recovery_rising removal_rising}} {
        dict set shifts $number 1
    }
}
if {$faults} {
    exit 1
}

# TABLES
# Delays and constraints move, transitions stay.
set moved 0
dict for {number sign} $shifts {
    foreach entry [dict get $groups $number tables] {
        lassign $entry table line
        if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
        set text [lindex $lines $line]
        set values {}
        set start 0
        while {[regexp -start $start -indices -- {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} $text range]} {
            lassign $range from to
            lappend values $from $to
            set start [expr {$to + 1}]
        }
        foreach {last first} [lreverse $values] {
            set value [string range $text $first $last]
            set text [string replace $text $first $last [format %.5f [expr {$value + $sign * $margin}]]]
        }
        lset lines $line $text
        incr moved
    }
}

set target [open $view.new w]
puts -nonewline $target [join $lines \n]
close $target
file rename -force $view.new $view
puts "view margin: $margin ns on [dict size $shifts] arcs and checks, $moved tables of $view"
