# SCAN SWAP
# Every flop becomes its scan twin, under the same name and on the same nets,
# with the scan enable on scan_en. The scan data pins stay open until the
# chains are stitched by location after global placement.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # A scan flop from synthesis keeps its cell, with its test pins freed
    # from the ties.
    if {[string match sg13g2_sdf* $master_name]} {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCE] connect $scan_enable
        continue
    }
    if {![dict exists $scan_twins $master_name]} continue
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    if {$twin eq "NULL"} {
        error "scan swap: no master [dict get $scan_twins $master_name]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it adds low. Each gate
# takes scan_en instead, so that shift mode clocks every flop behind it. The
# tie cells and buffers that fed only these pins are removed.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [$net isSpecial]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]]} return
    if {![regexp {^sg13g2_(buf_|tielo)} [[$driver getMaster] getName]]} return
    set inputs [lmap iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

set gates 0
set tied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL"} {
        lappend tied [$net getName]
    }
    incr gates
}
foreach name [lsort -unique $tied] {
    remove_unloaded [$block findNet $name]
}
puts "scan swap: $gates clock gates take scan_en"

# Plain flops and latches have no place in a chain.
set plain [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $plain]} {
    error "scan swap: storage cells without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops replaced by scan flops"
