# PLAN
set north_band 30.0     ;# converter output registers under their pins, um
set region_density 0.5  ;# the register block and the release controller are sized for it
set station_density 0.3 ;# each station's band also holds the first tracks of its trunks
set sync_density 0.8    ;# one row, so that the two stages of a synchronizer stand side by side
set converters 4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name value} [list core_llx [$core xMin] core_lly [$core yMin] core_urx [$core xMax] core_ury [$core yMax] \
        die_urx [$die xMax] die_ury [$die yMax]] {
    set $name [expr {$value / double($dbu)}]
}
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set full_link [file join [file dirname [info script]] .. jrx_top]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# PARTITIONS
# u_lane0 and u_lane1 stand west to east at the origins that outline.tcl
# derived from the partition's LEF, unturned, so that each one's sd_ pins
# face its SerDes on the south edge.
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jrx_lane"} continue
    $inst getName
}]]
if {$lanes ne {u_lane0 u_lane1}} {
    error "floorplan: expected the partitions u_lane0 and u_lane1, found {$lanes}"
}
foreach name $lanes {x y} $::env(LANE_ORIGINS) {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus LOCKED
}
set lane_master [$db findMaster jrx_lane]

# The strip starts on the first row above the partitions' channel.
set strip_bottom [expr {$core_lly + ceil(($::env(STRIP_BOTTOM) - $core_lly) / $row_height) * $row_height}]
set band_bottom [expr {$core_lly + floor(($core_ury - $north_band - $core_lly) / $row_height) * $row_height}]

# PINS
set vertical_track 0.48
set horizontal_track 0.42
proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
proc downward {name width} {
    lreverse [bus $name 0 [expr {$width - 1}]]
}

# South: each SerDes port straight under the partition's own sd_ pin.
foreach name $lanes {
    set inst [$block findInst $name]
    set lane_x [lindex [microns [$inst getBBox]] 0]
    regexp {(\d+)$} $name -> index
    foreach mterm [$lane_master getMTerms] {
        if {![string match sd_* [$mterm getName]]} continue
        lassign [microns [$mterm getBBox]] pin_llx - pin_urx
        set x [expr {$lane_x + ($pin_llx + $pin_urx) / 2.0}]
        place_pin -pin_name "lane${index}_[$mterm getName]" -layer Metal4 -location [list $x 0.0] -force_to_die_boundary
    }
}

# North: the converter bus in channel order, with dac_valid and the clock
# between converters 1 and 2 and core_clk at the centre of the edge.
set north_ports [concat [bus dac_data 0 127] dac_valid core_clk [bus dac_data 128 255]]
set north_pitch [expr {floor(($core_urx - $core_llx) / [llength $north_ports] / $vertical_track) * $vertical_track}]
set x [expr {round(($die_urx / 2.0 - [lsearch $north_ports core_clk] * $north_pitch) / $vertical_track) * $vertical_track}]
foreach port $north_ports {
    place_pin -pin_name $port -layer Metal4 -location [list $x $die_ury] -force_to_die_boundary
    dict set north_x $port $x
    set x [expr {$x + $north_pitch}]
}

# West: within the strip, from its top down. The 107 ports take five
# horizontal tracks each, 225 um of the strip's 227 um, so none has to stand
# beside lane 0.
set west_ports [concat core_rst_n sysref reg_clk reg_rst_n reg_req reg_we [downward reg_addr 12] \
    [downward reg_wdata 32] reg_ack [downward reg_rdata 32] scan_en test_mode [downward scan_in 11] \
    [downward scan_out 11]]
set west_pitch [expr {floor(($core_ury - $strip_bottom) / [llength $west_ports] / $horizontal_track) * $horizontal_track}]
if {$west_pitch < 2 * $horizontal_track} {
    error [format "floorplan: %d west ports leave %.2f um each in the strip" [llength $west_ports] $west_pitch]
}
set y [expr {round(($core_ury - $west_pitch / 2.0) / $horizontal_track) * $horizontal_track}]
foreach port $west_ports {
    place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
    dict set west_y $port $y
    set y [expr {$y - $west_pitch}]
}
puts [format "floorplan: %d north pins at %.2f um, %d west pins at %.2f um from y = %.2f down" \
    [llength $north_ports] $north_pitch [llength $west_ports] $west_pitch [dict get $west_y core_rst_n]]

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
source [file join $full_link serdes_ports.tcl]

# REGIONS
# Placement follows the data flow, as in the full link. Each lane's bus
# station takes a band at the foot of the strip straight over that lane's
# out_ pins. The crossbar stands above the stations as one column of
# multiplexers per converter, each under its own converter's pins, and
# each station bit runs east and west once past the columns (trunks.tcl).
# The converter output registers take a band along the north edge. The
# register block, its port and the SYSREF sampling register take a region at
# the west end next to their pins, and each reset synchronizer a row beside
# its own pin. The release controller and the LEMC sit over the west edge of
# lane 1, equally far from both lanes.
#
# Only registers carry the names of their modules, so a group takes
# registers by name or by where they drive, and the logic in front of their
# D pins by tracing back to the next register or port.
proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Logic in front of the D pins of the registers, and the registers that it
# starts from, as {cells leaves}.
proc fan_in {registers} {
    set cone {}
    set leaves {}
    set work [lmap inst $registers {$inst findITerm D}]
    while {[llength $work]} {
        set work [lassign $work iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set inst [driver $net]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
            dict set leaves [$inst getName] $inst
            continue
        }
        if {[dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend work $input
            }
        }
    }
    list [dict values $cone] [dict values $leaves]
}
proc area {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
    }
    return $total
}
proc registers_like {patterns} {
    lmap inst [$::block getInsts] {
        if {![is_register $inst]} continue
        set name [$inst getName]
        if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
        set inst
    }
}

