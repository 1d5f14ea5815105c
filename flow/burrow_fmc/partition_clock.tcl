# Partition clock pins
# The tree builder lands each partition pin by its view's
# max_clock_tree_path, which holds the partition's latest late arrival
# (without the derate). In release 1.2 that put the partitions' registers
# 16 ps ahead of the top's at FF and 26 ps at SS, so flat timing took the
# port budgets from an earlier reference than the top's own timing, and
# fab_ready's hold read +3.4 ps flat. Each pin gets delay buffers, the last
# one sized, until the partition's mean latency (written beside its view)
# lands on the top's mean arrival at partition_clock_corner. The clock tree
# stage does it on placement estimates and the ECO stage again on the routed
# wires, where the partition pins drift apart by up to 40 ps.
proc partition_mean_latency {lib} {
    set path [file rootname $lib].latency
    if {![file exists $path]} { error "partition clocks: no mean latency $path beside the partition view" }
    set channel [open $path]
    set value [string trim [read $channel]]
    close $channel
    return $value
}

# Arrival at a pin midway between early and late at one corner, as the
# registers' mean is taken.
proc clock_midway {pin corner} {
    set arrival [midway_arrival $pin clk $corner]
    if {$arrival eq ""} { error "partition clocks: no clk arrival at $pin in $corner" }
    return $arrival
}

# The top's registers' mean is taken once a round (::registers_mean): the
# delay buffers sit on the partition pins' own nets and move it by well
# under a ps, and report_arrival on every register took most of the stage.
proc partition_lag {pin} {
    return [expr {$::registers_mean - [clock_midway $pin $::partition_clock_corner] - $::partition_mean}]
}

# $stage names the report lines; $estimate the parasitics that new and
# resized cells get (placement or global_routing).
proc balance_partition_clocks {stage estimate} {
    set corner $::partition_clock_corner
    set ::partition_mean [partition_mean_latency [lindex [env_list EXTRA_LIBS_$corner] 0]]
    set ::registers_mean [mean_clock_arrival clk $corner]
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $::partition_names {
        set pin $name/clk
        lassign [[[$block findInst $name] findITerm clk] getAvgXY] found px py
        set place [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu + 2.0}]]
        set first_lag [partition_lag $pin]
        set lag $first_lag

        # whole buffers while one still fits in the lag
        set added 0
        while {$lag >= $::partition_delay_least && $added < $::partition_delay_most} {
            insert_buffer -buffer_cell $::partition_delay_buffer -load_pins [list $pin] -location $place \
                -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
            [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]] setSigType CLOCK
            estimate_parasitics -$estimate
            set lag [partition_lag $pin]
            incr added
        }

        # The buffer next to the pin is sized to leave the least lag either
        # way, since one BUFx4 moves the pin by about 20 ps.
        set driver [get_cells -quiet -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
        set sized ""
        if {[llength $driver] == 1 && [string match ${name}_clock_delay* [get_full_name $driver]]} {
            set inst [$block findInst [get_full_name $driver]]
            set best [list [expr {abs($lag)}] [[$inst getMaster] getName]]
            foreach cell $::partition_delay_sizes {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -$estimate
                set trial [partition_lag $pin]
                if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $cell] }
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            estimate_parasitics -$estimate
            set lag [partition_lag $pin]
            set sized ", [regsub {_ASAP7_75t_\w+$} [lindex $best 1] {}] next to the pin"
        }
        puts [format "%s: %s partition mean %.1f ps from the top's at %s, %d delay buffers added%s, %.1f ps after" \
            $stage $name [expr {-$first_lag}] $corner $added $sized [expr {-$lag}]]
    }
}
