# fmc_slice scan chains: chain k runs from scan_in[k] on the west edge to
# scan_out[k] on the east edge through the k-th eighth of the flops by height

# planner: plan_scan_chains after placement, plan_scan_chains_by_leaf once
# the tree is built
proc scan_chain_plan {flops {planner plan_scan_chains}} {
    set chains {}
    set index 0
    foreach members [$planner $flops $::scan_chains] {
        lappend chains [list "$::scan_in_port\[$index\]" "$::scan_out_port\[$index\]" $members]
        incr index
    }
    return $chains
}
