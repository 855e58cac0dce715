# FLAT DESIGN
# The routed netlists are linked flat, with each level's own parasitics.
define_corners slow fast
foreach lib $::env(CLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CLOCK_TOP)

# CLOCK
set period $::env(CLOCK_PERIOD)
create_clock -name core_clk -period $period [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner at its own RC: slow with maximum capacitance, fast with minimum.
set partitions $::env(CLOCK_PARTITIONS)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF_$corner)
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $::env(CLOCK_PARTITION_SPEF_$corner)
    }
}

# A clock net without parasitics would time as an ideal wire, so every
# driver in the clock network must be fully annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_clock_nets {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "clock levels: no pin or port $name in the parasitics report"
    }
    if {[llength [get_property $driver clocks]]} {
        lappend bare_clock_nets $name
    }
}

# FLOPS BY LEVEL
set levels [concat top $partitions]
foreach level $levels {
    dict set flops $level {}
}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$pin instance]
    if {[get_property [get_lib_cells -of_objects $inst] is_memory]} continue
    set level [lindex [split [get_full_name $inst] /] 0]
    if {$level ni $partitions} {
        set level top
    }
    dict lappend flops $level $pin
}
foreach level $levels {
    if {![llength [dict get $flops $level]]} {
        error "clock levels: no core_clk flops in $level"
    }
}

# A clock pin's arrival is the midpoint of its early and late arrival.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock levels: no rising arrival of core_clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# MEANS BY LEVEL
# Each partition's mean must lie within the specification's skew limit of
# the top's mean: 2% of the period or 300 ps, whichever is smaller.
set limit [expr {min(0.02 * $period, 0.3)}]
set faults 0
foreach corner {slow fast} {
    foreach level $levels {
        set arrivals [lmap pin [dict get $flops $level] {arrival $pin $corner}]
        dict set mean $level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set earliest $level [tcl::mathfunc::min {*}$arrivals]
        dict set latest $level [tcl::mathfunc::max {*}$arrivals]
    }
    set top_mean [dict get $mean top]
    foreach level $levels {
        set offset [expr {[dict get $mean $level] - $top_mean}]
        set line [format "clock %s %-8s mean %.3f ns over %5d flops, %.3f to %.3f ns, %+.3f ns from the top" \
            $corner $level [dict get $mean $level] [llength [dict get $flops $level]] \
            [dict get $earliest $level] [dict get $latest $level] $offset]
        if {abs($offset) > $limit} {
            puts "FAIL $line"
            incr faults
        } else {
            puts $line
        }
    }
}
foreach name [lrange $bare_clock_nets 0 9] {
    puts "FAIL the clock net driven by $name lacks parasitics"
}
if {[llength $bare_clock_nets]} {
    puts "FAIL [llength $bare_clock_nets] clock nets lack parasitics"
    incr faults
}
if {$faults} {
    error "clock levels: $faults faults"
}
puts [format "clock levels: every partition's mean within %.3f ns of the top's at both corners" $limit]
