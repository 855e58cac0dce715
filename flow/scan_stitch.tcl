# SCAN STITCH
# SCAN_CHAINS pairs each clock port with the chain numbers of its domain, as
# in "core_clk {0 1 2 3}". A domain's flops are cut into one vertical strip
# per chain and stitched in a serpentine, down the west half of the strip and
# back up the east half, so that each chain starts and ends at the north edge
# where its ports are. Each scan output is gated by test_mode, as scan outputs
# are low in functional mode. SCAN_FIRST_STAGES matches the names of
# synchronizer first stages, which never end a chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_band [expr {15 * $dbu}]
set first_stages [expr {[info exists ::env(SCAN_FIRST_STAGES)] ? $::env(SCAN_FIRST_STAGES) : "*.stage1*"}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a flop, through buffers, inverters and clock gates,
# marked with a "!" where the flop sees it inverted.
proc clock_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "!" : ""}][$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The net that a port's own buffers hand on to the design.
proc inner_net {net} {
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm X] getNet]
    }
}

# A buffer at a port that buffer_ports passed over, since its net had no
# reader or only a tie when the ports were buffered. It starts next to the
# pin and is legalized with the rest.
proc port_buffer {bterm input name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

proc serpentine {flops band descending} {
    set keyed [lmap inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set sorted [lsort -integer -index 0 $order [lsort -integer -index 1 -increasing $keyed]]
    lmap entry $sorted {lindex $entry 2}
}

# SCAN FLOPS BY DOMAIN
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    dict lappend domains $port $inst
}
foreach port [dict keys $domains] {
    if {![dict exists $::env(SCAN_CHAINS) $port]} {
        error "scan stitch: [llength [dict get $domains $port]] scan flops on clock '$port', which has no chain"
    }
}

# CHAINS
set test_mode [inner_net [[$block findBTerm test_mode] getNet]]
set stitched 0
dict for {port numbers} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $port]} {
        error "scan stitch: no scan flop on clock $port"
    }
    set by_x [lsort -integer -index 0 [lmap inst [dict get $domains $port] {
        list [lindex [$inst getLocation] 0] $inst
    }]]
    set count [llength $by_x]
    set chains [llength $numbers]
    foreach number $numbers index [lsearch -all $numbers *] {
        set strip [lrange $by_x [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lmap entry [lrange $strip 0 [expr {$half - 1}]] {lindex $entry 1}]
        set east [lmap entry [lrange $strip $half end] {lindex $entry 1}]
        set chain [concat [serpentine $west $row_band 1] [serpentine $east $row_band 0]]

        # Move a synchronizer's first stage away from the end of the chain.
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [string match $first_stages [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $chain] - 1} {
            set tail [lrange $chain $last+1 end]
            set chain [concat [lrange $chain 0 $last-1] $tail [lindex $chain $last]]
        }

        set scan_in [$block findBTerm "scan_in\[$number\]"]
        set scan_out [$block findBTerm "scan_out\[$number\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: no ports for chain $number"
        }

        set previous [inner_net [$scan_in getNet]]
        if {$previous eq [$scan_in getNet]} {
            set previous [port_buffer $scan_in $previous "scan_in_buffer$number"]
        }
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set previous [$q getNet]
        }

        # The port, or the port buffer in front of it, reads the last flop
        # in place of the tie cell that held it low, through an AND with
        # test_mode, so that scan outputs stay low in functional mode.
        set reader $scan_out
        set tied [$scan_out getNet]
        while {[set driver [driver_of $tied]] ne "NULL" &&
               [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set reader [[$driver getInst] findITerm A]
            set tied [$reader getNet]
        }
        if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            error "scan stitch: scan_out\[$number\] is driven by [[$driver getInst] getName], not a tie"
        }
        set gated [odb::dbNet_create $block "scan_out_gated$number"]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate$number"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm X] connect $gated
        $gate setLocation {*}[[lindex $chain end] getLocation]
        $gate setPlacementStatus PLACED
        $gate setDoNotTouch 1
        if {$reader eq $scan_out} {
            $scan_out connect [port_buffer $scan_out $gated "scan_out_buffer$number"]
        } else {
            $reader connect $gated
        }
        if {[llength [$tied getITerms]] <= 1 && ![llength [$tied getBTerms]]} {
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $tied
        }
        puts "scan stitch: chain $number on $port, [llength $chain] flops"
        incr stitched [llength $chain]
    }
}
puts "scan stitch: $stitched flops in [llength [concat {*}[dict values $::env(SCAN_CHAINS)]]] chains"
