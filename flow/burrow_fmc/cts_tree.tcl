# burrow_fmc scan chains stitched again along the leaves of the built tree,
# so that neighbours in a chain share a clock leaf

source flow/scan.tcl
source flow/$::level/chains.tcl
restitch_scan_chains [scan_chain_plan [scan_flops] plan_scan_chains_by_leaf]

# Partition clock pins
# The tree builder lands each partition pin by its view's
# max_clock_tree_path, which holds the partition's latest register and the
# late derate. In release 1.2 that put the partitions' registers about 25 ps
# ahead of the top's at SS, so flat timing took the port budgets from an
# earlier reference than the top's own timing, and fab_ready's hold read
# +3.4 ps flat. Each pin gets delay buffers until the partition's mean
# latency (written beside its view) lands on the top's mean arrival.
proc partition_mean_latency {lib} {
    set path [file rootname $lib].latency
    if {![file exists $path]} { error "cts: no mean latency $path beside the partition view" }
    set channel [open $path]
    set value [string trim [read $channel]]
    close $channel
    return $value
}

set partition_mean [partition_mean_latency [lindex [env_list EXTRA_LIBS_SS] 0]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_constraints_on_wires placement
set top_mean [mean_clock_arrival clk SS]
unset_timing_derate
foreach name $::partition_names {
    set added 0
    while {1} {
        set lag [expr {$top_mean - [get_property [get_pins $name/clk] arrival_max_rise] - $partition_mean}]
        if {$added == 0} { set first_lag $lag }
        if {$added > 0 && $lag < $step / 2} break
        if {$added == 0 && $lag < $::partition_delay_least} break
        if {$added == $::partition_delay_most} break
        set before [get_property [get_pins $name/clk] arrival_max_rise]
        lassign [[[[ord::get_db_block] findInst $name] findITerm clk] getAvgXY] found px py
        set buffer [insert_buffer -buffer_cell $::partition_delay_buffer -load_pins [list $name/clk] \
            -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu + 2.0}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
        [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name/clk]]]] setSigType CLOCK
        estimate_parasitics -placement
        set step [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $before}]
        incr added
    }
    puts [format "cts: %s partition mean %.1f ps from the top's at SS, %d delay buffers, %.1f ps after" \
        $name [expr {-$first_lag}] $added [expr {-$lag}]]
}
