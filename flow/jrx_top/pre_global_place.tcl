# PORT BUFFERS
# The placer keeps every cell outside a group out of the groups' regions,
# and the regions tile the strip. Left to the flow, the port buffers went to
# the free rows at the foot of the strip, 300 um from their pins. So the
# ports are buffered here, and each buffer joins the region of its edge:
# the converter bus the band of converter output registers over its pin,
# the west ports the register block. The SerDes ports have their buffers already, and the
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

# The band of converter output registers that lies over x. The full link
# has one band a converter, the derivative one band along the edge.
proc band_of {x} {
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match converter_registers* [$group getName]]} continue
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                return [$group getName]
            }
        }
    }
    error "port buffers: no band of converter registers over x = $x"
}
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
        set group [band_of [$box xMin]]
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
