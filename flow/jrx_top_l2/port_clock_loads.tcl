# CLOCK PORT LOADS
# The top's 76 registers on reg_clk have no clock gate, and the tree builder
# hung all ten of their cluster buffers on the port's own net, against the
# kit's fanout limit of eight. A clock port's net with more than eight loads
# has its loads split, west to east, into groups of at most eight, each
# behind one buffer at the group's centre, so that every branch gets the
# same one buffer more.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        list [lindex [[$iterm getInst] getLocation] 0] $iterm
    }]]
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 8} {
        error "clock port loads: $port drives [llength $loads] pins"
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $members {
            lassign [[[lindex $entry 1] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        set pins [lmap entry $members {
            set iterm [lindex $entry 1]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name ${port}_root$group \
            -net_name ${port}_root$group -location $location]
    }
    puts "clock port loads: [llength $loads] loads of $port behind $groups sg13g2_buf_4"
}
