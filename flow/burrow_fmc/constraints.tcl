# fab_ready at the 1.0 GHz grade's budget
# The flow times the faster grade, where fab_ready's budget is half of 909 ps.
# Its paths end at the output stage's clock gates, clocked about 220 ps ahead
# of the registers' mean that the budget counts from, so their slack at
# 1.0 GHz is their slack here plus only 45.5 ps, not the 91 ps of a register
# path. A hold cell that the repair took down to the setup margin left them at
# +86.2 ps at 1.0 GHz against the grade's target of +104.9 ps on one build. The
# layout stages therefore give fab_ready the 1.0 GHz grade's 500 ps.
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports fab_ready]
