# SCAN STITCH
# The stitch adds port buffers and the scan output gates after the grid was
# built, so their supply pins are joined to the supply nets here. Its port
# buffers are kept from removal like those of the other ports.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_(in|out)_buffer\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# GROUPS RELEASED
# The regions have steered the global placement. Their groups are dropped
# now, since legalization keeps every cell outside a group out of the
# regions: the clock tree, the repair buffers and the diodes would all be
# pushed to the free rows at the foot of the strip. The region boxes stay
# for the placement report, and the exclusive band of the SerDes port
# buffers keeps its group.
set released 0
foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "INCLUSIVE"} continue
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr released
}
puts "groups: $released inclusive groups released after global placement"

# SPARE CELLS
# One island beside each part of the top most likely to change: the register
# port, the event and status registers, the release controller and the SYSREF
# capture. The configuration registers of the release sit among the last two,
# where a third island left an edge of the global route over its capacity.
set ::spare_islands {
    registers {^u_reg_port\.}
    events    {^u_regs\.(lane_events|link_events|corrected_q|uncorrectable_q)}
    release   {^u_release\.(point_q|window_q|ready_q|running|valid_pipe)}
    sysref    {^u_lemc\.(sysref|aligned)}
}
source [file join [file dirname [info script]] .. spares.tcl]
