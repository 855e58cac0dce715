# OWN CELLS
# Cells and area of the top's own logic, with the partitions left out.
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
read_verilog $::env(REPORT_DESIGN)
link_design $::env(REPORT_TOP)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set registers 0
set buffers 0
set gates 0
set area 0.0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr partitions
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        incr registers
    }
    if {[string match {sg13g2_buf_*} [$master getName]]} {
        incr buffers
    }
    if {[string match {sg13g2_slgcp_*} [$master getName]]} {
        incr gates
    }
}
puts [format "top's own cells: %d (%d registers, %d buffers, %d clock gates), %.0f um2; %d partitions beside them" \
    $cells $registers $buffers $gates $area $partitions]
