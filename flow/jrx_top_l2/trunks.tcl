# CROSSBAR TRUNKS
# Each bus station bit feeds four multiplexer inputs in every one of the
# four crossbar columns. As in the full link, each station bit drives one
# trunk west and one east from over its own lane pin, with a repeater in
# every column that serves that column's loads and hands on to the next
# column, instead of a fanout tree from the repair whose branches run side
# by side along the strip. The repeaters join their column's region and are
# kept from removal and resizing, since the placer strips every other
# buffer. Loads that synthesis fed through an odd number of inverters get
# one inverter of their own in the column.
set trunk_cell sg13g2_buf_4
set inverter_cell sg13g2_inv_2

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set inverter_master [[ord::get_db] findMaster $inverter_cell]

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The loads behind a net through buffers and inverters, as {iterm inverted},
# and the buffers and inverters passed on the way.
proc leaves {net inverted} {
    set found {}
    set passed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
            lassign [leaves [[output_of $inst] getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]] \
                more more_passed
            lappend found {*}$more
            lappend passed $inst {*}$more_passed
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    list $found $passed
}

# The station's live flag feeds the converter gates' enable, not the
# columns.
set stations [lmap inst [$block getInsts] {
    if {![string match u_station*.out_data* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set inst
}]
# Column centres from the regions, west to east.
set columns [llength [lmap group [$block getGroups] {
    if {![regexp {^crossbar_\d+$} [$group getName]]} continue
    set group
}]]
set column_centres {}
for {set column 0} {$column < $columns} {incr column} {
    set box [lindex [[[$block findGroup crossbar_$column] getRegion] getBoundaries] 0]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set repeaters 0
set inverters 0
foreach station $stations {
    if {![regexp {^u_station(\d+)\.out_data\\?\[(\d+)\\?\]} [$station getName] -> lane bit]} {
        error "trunks: unexpected station register [$station getName]"
    }
    set source [[$station findITerm Q] getNet]
    lassign [leaves $source 0] loads passed

    # Loads by column and polarity. A load outside the columns is an error,
    # since the trunk would pass it by.
    set by_column {}
    foreach entry $loads {
        lassign $entry iterm inverted
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL" || ![regexp {^crossbar_(\d)$} [$group getName] -> column]} {
            error "trunks: [[$iterm getInst] getName] reads [$station getName] outside the crossbar columns"
        }
        dict lappend by_column $column [list $iterm $inverted]
    }
    foreach inst $passed {
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $source} {
            odb::dbNet_destroy $net
        }
    }

    # West and east chains from the lane pin that the station bit stands over.
    set pin [[$block findInst u_lane$lane] findITerm "out_data\[$bit\]"]
    set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set west {}
    set east {}
    for {set column 0} {$column < $columns} {incr column} {
        if {[lindex $column_centres $column] < $pin_x} {
            set west [linsert $west 0 $column]
        } else {
            lappend east $column
        }
    }
    foreach chain [list $west $east] {
        set previous $source
        foreach column $chain {
            if {![dict exists $by_column $column]} {
                error "trunks: [$station getName] has no load in crossbar column $column"
            }
            set name "trunk_${lane}_${bit}_$column"
            set repeater [odb::dbInst_create $block $trunk_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$repeater findITerm A] connect $previous
            [$repeater findITerm X] connect $net
            set group [$block findGroup crossbar_$column]
            $group addInst $repeater
            $repeater setDoNotTouch 1
            set inverted_net NULL
            foreach entry [dict get $by_column $column] {
                lassign $entry iterm inverted
                $iterm disconnect
                if {!$inverted} {
                    $iterm connect $net
                    continue
                }
                if {$inverted_net eq "NULL"} {
                    set inverter [odb::dbInst_create $block $inverter_master ${name}_inverted]
                    set inverted_net [odb::dbNet_create $block ${name}_inverted_net]
                    [$inverter findITerm A] connect $net
                    [$inverter findITerm Y] connect $inverted_net
                    $group addInst $inverter
                    $inverter setDoNotTouch 1
                    incr inverters
                }
                $iterm connect $inverted_net
            }
            set previous $net
            incr repeaters
        }
    }
}
puts "trunks: [llength $stations] station bits, $repeaters repeaters ($trunk_cell), $inverters inverters ($inverter_cell)"
