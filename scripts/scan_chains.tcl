# LAYOUT
foreach lef $::env(CHAIN_LEFS) {
    read_lef $lef
}
read_def $::env(CHAIN_DEF)
set block [ord::get_db_block]

# CHAINS OF THE BLOCKS INSIDE
# Lines as this script writes them: chain number, flop count, and 1 where
# the chain inverts.
set block_lengths {}
if {[info exists ::env(CHAIN_BLOCK_LENGTHS)] && $::env(CHAIN_BLOCK_LENGTHS) ne ""} {
    set file [open $::env(CHAIN_BLOCK_LENGTHS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^chain (\d+) (\d+) ([01])$} $line -> number length inverting]} {
            error "scan chains: unreadable line '$line' in $::env(CHAIN_BLOCK_LENGTHS)"
        }
        dict set block_lengths $number [list $length $inverting]
    }
    close $file
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# STEPS ALONG A CHAIN
# The next chain element seen from a net is a scan data pin, a block's
# scan_in pin or a scan_out port. Buffers, delay cells, inverters and the
# AND gate in front of scan_out are walked through, with the parity of the
# inverters kept, since repair can put a pair of inverters behind a flop.
proc successors {net} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port $parity [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block $parity $inst $index]
            } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $parity $inst]
            } elseif {[regexp {^sg13g2_(buf_|dlygate|and2_|inv_)} [$master getName]]} {
                set through [expr {[string match sg13g2_inv_* [$master getName]] ? !$parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] $through
                    }
                }
            }
        }
    }
    return $found
}

# CLOCK DOMAINS
# With CHAIN_CLOCKS (clock port, then the chain numbers of its domain, as
# the flow's SCAN_CHAINS gives them), every flop of a chain, and the clock
# pin of every block that a chain runs through, must trace back to that
# port. The trace runs through buffers, inverters and clock gates.
set clock_of_chain {}
if {[info exists ::env(CHAIN_CLOCKS)] && $::env(CHAIN_CLOCKS) ne ""} {
    dict for {port numbers} $::env(CHAIN_CLOCKS) {
        foreach number $numbers {
            if {[dict exists $clock_of_chain $number]} {
                error "scan chains: chain $number has two clocks in CHAIN_CLOCKS"
            }
            dict set clock_of_chain $number $port
        }
    }
}
set block_clock_pin [expr {[info exists ::env(CHAIN_BLOCK_CLOCK)] ? $::env(CHAIN_BLOCK_CLOCK) : "core_clk"}]
set clock_ports {}
proc clock_port {net} {
    set start [$net getName]
    if {[dict exists $::clock_ports $start]} {
        return [dict get $::clock_ports $start]
    }
    set port ""
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        set inputs [lmap bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            $bterm getName
        }]
        if {[llength $inputs]} {
            set port [lindex $inputs 0]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
    }
    dict set ::clock_ports $start $port
    return $port
}
proc pin_clock {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    clock_port [$iterm getNet]
}

# TRACE
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}

set numbers [lsort -integer [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    set number
}]]
if {![llength $numbers]} {
    error "scan chains: no scan_in ports in $::env(CHAIN_DEF)"
}

set on_chain {}
set faults 0
set report [open $::env(CHAIN_OUT) w]
foreach number $numbers {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set flops 0
    set inside 0
    set inverting 0
    set end ""
    set clocks {}
    while {$end eq ""} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set end "fork or break after $flops flops: [llength $next] successors"
            break
        }
        set next [lindex $next 0]
        set inverting [expr {$inverting ^ [lindex $next 1]}]
        switch [lindex $next 0] {
            port {
                set end [lindex $next 2]
            }
            flop {
                set inst [lindex $next 2]
                if {[dict exists $on_chain [$inst getName]]} {
                    set end "[$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
                    break
                }
                dict set on_chain [$inst getName] $number
                incr flops
                if {[dict size $clock_of_chain]} {
                    dict incr clocks [pin_clock $inst CLK]
                }
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set end "[$inst getName] has no Q net"
                }
            }
            block {
                lassign $next - - inst index
                if {![dict exists $block_lengths $index]} {
                    set end "no length for chain $index of [$inst getName]"
                    break
                }
                lassign [dict get $block_lengths $index] length block_inverting
                incr inside $length
                if {[dict size $clock_of_chain]} {
                    dict incr clocks [pin_clock $inst $block_clock_pin] $length
                }
                set inverting [expr {$inverting ^ $block_inverting}]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                if {$net eq "NULL"} {
                    set end "[$inst getName] scan_out\[$index\] is open"
                }
            }
        }
    }
    if {[string match {scan_out\[*\]} $end] && $end ne "scan_out\[$number\]"} {
        set end "ends at $end"
    }
    if {$end ne "scan_out\[$number\]"} {
        puts "FAIL chain $number: $end"
        incr faults
        continue
    }
    set length [expr {$flops + $inside}]
    set domain ""
    if {[dict size $clock_of_chain]} {
        if {![dict exists $clock_of_chain $number]} {
            puts "FAIL chain $number: no clock for it in CHAIN_CLOCKS"
            incr faults
            continue
        }
        set expected [dict get $clock_of_chain $number]
        set others [dict remove $clocks $expected]
        if {[dict size $others]} {
            set found [lmap {port count} $others {format "%d on '%s'" $count $port}]
            puts "FAIL chain $number: [join $found {, }] of its $length flops, not on $expected"
            incr faults
            continue
        }
        set domain ", $expected"
    }
    puts [format "chain %2d: %4d flops (%d in this layout, %d inside blocks)%s%s" $number $length $flops $inside \
        [expr {$inverting ? ", inverting" : ""}] $domain]
    puts $report "chain $number $length $inverting"
}
if {[dict size $clock_of_chain]} {
    foreach number [dict keys $clock_of_chain] {
        if {$number ni $numbers} {
            puts "FAIL chain $number of CHAIN_CLOCKS has no scan_in port"
            incr faults
        }
    }
}
close $report

# Full scan: no scan flop is left off the chains, and every other register
# is one that the specification keeps off them (CHAIN_OFF_CHAIN, patterns of
# instance names).
if {[dict size $on_chain] != $scan_flops} {
    puts "FAIL [expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
    incr faults
}
set kept_off 0
set stray {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    if {[$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL"} continue
    set allowed 0
    foreach pattern $::env(CHAIN_OFF_CHAIN) {
        if {[string match $pattern [$inst getName]]} {
            set allowed 1
        }
    }
    if {$allowed} {
        incr kept_off
    } else {
        lappend stray [$inst getName]
    }
}
if {[llength $stray]} {
    puts "FAIL [llength $stray] registers without scan are on no chain, such as [lrange $stray 0 4]"
    incr faults
}
puts "scan chains: $kept_off registers without scan match '$::env(CHAIN_OFF_CHAIN)' and stay off the chains"
if {$faults} {
    error "scan chains: $faults faults"
}
puts "scan chains: [llength $numbers] chains hold all $scan_flops scan flops of the layout"
