# fmc_slice scan chains stitched again along the leaves of the built tree

source flow/scan.tcl
source flow/$::level/chains.tcl
restitch_scan_chains [scan_chain_plan [scan_flops] plan_scan_chains_by_leaf]
