# SUPPLY CHECK
# Every supply pin of every instance must be on a supply net, and each supply
# net must form one connected grid that reaches the pins of the placed
# instances (at this stage the SRAMs).
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
if {[llength $faults]} {
    error "supply check: [llength $faults] open supply pins, such as [lrange $faults 0 4]"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName] -floorplanning
}
puts "supply check: every supply pin is on a supply net, and each grid is connected"
