# burrow_fmc scan chains stitched again along the leaves of the built tree,
# so that neighbours in a chain share a clock leaf

source flow/scan.tcl
source flow/$::level/chains.tcl
restitch_scan_chains [scan_chain_plan [scan_flops] plan_scan_chains_by_leaf]

source flow/burrow_fmc/partition_clock.tcl
read_constraints_on_wires placement
balance_partition_clocks cts placement
