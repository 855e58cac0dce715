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

# Plain flops and latches have no place in a chain.
set plain [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $plain]} {
    error "scan swap: storage cells without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops replaced by scan flops"
