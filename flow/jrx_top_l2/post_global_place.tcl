source [file join [file dirname [info script]] .. jrx_top post_global_place.tcl]

# RESET SYNCHRONIZERS
# The groups are released before legalization, which stacked the two stages
# of each synchronizer on two rows. Each pair is set here on the row of its
# reset pin, the first stage at the west end of the row and the second
# beside it, clear of the strap keep-outs, and fixed, so that the legalizer
# moves other cells out of the way instead.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {unit port} {u_core_reset core_rst_n u_reg_reset reg_rst_n} {
    set box [[$block findBTerm $port] getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row NULL
    foreach candidate [$block getRows] {
        set row_box [$candidate getBBox]
        if {[$row_box xMin] <= [$core xMin] && [$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax]} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        error "reset synchronizers: no row at the west edge level with $port"
    }
    set stages {}
    set width 0
    foreach stage {stage1 stage2} {
        set found [lmap inst [$block getInsts] {
            if {![string match "$unit.$stage*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
            set inst
        }]
        if {[llength $found] != 1} {
            error "reset synchronizers: [llength $found] registers match $unit.$stage"
        }
        lappend stages [lindex $found 0]
        incr width [[[lindex $found 0] getMaster] getWidth]
    }

    # The first stretch of the row that no blockage crosses.
    set row_box [$row getBBox]
    set x [$row_box xMin]
    foreach blockage [lsort -integer -index 0 [lmap blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$other yMax] <= [$row_box yMin] || [$other yMin] >= [$row_box yMax]} continue
        list [$other xMin] [$other xMax]
    }]] {
        lassign $blockage x0 x1
        if {$x + $width <= $x0} break
        set x [expr {max($x, ($x1 + $site - 1 - [$row_box xMin]) / $site * $site + [$row_box xMin])}]
    }
    foreach inst $stages {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    puts [format "reset synchronizers: %s on the row at y = %.2f um beside %s" $unit \
        [expr {[[$row getBBox] yMin] / double([$block getDbUnitsPerMicron])}] $port]
}
