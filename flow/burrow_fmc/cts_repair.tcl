# Partition clocks against the top's registers: each partition's pin arrival
# plus its view latency should land on the mean arrival at the top's
# registers, so that paths across the partition edge see no skew of the tree.
set mean [mean_clock_arrival clk SS]
set report [open $::out/reports/cts_partitions.rpt w]
lassign $::partition_latency least most
puts $report [format "top registers: mean clk arrival %.1f ps at SS; partition view latency %.1f to %.1f ps" $mean $least $most]
foreach name $::partition_names {
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%s: pin %.1f ps, registers %.1f to %.1f ps, %+.1f to %+.1f ps from the top's mean" \
        $name $arrival [expr {$arrival + $least}] [expr {$arrival + $most}] \
        [expr {$arrival + $least - $mean}] [expr {$arrival + $most - $mean}]]
}
close $report
puts [exec cat $::out/reports/cts_partitions.rpt]
