# PORT BUFFERS
# The placer keeps every cell outside a group out of the groups' regions,
# and the regions tile the strip. Left to the flow, the port buffers went to
# the free rows at the foot of the strip, 300 um from their pins. So the
# ports are buffered here, and each buffer joins the region of its edge:
# the converter bus the band of converter output registers, the west ports
# the register block. The SerDes ports have their buffers already, and the
# clock ports get none. The buffers are kept from removal, since the timing
# placer and the repairs strip every buffer that is not, and 200 converter
# outputs were then driven by their registers alone.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports

set die [$block getDieArea]
set joined {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set port NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
        }
    }
    if {$port eq "NULL"} {
        error "port buffers: [$inst getName] is on no port"
    }
    set box [$port getBBox]
    if {[$box yMax] == [$die yMax]} {
        set group converter_registers
    } elseif {[$box xMin] == [$die xMin]} {
        set group register_block
    } else {
        error "port buffers: [$port getName] is on neither the north nor the west edge"
    }
    [$block findGroup $group] addInst $inst
    $inst setDoNotTouch 1
    dict incr joined $group
}
puts "port buffers: [join [lmap {group count} $joined {format {%d in %s} $count $group}] {, }]"
