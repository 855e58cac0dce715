# PLAN
set north_band 30.0     ;# converter output registers under their pins, um
set region_density 0.5  ;# the register block and the release controller are sized for it
set station_density 0.3 ;# each station's band also holds the first tracks of its trunks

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

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

# PARTITIONS
# u_lane0 to u_lane3 stand west to east at the origins that outline.tcl
# derived from the partition's LEF, unturned, so that each one's sd_ pins
# face its SerDes on the south edge. The rows stop short of them by the
# partition halo (rows.tcl).
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jrx_lane"} continue
    $inst getName
}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "floorplan: expected the partitions u_lane0 to u_lane3, found {$lanes}"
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

# South: each SerDes port straight under the partition's own sd_ pin, so
# that the package lane order is the partition's pin order.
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
# between the two halves and core_clk at the centre of the edge.
set north_ports [concat [bus dac_data 0 255] dac_valid core_clk [bus dac_data 256 511]]
set north_pitch [expr {floor(($core_urx - $core_llx) / [llength $north_ports] / $vertical_track) * $vertical_track}]
set x [expr {round(($die_urx / 2.0 - [lsearch $north_ports core_clk] * $north_pitch) / $vertical_track) * $vertical_track}]
foreach port $north_ports {
    place_pin -pin_name $port -layer Metal4 -location [list $x $die_ury] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# West: within the strip, from its top down.
set west_ports [concat core_rst_n sysref reg_clk reg_rst_n reg_req reg_we [downward reg_addr 12] \
    [downward reg_wdata 32] reg_ack [downward reg_rdata 32] scan_en test_mode [downward scan_in 20] \
    [downward scan_out 20]]
set west_pitch [expr {floor(($core_ury - $strip_bottom) / [llength $west_ports] / $horizontal_track) * $horizontal_track}]
set y [expr {round(($core_ury - $west_pitch / 2.0) / $horizontal_track) * $horizontal_track}]
foreach port $west_ports {
    place_pin -pin_name $port -layer Metal3 -location [list 0.0 $y] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
source [file join [file dirname [info script]] serdes_ports.tcl]

# REGIONS
# Placement follows the data flow. Each lane's bus station takes a band at
# the foot of the strip straight over that lane's out_ pins, so that every
# lane bus rises into the strip and ends there. The crossbar spreads along
# the strip above the stations as one column of multiplexers per converter,
# in channel order. Each station bit runs east and west once past the
# columns (trunks.tcl), and each column's outputs run up to their own
# converter's pins in a band along the north edge. A column also holds the
# active and shadow selects of its converter. The register block, its port
# and the SYSREF logic take a region at the west end next to their pins.
# The release controller, the lane resets, logic that serves more than one
# column and the core reset synchronizer are left to the placer; held at
# the west end, the synchronizer's recovery paths to the east end of the
# crossbar kept only 0.27 ns.
#
# With the stations at the centre of the die, the buses of lanes 0 and 3
# ran along the strip beside the 512 trunks over three columns on each
# side, and the global route overflowed 1,101 gcell edges in columns 1 to 3.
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
    lassign [microns [$bterm getBBox]] pin_llx - pin_urx
    dict set register_pin [$inst getName] [expr {($pin_llx + $pin_urx) / 2.0}]
    if {$bit ne ""} {
        dict lappend converter_outputs [expr {$bit / 64}] $inst
    }
}

# A column takes the multiplexers in front of its converter's registers,
# the select registers that only it reads (active), the logic and registers
# that only those read (the copy from the shadow selects), and the logic in
# front of those (the shadow write). Left out, the shadow write went to the
# free rows at the foot of the strip.
set claims {}
set seen {}
for {set converter 0} {$converter < 8} {incr converter} {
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
for {set converter 0} {$converter < 8} {incr converter} {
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

# Only SYSREF's first sampling register of the LEMC unit stays in the
# register block, beside its pin. The LEMC, the release controller and the
# configuration that they read (E, the offset, the reference phase and the
# lane enables) sit together at the centre of the strip, equally far from
# every lane, because each lane's decision phase takes the LEMC's value on
# that lane's report and the window check reads all four phases. Held at the
# west end, the LEMC was 3 mm from lane 3's phase registers. The rel_run
# copies are left out, so that each can stand beside its partition. Each
# lane's polarity, SerDes reset and copy of E, which only that lane reads,
# go to its station, since its cfg_ pins have 4.5 ns of the period after the
# mean. At a station, a lane enable was 1.7 mm from the release controller's
# stop logic.
# The database keeps the escapes of bus indices in instance names.
set register_block_registers {}
set release_registers {}
set lane_registers {}
foreach inst [registers_like {u_regs.* u_reg_port.* u_lemc.* u_reg_reset.* u_release.*}] {
    set name [$inst getName]
    if {[regexp {^u_regs\.(polarity|sd_reset|emb_len_lane)\\?\[(\d)} $name -> - index]} {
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

# The read multiplexer of the shadow selects is left to the placer, which
# puts it in the free rows at the foot of the strip under the columns. Held
# in the register block, it drew all 160 select bits along the strip to the
# west end, and the global route of the placed top took 44% of the tracks
# against 37% without it.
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

# The release region takes the logic in front of its registers too. Left to
# the placer, the window check went to the free rows at the foot of the
# strip over lane 3, 1.3 mm from the registers that it reads and feeds, and
# missed setup by 0.45 ns on the routed wires (runs/top-route-4.rst).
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

# The stations and the register block are sized by their cell area at their
# density, the stations in whole rows and the register block in whole sites.
# Every station bit starts one trunk east and one west, so a station's band
# carries the first tracks of 256 trunks. At the register block's density the
# band was 23 um high, and the global route went over capacity on the
# horizontal edges just above it. The columns share the rest of the strip evenly, so that each lies
# under or near its own converter's pins.
proc width_for {members height} {
    set width [expr {[area $members] / $::region_density / $height}]
    expr {ceil($width / $::site_width) * $::site_width}
}
proc snap {x} {
    expr {round($x / $::site_width) * $::site_width}
}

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
    # The OR in front of the station's live flag reads every bit of the
    # lane's word, so it stands in the station's band beside the station
    # registers, where each lane net ends anyway. Left to the placer, it
    # put the lanes' output buffers, which drive those nets, at 2.03 mW
    # against 0.71 mW in release 2.1; in the band they take 1.47 mW.
    lassign [fan_in [registers_like [list "u_station$index.live*"]]] live_logic -
    set members [concat [registers_like [list "u_station$index.*"]] $live_logic [dict get $lane_registers $index]]
    set height [expr {[area $members] / $station_density / ($urx - $llx)}]
    set height [expr {max(2, ceil($height / $row_height)) * $row_height}]
    make_region station_$index [list $llx $strip_bottom $urx [expr {$strip_bottom + $height}]] $members
    set station_top [expr {max($station_top, $strip_bottom + $height)}]
}

set column_height [expr {$band_bottom - $station_top}]
set register_block_east [expr {$core_llx + [width_for $register_block $column_height]}]
make_region register_block [list $core_llx $station_top $register_block_east $band_bottom] $register_block

set pitch [expr {($core_urx - $register_block_east) / 8.0}]
for {set converter 0} {$converter < 8} {incr converter} {
    set llx [snap [expr {$register_block_east + $converter * $pitch}]]
    set urx [expr {$converter == 7 ? $core_urx : [snap [expr {$register_block_east + ($converter + 1) * $pitch}]]}]
    make_region crossbar_$converter [list $llx $station_top $urx $band_bottom] [dict get $columns $converter]
}

# Each converter's output registers take the band under its own pins, which
# ends halfway to the next converter's pins, and dac_valid's register the
# band that holds its pin. With one band along the whole edge, the placer
# left converter 6's bit 1 500 um west of its pin among converter 4's
# registers, and the gate of converter 6 was copied six times to reach it.
set edges [list $core_llx]
for {set converter 1} {$converter < 8} {incr converter} {
    set west [lindex [microns [[$block findBTerm "dac_data\[[expr {64 * $converter - 1}]\]"] getBBox]] 0]
    set east [lindex [microns [[$block findBTerm "dac_data\[[expr {64 * $converter}]\]"] getBBox]] 0]
    lappend edges [snap [expr {($west + $east) / 2.0}]]
}
lappend edges $core_urx
set banded 0
for {set converter 0} {$converter < 8} {incr converter} {
    set llx [lindex $edges $converter]
    set urx [lindex $edges [expr {$converter + 1}]]
    set members [lmap inst $converter_registers {
        set x [dict get $register_pin [$inst getName]]
        if {$x < $llx || $x >= $urx} continue
        set inst
    }]
    make_region converter_registers_$converter [list $llx $band_bottom $urx $core_ury] $members
    incr banded [llength $members]
}
if {$banded != [llength $converter_registers]} {
    error "floorplan: $banded of [llength $converter_registers] converter registers in a band"
}

# The release region is square, at the region density, in the middle of the
# strip beside the die's centre line. It starts over the west edge of lane 2,
# just east of the channel between lanes 1 and 2. The channel's pair of
# TopMetal1 straps has via stacks down to every rail that close Metal2 and
# Metal4 over 15 um, and with the region centred over it the region's
# vertical wiring overflowed there.
set release_side [expr {ceil(sqrt([area $release] / $region_density) / $row_height) * $row_height}]
set release_llx [snap [lindex [microns [[$block findInst u_lane2] getBBox]] 0]]
set release_lly [expr {$station_top + floor(($column_height - $release_side) / 2.0 / $row_height) * $row_height}]
make_region release [list $release_llx $release_lly [expr {$release_llx + $release_side}] \
    [expr {$release_lly + $release_side}]] $release

source [file join [file dirname [info script]] trunks.tcl]
