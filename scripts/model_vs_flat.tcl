# PARTITION MODEL AGAINST FLAT
# Every path between the top and a lane partition is timed twice, in one
# mode at one corner: as a chip team times it, with the partitions as their
# timing model and the top's hand-off SDC (MODEL_SIDE model), and flat with
# the project's SDC (MODEL_SIDE flat). The flat session compares its slacks
# with the model's, path by path, and ends with exit status 1 where the model
# is kinder, where it leaves out a path that flat times, and on any input
# that cannot be read.
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc finish {} {
    if {[llength $::faults]} {
        puts "model $::side $::mode $::corner: FAIL, [llength $::faults] faults"
        exit 1
    }
    puts "model $::side $::mode $::corner: PASS"
    exit 0
}
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fault "input $name is missing or empty"
        finish
    }
    return $::env($name)
}
proc step {text script} {
    if {[catch {uplevel 1 $script} message]} {
        fault "$text: $message"
        finish
    }
}

set side $::env(MODEL_SIDE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
# The full link unless FLAT_DESIGN and FLAT_PARTITIONS name another top
# and its lane instances.
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "jrx_top"}]
set lanes [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {u_lane0 u_lane1 u_lane2 u_lane3}}]
set output $::env(MODEL_OUT)
if {$side ni {model flat}} {
    fault "MODEL_SIDE is '$side', not model or flat"
    finish
}

# DESIGN
set libraries $::env(FLAT_LIBS)
if {$side eq "model"} {
    lappend libraries [input_file MODEL_LIB]
}
foreach lib $libraries {
    if {![file isfile $lib]} {
        fault "library $lib is missing"
        finish
    }
    step "reading $lib" {read_liberty $lib}
}
set top_netlist [input_file FLAT_TOP]
step "reading $top_netlist" {read_verilog $top_netlist}
if {$side eq "flat"} {
    set lane_netlist [input_file FLAT_LANE]
    step "reading $lane_netlist" {read_verilog $lane_netlist}
}
step "linking $design" {link_design $design}
foreach lane $lanes {
    if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] ref_name] ne "jrx_lane"} {
        fault "$lane is not an instance of jrx_lane"
        finish
    }
}
if {$side eq "model" && [get_property [get_cells u_lane0] is_hierarchical]} {
    fault "jrx_lane is linked as a netlist, not as the timing model"
    finish
}

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the project's SDC picks the register
# nearest the mean clock arrival while it is read, and the hand-off SDC
# counts from the one that the extracted tree gives. Read before the wires,
# it picked a register 0.05 ns before the extracted mean at the slow corner.
set top_spef [input_file FLAT_TOP_SPEF]
step "reading $top_spef" {read_spef $top_spef}
if {$side eq "flat"} {
    set lane_spef [input_file FLAT_LANE_SPEF]
    foreach lane $lanes {
        step "reading $lane_spef in $lane" {read_spef -path $lane $lane_spef}
    }
}
set ::clock_tree_built 1
if {$side eq "model"} {
    set constraints [input_file MODEL_SDC]
} else {
    set constraints [input_file FLAT_SDC]
}
step "reading $constraints" {read_sdc $constraints}
set_propagated_clock [all_clocks]

# Only drivers of nets that nothing reads may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set listed {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
        incr counted $count
    } elseif {[string trim $line] ne ""} {
        lappend listed [string trim $line]
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated} $annotation]} {
    fault "no count of unannotated drivers in the annotation report"
}
if {[llength $listed] != $counted} {
    fault "the annotation report lists [llength $listed] unannotated drivers of $counted"
}
set loaded {}
foreach name $listed {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fault "[llength $loaded] drivers with loads lack parasitics, such as [lrange $loaded 0 4]"
}
if {[llength $faults]} {
    finish
}

# PATHS
# A path into a partition is known by its startpoint and the partition pin,
# a path out of it by the pin and its endpoint, so that the model's paths,
# which end or start at the pin, meet flat's, which go on inside. Each
# keeps its worst slack.
set slacks {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        if {[llength [get_property $pin clocks]]} continue
        foreach check {max min} {
            step "finding the paths through $lane/$port" {
                set paths [find_timing_paths -path_delay $check -through $pin \
                    -group_path_count 10000 -endpoint_path_count 100]
            }
            foreach path $paths {
                if {$direction eq "input"} {
                    set other [get_full_name [get_property $path startpoint]]
                } else {
                    set other [get_full_name [get_property $path endpoint]]
                }
                set key [list $check $lane $port $direction $other]
                set slack [get_property $path slack]
                if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                    dict set slacks $key $slack
                }
            }
        }
    }
}
puts "model $side $mode $corner: [dict size $slacks] paths between the top and the partitions"

set target [open $output.$side.paths w]
dict for {key slack} $slacks {
    puts $target [list {*}$key [format %.4f $slack]]
}
close $target
if {$side eq "model"} {
    finish
}

