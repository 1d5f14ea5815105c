# burrow_fmc clock plan: clk reaches the four partitions, the eight table
# SRAMs and the top's own registers, and ring_clk runs along the strip from
# its west pin to the ring output registers at the east edge. The tree builder
# takes each partition's insertion delay from its Liberty view and clocks the
# partition pin that much earlier than the top's registers.

# The latency inside a partition, as its view states it: the least and the
# most of max_clock_tree_path at its clock pin over the input slews, in ps.
proc partition_view_latency {lib} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "timing_type : max_clock_tree_path" $text]
    if {$start < 0} { error "cts: $lib has no max_clock_tree_path" }
    set end [string first "\}\n      \}" $text $start]
    set values [lsort -real [regexp -all -inline {[0-9]+\.[0-9]+} [string range $text $start $end]]]
    return [list [lindex $values 0] [lindex $values end]]
}

set ::partition_latency [partition_view_latency [lindex [env_list EXTRA_LIBS_SS] 0]]
puts [format "cts: partition view latency %.1f to %.1f ps at SS" {*}$::partition_latency]
