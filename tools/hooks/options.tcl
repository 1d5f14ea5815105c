# laypnr's own options on the flow's commands

# The tree builder spends skew on data paths unless -max_skew bounds it.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
# The levels of the tree that get a non-default rule (clock_tree_rule), where
# a level names them.
if {[info exists ::clock_tree_rule]} {
    lappend ::tool_options(clock_tree_synthesis) -apply_ndr $::clock_tree_rule
}
# The longest wire between two cells of the tree (um), where a level sets
# clock_buffer_distance.
if {[info exists ::clock_buffer_distance]} {
    lappend ::tool_options(clock_tree_synthesis) -distance_between_buffers $::clock_buffer_distance
}

# Hold repair also pads ends that meet the margin narrowly, for coupling and
# variation (RSZ-9495), which sign-off times only through the derates. A
# level with hold_padding 0 keeps the margin alone.
set ::tool_options(repair_timing_hold) [expr {$::hold_padding ? {} : {-hold_missed_only}}]