# MODEL PATHS
set model_paths $output.model.paths
if {![file isfile $model_paths] || [file size $model_paths] == 0} {
    fault "$model_paths, the model's paths, is missing or empty"
    finish
}
set channel [open $model_paths]
set model {}
foreach line [split [string trimright [read $channel] \n] \n] {
    if {[catch {llength $line} count] || $count != 6 || ![string is double -strict [lindex $line end]]} {
        fault "$model_paths: unparsed line '$line'"
        continue
    }
    dict set model [lrange $line 0 end-1] [lindex $line end]
}
close $channel
if {[llength $faults]} {
    finish
}

# PORT GROUPS
set groups {
    sd    {sd_*}
    out   {out_*}
    sts   {sts_*}
    rel   {rel_*}
    cfg   {cfg_*}
    rst_n {rst_n}
    scan  {scan_* test_mode}
}
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return other
}

# COMPARISON
# The model is kinder where its slack, to the report's picosecond, is the
# larger, and too pessimistic where it is smaller by more than
# MODEL_PESSIMISM ns. A path that flat times and the model does not is a
# fault too; one that only the model times is counted.
set pessimism $::env(MODEL_PESSIMISM)
set rows {}
proc row_key {key} {
    lassign $key check lane port direction other
    set end [expr {[get_ports -quiet $other] ne "" ? "port" : "register"}]
    list $lane [group_of $port] $direction [dict get {max setup min hold} $check] $end
}
dict for {key slack} $slacks {
    set row [row_key $key]
    if {![dict exists $model $key]} {
        dict lappend rows $row [list flat_only $key]
        continue
    }
    set difference [expr {round([dict get $model $key] * 1000.0) - round($slack * 1000.0)}]
    dict lappend rows $row [list compared $key [expr {$difference / 1000.0}] [dict get $model $key] $slack]
}
dict for {key slack} $model {
    if {![dict exists $slacks $key]} {
        dict lappend rows [row_key $key] [list model_only $key]
    }
}

set format "%-6s %-6s %-8s %-6s %-9s %-6s %-8s %6s %7s %9s %9s %9s %9s  %s"
set target [open $output w]
set heading [format $format mode corner instance group direction check top_end paths kinder worst_ns model_ns \
    flat_ns least_ns "worst path (pin, other end)"]
puts $target $heading
puts $heading
foreach row [lsort -dictionary [dict keys $rows]] {
    lassign $row lane group direction check end
    set entries [dict get $rows $row]
    set compared [lsearch -all -inline -exact -index 0 $entries compared]
    set flat_only [lsearch -all -inline -exact -index 0 $entries flat_only]
    set model_only [lsearch -all -inline -exact -index 0 $entries model_only]
    set kinder [lmap entry $compared {if {[lindex $entry 2] > 0.0} {set entry} else continue}]
    set harsh [lmap entry $compared {if {[lindex $entry 2] < -$pessimism - 1e-9} {set entry} else continue}]
    lassign {- - - - -} worst model_slack flat_slack path least
    if {[llength $compared]} {
        set entry [lindex [lsort -real -decreasing -index 2 $compared] 0]
        lassign $entry - key difference model_slack flat_slack
        set worst [format %+.3f $difference]
        set model_slack [format %.3f $model_slack]
        set flat_slack [format %.3f $flat_slack]
        set path "[lindex $key 2] [lindex $key 4]"
        set least [format %+.3f [lindex [lsort -real -increasing -index 2 $compared] 0 2]]
    }
    set line [format $format $mode $corner $lane $group $direction $check $end [llength $compared] \
        [llength $kinder] $worst $model_slack $flat_slack $least $path]
    puts $target $line
    puts $line
    if {[llength $kinder]} {
        fault "$lane $group $direction $check, $end paths: the model is kinder than flat on [llength $kinder] of\
            [llength $compared] paths, by up to $worst ns ($path)"
    }
    if {[llength $harsh]} {
        set entry [lindex [lsort -real -increasing -index 2 $harsh] 0]
        fault "$lane $group $direction $check, $end paths: the model is more than $pessimism ns more pessimistic\
            than flat on [llength $harsh] of [llength $compared] paths, by up to [format %+.3f [lindex $entry 2]] ns\
            ([lindex $entry 1 2] [lindex $entry 1 4])"
    }
    if {[llength $flat_only]} {
        fault "$lane $group $direction $check, $end paths: the model leaves out [llength $flat_only] paths\
            that flat times, such as [lrange [lindex $flat_only 0 1] 2 end]"
    }
    if {[llength $model_only]} {
        puts "model $side $mode $corner note: $lane $group $direction $check, $end paths:\
            [llength $model_only] paths that only the model times"
    }
}
close $target
finish
