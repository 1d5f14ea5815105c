# laypnr's own options on the flow's commands

# The tree builder spends skew on data paths unless -max_skew bounds it.
set ::tool_options(clock_tree_synthesis) [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
