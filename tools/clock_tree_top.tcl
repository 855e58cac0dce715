source [file join [file dirname [info script]] .. flow clock_gates.tcl]

# TOP CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# so the flow's CTS_MAX_SKEW is passed on as that bound. It takes each
# partition's insertion delay from the min_clock_tree_path and
# max_clock_tree_path arcs of the lane's timing view, unless told
# -no_insertion_delay, so the partitions' clock pins are fed early by it.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -max_skew $::env(CTS_MAX_SKEW)"
puts "clock tree: $::env(CTS_ARGS)"

source [file join [file dirname [info script]] estimate_rules.tcl]
