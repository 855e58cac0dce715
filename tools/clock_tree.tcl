# CLOCK TREE OPTIONS
# The tree is built on the clock gate's output alone, so that the clock port
# stays wired straight into the gate and the gate is the root of the tree.
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the flow's CTS_MAX_SKEW is passed on as that bound.
set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_ROOT_CELL)} continue
    set inst
}]
if {[llength $gates] != 1} {
    error "clock tree: expected one $::env(CLOCK_ROOT_CELL), found [llength $gates]"
}
set gated [[[lindex $gates 0] findITerm GCLK] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [$gated getName] -max_skew $::env(CTS_MAX_SKEW)"
puts "clock tree: built on [$gated getName] behind [[lindex $gates 0] getName]"
