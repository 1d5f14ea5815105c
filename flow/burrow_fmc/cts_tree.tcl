# Trunk buffers out of the table's channels
# The tree builder can put the buffer that drives a ruled net of the
# free-running tree (clock_tree_rule) in a channel between two SRAMs of the
# table, where the macros' pins and their logic fill the tracks. On one
# trial top the root buffer stood in the 6.5 um channel between the third
# and fourth SRAM: the root net, with its wide, spaced rule, was routed at
# 2.3 times its length (452 um for 194), and the top's registers came out
# some 50 ps later than on the tree stage's estimates, 476 ps at SS against
# the 470 ps target. Each such driver is moved straight down or up, keeping
# its x, to the nearer row outside the macros' halo, where the other trunk
# buffers run, before the spare chains and the repairs see the tree. Moving
# the root net's loads as well left it at 315 um for 155 on another trial,
# with the registers as late, and moving every buffer that drives buffers or
# clock gates out of the channels (46 on one trial, the gated branches'
# roots among them, whose registers lie in the channels) took setup on
# global routes to -40.8 ps.
proc macro_channels {width} {
    set block [ord::get_db_block]
    set gap [expr {round($width * [$block getDbUnitsPerMicron])}]
    set partitions [env_list BLACKBOXES]
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ni $partitions} { lappend macros [$inst getBBox] }
    }
    set channels {}
    foreach a $macros {
        foreach b $macros {
            if {[$b xMin] < [$a xMax] || [$b xMin] - [$a xMax] > $gap} continue
            set bottom [expr {max([$a yMin], [$b yMin])}]
            set top [expr {min([$a yMax], [$b yMax])}]
            if {$top > $bottom} { lappend channels [list [$a xMax] $bottom [$b xMin] $top] }
        }
    }
    return $channels
}

# The drivers of the ruled nets of the free-running tree, found from the
# clock port through buffers alone
proc trunk_buffers {} {
    set port_net [[[ord::get_db_block] findBTerm $::spare_clock_port] getNet]
    set found {}
    foreach entry [lrange [clock_tree_nets $port_net] 1 end] {
        lassign $entry net inverted
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver ne ""} { lappend found $driver }
    }
    return $found
}

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo [expr {round(($::macro_halo + 0.5) * $dbu)}]
set channels [macro_channels $::trunk_channel_width]
set moved 0
foreach inst [trunk_buffers] {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        set height [$box dy]
        if {$cy - $y0 <= $y1 - $cy} {
            set to [expr {$y0 - $halo - $height}]
        } else {
            set to [expr {$y1 + $halo}]
        }
        puts [format "cts: trunk buffer %s in a macro channel at %.1f, %.1f um, moved to y %.1f um" [$inst getName] \
            [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {($to + $height / 2) / $dbu}]]
        $inst setLocation $x $to
        incr moved
        break
    }
}
if {$moved} { detailed_placement }
puts "cts: $moved trunk buffers moved out of macro channels"

# burrow_fmc scan chains stitched again along the leaves of the built tree,
# so that neighbours in a chain share a clock leaf

source flow/scan.tcl
source flow/$::level/chains.tcl
restitch_scan_chains [scan_chain_plan [scan_flops] plan_scan_chains_by_leaf]

source flow/burrow_fmc/partition_clock.tcl
read_constraints_on_wires placement
balance_partition_clocks cts placement
