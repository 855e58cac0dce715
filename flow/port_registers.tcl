# SERDES PORT REGISTERS
# The SerDes ports leave the partition about 1.2 ns of the period, so the
# register behind each port cell is moved beside it, with the inverter
# between register and port where there is one. Global placement puts some
# of them hundreds of microns away, pulled by their other pins (sd_polarity
# sat 680 um north of its pin). The detailed placer legalizes them where
# they are put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc single_input {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend inputs $term
        }
    }
    return $inputs
}
proc other_cells {net inst} {
    set cells {}
    foreach term [$net getITerms] {
        if {[$term getInst] ne $inst} {
            lappend cells [$term getInst]
        }
    }
    return $cells
}
proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

set moved 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set wanted 0
    foreach pattern $::env(PORT_REGISTER_PORTS) {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} continue
    set net [$port getNet]
    set cells [other_cells $net NULL]
    if {[llength $cells] != 1} {
        error "port registers: $name meets [llength $cells] cells, not its port cell alone"
    }
    set port_cell [lindex $cells 0]

    # Input ports: the port cell drives the register. Output ports: the
    # register drives the port cell, through three inverters or buffers at
    # most, which placement's timing repair may have put in.
    set chain {}
    if {[$port getIoType] eq "INPUT"} {
        set next [other_cells [[$port_cell findITerm X] getNet] $port_cell]
        if {[llength $next] != 1 || ![is_register [lindex $next 0]]} {
            error "port registers: $name's port cell drives [llength $next] cells, not one register"
        }
        set chain $next
    } else {
        set driver [[[lindex [single_input $port_cell] 0] getNet] getFirstOutput]
        set inst [$driver getInst]
        while {![is_register $inst] && [llength $chain] < 3
               && [regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
            lappend chain $inst
            set driver [[[lindex [single_input $inst] 0] getNet] getFirstOutput]
            set inst [$driver getInst]
        }
        if {![is_register $inst]} {
            error "port registers: no register behind $name"
        }
        lappend chain $inst
    }

    # Two rows further from the edge than the port cell, and beside it.
    lassign [$port_cell getLocation] x y
    set side [expr {$y < [[$block getCoreArea] yMax] / 2 ? 1 : -1}]
    set step 0
    foreach inst $chain {
        incr step 2
        $inst setLocation $x [expr {$y + $side * $step * $row_height}]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "port registers: $moved cells moved beside their port cells"
