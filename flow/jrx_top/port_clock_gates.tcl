# CLOCK GATES AT A CLOCK PORT
# The tree builder feeds the gates that it finds early straight from the
# net that reaches them first. On reg_clk that was the port's own net, whose
# two tree buffers and seven gates made nine loads against the kit's fanout
# limit of eight, and in another placement eight tree buffers and one gate.
# The gates on a clock port's net go behind one buffer at their centre,
# with as many of the port's other loads, nearest that centre first, as
# bring the port to eight loads.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    if {[llength $loads] <= 8} continue
    set gates [lmap inst $loads {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set inst
    }]
    if {![llength $gates]} {
        error "port clock gates: $port drives [llength $loads] pins, none of them a clock gate"
    }
    set moved $gates
    set others [lmap inst $loads {
        if {$inst in $gates} continue
        set inst
    }]
    lassign [centre $gates] gate_x gate_y
    set others [lsort -integer -index 1 [lmap inst $others {
        lassign [$inst getLocation] x y
        list $inst [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    }]]
    while {[llength $loads] - [llength $moved] + 1 > 8} {
        set others [lassign $others nearest]
        lappend moved [lindex $nearest 0]
    }
    set location [lmap value [centre $moved] {expr {$value / $dbu}}]
    set pins [lmap inst $moved {
        set pin [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        get_pins "[$inst getName]/$pin"
    }]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name ${port}_gates \
        -net_name ${port}_gates -location $location]
    puts "port clock gates: [llength $gates] gates and [expr {[llength $moved] - [llength $gates]}] other loads on $port behind [get_full_name $buffer]"
}
