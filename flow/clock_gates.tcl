# CLOCK GATE PLACEMENT
# A gate below the root drives the registers of one enable. It is moved to
# the centre of those registers before the tree is built, so that its output
# net stays short and its branch ends near the rest of the tree. The lane's
# gate at the root drives other gates and keeps its place under the clock
# pin.
set block [ord::get_db_block]
set gate_master sg13g2_slgcp_1

proc gate_loads {inst} {
    lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set loads [gate_loads $inst]
    if {$gate_master in [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        error "clock gates: [$inst getName] drives nothing"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
}
detailed_placement
check_placement
puts "clock gates: $moved gates placed at the centre of their registers"
