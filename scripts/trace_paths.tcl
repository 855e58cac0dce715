# PATH TRACE
# Times a few endpoints of one routed level with the clock paths expanded,
# under settings that a trace changes one at a time: the libraries
# (TRACE_LIBS), the layout (TRACE_DB, or TRACE_DEF with TRACE_LEFS), the
# parasitics (TRACE_SPEF), the constraints (TRACE_SDC in TRACE_MODE) and one
# corner (TRACE_CORNER) or both (TRACE_FAST_LIBS and TRACE_FAST_SPEF as
# well). TRACE_PATHS lists "max|min ENDPOINT" a line. Writes the reports to
# TRACE_OUT and one line "trace SIDE ENDPOINT SLACK" each to the log. Flat,
# TRACE_NETLIST and TRACE_PARTITION_NETLIST replace the layout, and
# TRACE_PARTITION_SPEF is read into each instance of the partition.
set two [expr {[info exists ::env(TRACE_FAST_LIBS)]}]
if {$two} {
    define_corners slow fast
    foreach lib $::env(TRACE_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TRACE_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(TRACE_LIBS) {
        read_liberty $lib
    }
}
set flat [info exists ::env(TRACE_NETLIST)]
if {$flat} {
    read_verilog $::env(TRACE_NETLIST)
    read_verilog $::env(TRACE_PARTITION_NETLIST)
    link_design $::env(TRACE_TOP)
} elseif {[info exists ::env(TRACE_DEF)]} {
    foreach lef $::env(TRACE_LEFS) {
        read_lef $lef
    }
    read_def $::env(TRACE_DEF)
} else {
    read_db $::env(TRACE_DB)
}

# PARASITICS AND CONSTRAINTS
# Read as sign-off reads them: the SPEF before the SDC and again after it.
proc read_parasitics {} {
    if {$::flat} {
        read_spef $::env(TRACE_SPEF)
        foreach instance [get_cells -filter "ref_name == $::env(TRACE_PARTITION)" *] {
            read_spef -path [get_full_name $instance] $::env(TRACE_PARTITION_SPEF)
        }
    } elseif {$::two} {
        read_spef -corner slow $::env(TRACE_SPEF)
        read_spef -corner fast $::env(TRACE_FAST_SPEF)
    } else {
        read_spef $::env(TRACE_SPEF)
    }
}
read_parasitics
set ::env(SIGNOFF_MODE) $::env(TRACE_MODE)
if {!$two} {
    set ::env(SIGNOFF_CORNER) $::env(TRACE_CORNER)
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# OpenSTA's own settings, as sign-off makes them, where the timer has the
# commands. Without them it times on-chip variation with common-path credit
# as it stands.
if {[info commands sta::set_analysis_type_cmd] ne ""} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
read_parasitics

# PATHS
set channel [open $::env(TRACE_PATHS)]
set wanted [split [string trim [read $channel]] \n]
close $channel
set target [open $::env(TRACE_OUT) w]
foreach line $wanted {
    lassign $line side endpoint
    set scene {}
    if {$two} {
        set scene [list -scene [expr {$side eq "max" ? "slow" : "fast"}]]
    }
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        set pins [get_ports $endpoint]
    }
    set path [lindex [find_timing_paths -path_delay $side -to $pins {*}$scene] 0]
    if {$path eq ""} {
        error "trace_paths: no $side path to $endpoint"
    }
    puts [format "trace %s %s %.4f" $side $endpoint [get_property $path slack]]
    sta::redirect_string_begin
    report_checks -path_delay $side -to $pins -format full_clock_expanded -fields {slew cap input_pins} -digits 4 {*}$scene
    puts $target "=== $side $endpoint"
    puts $target [sta::redirect_string_end]
}
close $target
