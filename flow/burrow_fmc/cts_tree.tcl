# burrow_fmc scan chains stitched again along the leaves of the built tree,
# so that neighbours in a chain share a clock leaf

source flow/scan.tcl
source flow/$::level/chains.tcl
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} { lappend flops $inst }
}
restitch_scan_chains [scan_chain_plan $flops plan_scan_chains_by_leaf]