# Converter output registers drive dac_data and dac_valid through buffers
# at most. Converter c has dac_data[64c +: 64].
set converter_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^dac_(data\[(\d+)\]|valid)$} [$bterm getName] -> - bit]} continue
    set inst [driver [$bterm getNet]]
    while {$inst ne "NULL" && ![is_register $inst]} {
        set inst [driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "NULL"} {
        error "floorplan: [$bterm getName] is not driven by a register"
    }
    lappend converter_registers $inst
    if {$bit ne ""} {
        dict lappend converter_outputs [expr {$bit / 64}] $inst
    }
}

# A column takes the multiplexers in front of its converter's registers,
# the select registers that only it reads (active), the logic and registers
# that only those read (the copy from the shadow selects), and the logic in
# front of those (the shadow write).
set claims {}
set seen {}
for {set converter 0} {$converter < $converters} {incr converter} {
    lassign [fan_in [dict get $converter_outputs $converter]] cells leaves
    lassign [fan_in $leaves] copy_cells copy_leaves
    lassign [fan_in $copy_leaves] write_cells -
    set candidates [concat $cells $leaves $copy_cells $copy_leaves $write_cells]
    foreach inst $candidates {
        dict lappend claims [$inst getName] $converter
    }
    dict set column_candidates $converter $candidates
}
set stations [registers_like {u_station*}]
foreach inst $stations {
    dict lappend claims [$inst getName] station
}
for {set converter 0} {$converter < $converters} {incr converter} {
    set members {}
    foreach inst [dict get $column_candidates $converter] {
        if {[llength [lsort -unique [dict get $claims [$inst getName]]]] == 1 &&
            ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            lappend members $inst
        }
    }
    dict set columns $converter $members
}

# SYSREF's first sampling register stays in the register block, beside its
# pin. The LEMC, the release controller and the configuration that they read
# go to the release region. Each lane's polarity, SerDes reset, copy of E and
# the two lane reset registers, which only that lane reads, go to its
# station, under its cfg_ and rst_n pins. The database keeps the escapes of
# bus indices in instance names.
set register_block_registers {}
set release_registers {}
set lane_registers {}
foreach inst [registers_like {u_regs.* u_reg_port.* u_lemc.* u_release.* u_lane_reset.*}] {
    set name [$inst getName]
    if {[regexp {^u_regs\.(polarity|sd_reset|emb_len_lane)\\?\[(\d)} $name -> - index] ||
        [regexp {^u_lane_reset\.\w+\\?\[(\d)} $name -> index]} {
        dict lappend lane_registers $index $inst
    } elseif {[string match {u_release.rel_run*} $name]} {
        continue
    } elseif {[string match {u_lemc.sysref_sample*} $name]} {
        lappend register_block_registers $inst
    } elseif {[regexp {^(u_lemc\.|u_release\.|u_regs\.(emb_len|offset|ref_phase|lane_en)\\?\[)} $name]} {
        lappend release_registers $inst
    } else {
        lappend register_block_registers $inst
    }
}
foreach index {0 1} {
    if {![dict exists $lane_registers $index]} {
        error "floorplan: no lane registers of lane $index"
    }
}

# The read multiplexer of the shadow selects is left to the placer. Held in
# the register block, it would draw every select bit along the strip to the
# west end.
proc fan_out_logic {registers} {
    set reached {}
    set work [lmap inst $registers {$inst findITerm Q}]
    while {[llength $work]} {
        set work [lassign $work iterm]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $reached [$inst getName]]} continue
            dict set reached [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend work $output
                }
            }
        }
    }
    return $reached
}
set select_readback [fan_out_logic [registers_like {u_xbar.shadow*}]]

set register_block_logic [lmap inst [lindex [fan_in $register_block_registers] 0] {
    if {[dict exists $claims [$inst getName]] || [dict exists $select_readback [$inst getName]]} continue
    set inst
}]
set register_block [concat $register_block_registers $register_block_logic]

# The release region takes the logic in front of its registers too, so that
# the window check stays beside the registers that it reads and feeds.
set taken [dict create {*}[concat {*}[lmap inst $register_block_logic {list [$inst getName] 1}]]]
set release_logic [lmap inst [lindex [fan_in $release_registers] 0] {
    set name [$inst getName]
    if {[dict exists $claims $name] || [dict exists $select_readback $name] || [dict exists $taken $name]} continue
    set inst
}]
set release [concat $release_registers $release_logic]

