# ROUTED LANE
# The top was placed on the abstract of the placed lane. From here on the
# partitions take the routed lane's LEF, which has the same outline, pins
# and obstructions and adds the antenna values of its pins. The database
# already holds a library of that file's name, so a run-time copy under
# another name is read and the partitions are swapped onto its master.
set block [ord::get_db_block]
set lane_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */jrx_lane.lef]
set routed_lef $::env(OBJECTS_DIR)/jrx_lane_routed.lef
file copy -force $lane_lef $routed_lef
read_lef $routed_lef
set routed [[[ord::get_db] findLib jrx_lane_routed] findMaster jrx_lane]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jrx_lane"} continue
    if {![$inst swapMaster $routed]} {
        error "routed lane: [$inst getName] does not fit the routed lane's LEF"
    }
    incr swapped
}
if {$swapped != 2} {
    error "routed lane: swapped $swapped partitions, not 2"
}
puts "routed lane: $swapped partitions on [file tail $lane_lef] of [file dirname $lane_lef]"

source $::env(PROJECT)/tools/clock_tree_top.tcl
