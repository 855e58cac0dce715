# PLAN
# Heights in um, set with the outline in the flow settings: from the north
# edge of the core the pin strip, band A and the gap between the
# back-to-back pair, and from the south edge the south region. Band B takes
# what is left between SRAM 2 and SRAM 3.
set pin_strip $::env(LANE_PIN_STRIP)
set band_a $::env(LANE_BAND_A)
set pair_gap $::env(LANE_PAIR_GAP)
set south_region $::env(LANE_SOUTH_REGION)

# Halos in um, as {left bottom right top} of an SRAM in R0, whose pins all
# lie on the bottom edge. They turn with the macro. The pin side keeps 15 um
# for the routes that leave the pins, since every um more is taken from the
# rows of a logic band.
set sram_halo {10.0 15.0 10.0 10.0}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die_ury [expr {[[$block getDieArea] yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAM COLUMN
# The four buffer SRAMs are found by master and ordered by instance name,
# u_sram0 at the north end.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 4} {
    error "floorplan: expected 4 buffer SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Centred on a site boundary. place_macro then moves each SRAM by a few nm,
# so that as many of its Metal2 pins as possible sit on a track.
set sites [expr {round(($core_urx - $core_llx - $sram_width) / 2.0 / $site_width)}]
set sram_x [expr {$core_llx + $sites * $site_width}]

set sram0_y [expr {$core_ury - $pin_strip - $sram_height}]
set sram1_y [expr {$sram0_y - $band_a - $sram_height}]
set sram2_y [expr {$sram1_y - $pair_gap - $sram_height}]
set sram3_y [expr {$core_lly + $south_region}]
set band_b [expr {$sram2_y - $sram3_y - $sram_height}]
if {$band_b < $::env(LANE_BAND_B) - 0.01} {
    error "floorplan: band B is only $band_b um, under $::env(LANE_BAND_B); the core is too low"
}

# SRAM 0 and 2 face their pins south, SRAM 1 and 3 (mirrored) north, so each
# pair faces one logic band.
foreach inst $srams y [list $sram0_y $sram1_y $sram2_y $sram3_y] orient {R0 MX R0 MX} {
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set_macro_halo -macro_name [$inst getName] -halo $sram_halo
}

# The halo goes on each instance as placed, with the pin-side margin on the
# side that the pins face, and a placement blockage over it keeps cells out.
foreach inst $srams {
    lassign $sram_halo left bottom right top
    if {[$inst getOrient] eq "MX"} {
        lassign [list $top $bottom] bottom top
    }
    odb::dbBox_create $inst {*}[lmap margin [list $left $bottom $right $top] {expr {round($margin * $dbu)}}]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $left}] \
        [expr {[$box yMin] / double($dbu) - $bottom}] \
        [expr {[$box xMax] / double($dbu) + $right}] \
        [expr {[$box yMax] / double($dbu) + $top}]]
}

# SIDE COLUMNS
# Beside the SRAMs the side columns carry the north-south buses on Metal2
# and Metal4, and their own cells' nets compete for the same vertical
# tracks. A partial blockage caps their density at LANE_COLUMN_DENSITY, so
# the placer moves the rest of their logic into the bands.
set column_bottom [expr {$sram3_y - [lindex $sram_halo 3]}]
set column_top [expr {$sram0_y + $sram_height + [lindex $sram_halo 3]}]
set column_inner [expr {$sram_x - [lindex $sram_halo 0]}]
create_blockage -region [list $core_llx $column_bottom $column_inner $column_top] -max_density $::env(LANE_COLUMN_DENSITY)
set column_inner [expr {$sram_x + $sram_width + [lindex $sram_halo 2]}]
create_blockage -region [list $column_inner $column_bottom $core_urx $column_top] -max_density $::env(LANE_COLUMN_DENSITY)

# PINS
# Ports sit on Metal4 tracks at the die edge. The SerDes bus leaves the south
# edge in bit order, and all other ports the north edge, with the sample bus
# in two halves over the side columns that carry it up from band A.
set track 0.48
proc place_row {ports x_first pitch y track} {
    set x $x_first
    foreach port $ports {
        set snapped [expr {round($x / $track) * $track}]
        place_pin -pin_name $port -layer Metal4 -location [list $snapped $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
proc ports_like {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set south_ports [concat [bus sd_data 132] sd_ready sd_reset sd_polarity]
set south_pitch [expr {floor(($core_urx - $core_llx) / [llength $south_ports] / $track) * $track}]
place_row $south_ports [expr {$core_llx + $south_pitch / 2.0}] $south_pitch 0.0 $track

# Three tracks a bit where the column is wide enough, else two.
set column_width [expr {$sram_x - $core_llx}]
set bus_pitch [expr {min(3, int($column_width / 64 / $track)) * $track}]
set west_half [bus out_data 128]
set east_half [lrange $west_half 64 end]
set west_half [lrange $west_half 0 63]
set bus_span [expr {63 * $bus_pitch}]
place_row $west_half [expr {$core_llx + ($column_width - $bus_span) / 2.0}] $bus_pitch $die_ury $track
place_row $east_half [expr {$core_urx - ($column_width + $bus_span) / 2.0}] $bus_pitch $die_ury $track

# Each chain's ports sit over the quarter of the core that it is stitched in.
set quarter [expr {($core_urx - $core_llx) / 4.0}]
for {set chain 0} {$chain < 4} {incr chain} {
    set x [expr {$core_llx + ($chain + 0.5) * $quarter}]
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$x - 2.0 * $track}] [expr {4 * $track}] $die_ury $track
}

# Control ports around the clock, which is in the centre.
set control_ports [concat [ports_like cfg_*] [ports_like rel_*] rst_n test_mode scan_en \
    core_clk [ports_like sts_*]]
set control_pitch [expr {8 * $track}]
set control_x [expr {($core_llx + $core_urx) / 2.0 - [lsearch $control_ports core_clk] * $control_pitch}]
place_row $control_ports $control_x $control_pitch $die_ury $track

# CLOCK GATE
# The lane's clock gate is the root of its tree. It is fixed in the top row
# of the pin strip under core_clk, so that the port reaches it without
# crossing SRAM 0.
set gates [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_ROOT_CELL)} continue
    set inst
}]
if {[llength $gates] != 1} {
    error "floorplan: expected core_clk to drive one clock gate, found [llength $gates]"
}
set gate [lindex $gates 0]
set top_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] $row
}]] end 1]
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set gate_width [[$gate getMaster] getWidth]
set site [[$top_row getSite] getWidth]
set row_x [lindex [$top_row getOrigin] 0]
set gate_x [expr {$row_x + (([$clock_pin xMin] + [$clock_pin xMax] - $gate_width) / 2 - $row_x) / $site * $site}]
$gate setOrient [$top_row getOrient]
$gate setLocation $gate_x [lindex [$top_row getOrigin] 1]
$gate setPlacementStatus FIRM

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
