# CONGESTION PICTURE
# The open tool's global route of the placed and clock-built top, with the
# flow's layer adjustments, as its routing-congestion heat map: each gcell's
# usage against its capacity, 0% dark blue to 100% and over red. The
# partitions, whose Metal1 to Metal5 are closed to the top, are drawn grey
# and outlined in white. The heat map is filled only in a session
# with the viewer, so it is written out as a table and drawn here.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(PICTURE_FASTROUTE)
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PICTURE_TABLE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set scale 0.5           ;# pixels per um
set width [expr {int(ceil([$die xMax] / $dbu * $scale))}]
set height [expr {int(ceil([$die yMax] / $dbu * $scale))}]

# COLOURS
proc colour {percent} {
    set stops {0 {0 0 128} 25 {0 160 255} 50 {0 200 0} 75 {255 230 0} 100 {230 0 0}}
    set percent [expr {min(100.0, max(0.0, $percent))}]
    for {set i 0} {$i + 2 < [llength $stops]} {incr i 2} {
        lassign [lrange $stops $i [expr {$i + 3}]] low low_colour high high_colour
        if {$percent <= $high} break
    }
    set t [expr {($percent - $low) / double($high - $low)}]
    lmap a $low_colour b $high_colour {expr {int(round($a + ($b - $a) * $t))}}
}

# GCELLS
set pixels [lrepeat [expr {$width * $height}] {0 0 0}]
set channel [open $::env(PICTURE_TABLE)]
gets $channel
set peak 0.0
set count 0
while {[gets $channel line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set peak [expr {max($peak, $value)}]
    incr count
    set rgb [colour $value]
    for {set y [expr {int($y0 * $scale)}]} {$y < min($height, int(ceil($y1 * $scale)))} {incr y} {
        set row [expr {($height - 1 - $y) * $width}]
        for {set x [expr {int($x0 * $scale)}]} {$x < min($width, int(ceil($x1 * $scale)))} {incr x} {
            lset pixels [expr {$row + $x}] $rgb
        }
    }
}
close $channel
if {!$count} {
    error "congestion picture: the heat map is empty"
}

# PARTITIONS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {int([$box xMin] / $dbu * $scale)}]
    set x1 [expr {min($width - 1, int([$box xMax] / $dbu * $scale))}]
    set y0 [expr {int([$box yMin] / $dbu * $scale)}]
    set y1 [expr {min($height - 1, int([$box yMax] / $dbu * $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
            lset pixels [expr {($height - 1 - $y) * $width + $x}] {96 96 96}
        }
    }
    for {set x $x0} {$x <= $x1} {incr x} {
        foreach y [list $y0 $y1] {
            lset pixels [expr {($height - 1 - $y) * $width + $x}] {255 255 255}
        }
    }
    for {set y $y0} {$y <= $y1} {incr y} {
        foreach x [list $x0 $x1] {
            lset pixels [expr {($height - 1 - $y) * $width + $x}] {255 255 255}
        }
    }
}

set image [open $::env(PICTURE_PPM) w]
fconfigure $image -translation binary
puts -nonewline $image "P6\n$width $height\n255\n"
puts -nonewline $image [binary format c* [concat {*}$pixels]]
close $image
puts [format "congestion picture: %d gcells, peak usage %.1f%%, %d x %d pixels" $count $peak $width $height]
exit
