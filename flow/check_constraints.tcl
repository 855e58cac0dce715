# DESIGN
set design $::env(CHECK_DESIGN)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(CHECK_TOP)
}

# Each pattern of a query that finds nothing is collected while the SDC is
# read, also where other patterns of the same query match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::unchecked_QUERY {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return [::unchecked_QUERY {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)

# FAULTS
# A query that matches nothing, or any finding of check_setup (unconstrained
# endpoints, ports without a delay, registers without a clock, loops) stops
# the flow.
set faults {}
foreach query $unmatched {
    lappend faults "matches nothing: $query"
}
with_output_to_variable report {check_setup -verbose}
if {[string trim $report] ne ""} {
    lappend faults [string trim $report]
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "constraint check ($mode): [llength $faults] faults in [file tail $::env(CHECK_SDC)] on [file tail $design]"
}
puts "constraint check ($mode): every query matches and every endpoint is constrained"