proc make_region {name box members} {
    lassign $box llx lly urx ury
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($llx * $::dbu)}] [expr {round($lly * $::dbu)}] \
        [expr {round($urx * $::dbu)}] [expr {round($ury * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: region %s, %.0f x %.0f um at (%.0f, %.0f), %d cells, %.0f um2, %.0f%%" $name \
        [expr {$urx - $llx}] [expr {$ury - $lly}] $llx $lly [llength $members] [area $members] \
        [expr {100.0 * [area $members] / (($urx - $llx) * ($ury - $lly))}]]
}
proc width_for {members height density} {
    set width [expr {[area $members] / $density / $height}]
    expr {ceil($width / $::site_width) * $::site_width}
}
proc snap {x} {
    expr {round($x / $::site_width) * $::site_width}
}

# Stations: a band of whole rows over the lane's out_ pins, sized by its
# cells at the station density. The OR in front of the station's live flag
# reads every bit of the lane's word, so it stands beside the station
# registers, where each lane net ends anyway.
set out_pins [lmap mterm [$lane_master getMTerms] {
    if {![string match {out_data*} [$mterm getName]]} continue
    lindex [microns [$mterm getBBox]] 0
}]
set out_west [tcl::mathfunc::min {*}$out_pins]
set out_east [tcl::mathfunc::max {*}$out_pins]
set station_top $strip_bottom
foreach name $lanes {
    regexp {(\d+)$} $name -> index
    set lane_x [lindex [microns [[$block findInst $name] getBBox]] 0]
    set llx [snap [expr {$lane_x + $out_west - 2 * $row_height}]]
    set urx [snap [expr {$lane_x + $out_east + 2 * $row_height}]]
    lassign [fan_in [registers_like [list "u_station$index.live*"]]] live_logic -
    set members [concat [registers_like [list "u_station$index.*"]] $live_logic [dict get $lane_registers $index]]
    set height [expr {[area $members] / $station_density / ($urx - $llx)}]
    set height [expr {max(2, ceil($height / $row_height)) * $row_height}]
    make_region station_$index [list $llx $strip_bottom $urx [expr {$strip_bottom + $height}]] $members
    set station_top [expr {max($station_top, $strip_bottom + $height)}]
}

# The register block spans the west end from the stations to the north band,
# in whole sites at the region density.
set column_height [expr {$band_bottom - $station_top}]
set register_block_east [expr {$core_llx + [width_for $register_block $column_height $region_density]}]
make_region register_block [list $core_llx $station_top $register_block_east $band_bottom] $register_block

# Columns: each converter's column ends midway between its last pin and the
# next converter's first, so that it stands under its own 64 pins. Column 0
# starts east of the register block and is the narrowest.
set west_edge $register_block_east
for {set converter 0} {$converter < $converters} {incr converter} {
    if {$converter == $converters - 1} {
        set east_edge $core_urx
    } else {
        set last [dict get $north_x "dac_data\[[expr {64 * $converter + 63}]\]"]
        set next [dict get $north_x "dac_data\[[expr {64 * ($converter + 1)}]\]"]
        set east_edge [snap [expr {($last + $next) / 2.0}]]
    }
    if {$east_edge - $west_edge < 100.0} {
        error [format "floorplan: crossbar column %d is %.0f um wide" $converter [expr {$east_edge - $west_edge}]]
    }
    make_region crossbar_$converter [list $west_edge $station_top $east_edge $band_bottom] [dict get $columns $converter]
    set west_edge $east_edge
}
make_region converter_registers [list $core_llx $band_bottom $core_urx $core_ury] $converter_registers

# The release region is square, at the region density, in the middle of the
# strip's height. It starts over the west edge of lane 1, just east of the
# channel, whose pair of TopMetal1 straps drops via stacks to every rail
# that close Metal2 and Metal4 over 15 um.
set release_side [expr {ceil(sqrt([area $release] / $region_density) / $row_height) * $row_height}]
set release_llx [snap [lindex [microns [[$block findInst u_lane1] getBBox]] 0]]
set release_lly [expr {$station_top + floor(($column_height - $release_side) / 2.0 / $row_height) * $row_height}]
make_region release [list $release_llx $release_lly [expr {$release_llx + $release_side}] \
    [expr {$release_lly + $release_side}]] $release

# RESET SYNCHRONIZERS
# Each synchronizer's two stages take one row at the west edge, level with
# its reset pin, so that they stand side by side next to the pin and the
# asynchronous input has no wire through the strip.
foreach {unit port} {u_core_reset core_rst_n u_reg_reset reg_rst_n} {
    set members [registers_like [list "$unit.*"]]
    if {[llength $members] != 2} {
        error "floorplan: $unit has [llength $members] registers, not two"
    }
    set pin_y [dict get $west_y $port]
    set lly [expr {$core_lly + floor(($pin_y - $core_lly) / $row_height) * $row_height}]
    set urx [expr {$core_llx + [width_for $members $row_height $sync_density]}]
    make_region [string range $unit 2 end] [list $core_llx $lly $urx [expr {$lly + $row_height}]] $members
}

source [file join [file dirname [info script]] trunks.tcl]
