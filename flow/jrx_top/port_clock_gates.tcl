# CLOCK GATES AT A CLOCK PORT
# The tree builder feeds the gates that it finds early straight from the
# net that reaches them first. On reg_clk that was the port's own net, whose
# two tree buffers and seven gates made nine loads against the kit's fanout
# limit of eight. The gates on a clock port's net go behind one buffer at
# their centre.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] <= 8} continue
    set gates [lmap iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
        $iterm getInst
    }]
    if {[llength $loads] - [llength $gates] + 1 > 8} {
        error "port clock gates: $port drives [llength $loads] pins, [llength $gates] of them clock gates"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $gates {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $gates] / $dbu}] [expr {$sum_y / [llength $gates] / $dbu}]]
    set pins [lmap inst $gates {get_pins "[$inst getName]/CLK"}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name ${port}_gates \
        -net_name ${port}_gates -location $location]
    puts "port clock gates: [llength $gates] gates on $port behind [get_full_name $buffer]"
}
