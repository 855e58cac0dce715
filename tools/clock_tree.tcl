source [file join [file dirname [info script]] .. flow clock_gates.tcl]

# CLOCK TREE OPTIONS
# The tree is built on the clock gate's output alone, so that the clock port
# stays wired straight into the gate and the gate is the root of the tree.
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the flow's CTS_MAX_SKEW is passed on as that bound.
# Every gate behind the root gets a branch of its own, since the gate's
# drive alone broke the clock slew limit on eight registers. Listed nets are
# not balanced against each other, which keeps the insertion delay at that
# of the ungated tree, and a gated register comes about 0.3 ns after it.
set block [ord::get_db_block]
set gates [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_ROOT_CELL)} continue
    set inst
}]
if {[llength $gates] != 1} {
    error "clock tree: expected core_clk to drive one $::env(CLOCK_ROOT_CELL), found [llength $gates]"
}
set root [lindex $gates 0]
set gated [[$root findITerm GCLK] getNet]
set nets [list [$gated getName]]
foreach inst [$block getInsts] {
    if {$inst eq $root || [[$inst getMaster] getName] ne $::env(CLOCK_ROOT_CELL)} continue
    lappend nets [[[$inst findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$nets} -max_skew $::env(CTS_MAX_SKEW)"
puts "clock tree: built on [$gated getName] behind [$root getName] and on [expr {[llength $nets] - 1}] gated nets"
