# SERDES PORT BUFFERS
# The SerDes budget leaves the top 0.3 ns for a port buffer and about 30 um
# of wire. Left to the placer, most of these buffers went up into the strip,
# a millimetre away, and their wires filled the channels. So each SerDes
# port gets its buffer here, in the band straight between its pin and the
# partition's pin, and the nets on both sides are kept as they are. The
# buffers are fixed after the power grid (post_pdn.tcl), since the grid
# leaves fixed cells without rails. The band under the partitions is an
# exclusive region of these buffers: the placer had spread the converter
# port buffers there, a millimetre from their pins, through the channels.
set port_buffer_cell sg13g2_buf_4

# Sizes in database units; the names differ from the floorplan's own,
# which are in microns, since both scripts share one scope.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set port_site [[[lindex [$block getRows] 0] getSite] getWidth]
set port_row [[[lindex [$block getRows] 0] getSite] getHeight]
set port_core_lly [[$block getCoreArea] yMin]
set port_halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]

# The highest row that the partitions' halo leaves whole.
set lowest_lane [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
}]]
set rows_below [expr {($lowest_lane - $port_halo - $port_core_lly) / $port_row}]
if {$rows_below < 1} {
    error "serdes ports: no row under the partitions"
}
set port_y [expr {$port_core_lly + ($rows_below - 1) * $port_row}]

set band [odb::dbRegion_create $block serdes_band]
$band setRegionType EXCLUSIVE
odb::dbBox_create $band [[$block getCoreArea] xMin] $port_core_lly [[$block getCoreArea] xMax] $lowest_lane
set band_group [odb::dbGroup_create $band serdes_band]

set buffered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane(\d)_(sd_.*)$} [$bterm getName] -> lane pin]} continue
    set port_net [$bterm getNet]
    set lane_pin [[$block findInst u_lane$lane] findITerm $pin]
    if {$lane_pin eq "NULL" || [$lane_pin getNet] ne $port_net} {
        error "serdes ports: [$bterm getName] does not go straight to u_lane$lane/$pin"
    }
    set name [string map {[ _ ] {}} [$bterm getName]]_buffer
    set buffer [odb::dbInst_create $block $port_master $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    $lane_pin disconnect
    $lane_pin connect $inner_net
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $port_net
    }

    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    $buffer setLocation [expr {($pin_x - [$port_master getWidth] / 2) / $port_site * $port_site}] $port_y
    $buffer setPlacementStatus PLACED
    $band_group addInst $buffer
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    $inner_net setDoNotTouch 1
    incr buffered
}
puts "serdes ports: $buffered port buffers ($port_buffer_cell) at y = [expr {$port_y / double([$block getDbUnitsPerMicron])}] um"
