# Clock tree stage: the register tree with the SRAMs hung on its leaves, then
# setup and hold repair at the slow and fast corners

source flow/common.tcl
source flow/checks.tcl

load_stage_corners place $repair_corners
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
level_hook cts

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. The SRAM
# clock pins are taken off before the tree and joined to its leaves after.
set macro_clocks {}
foreach inst [macros_of $macro_master] {
    set iterm [$inst findITerm $macro_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# spare flops
# Spare flops exchange no data until a change in metal uses them, yet as
# sinks they pulled the tree's branches out over the sparse ends of the top's
# strip. They are taken off before the tree and clocked after it, outside
# its balancing (below).
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName] has no clock" }
    lappend spare_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $spare_clocks] spare flop clock pins set aside"

# register tree
clock_tree_synthesis {*}[tool_options clock_tree_synthesis]
hook after_cts

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net
# above the nearest leaf buffer and of that buffer's cell, but no weaker than
# macro_clock_buffer_least. A leaf net reaches the pin through tens of um
# of wire and put the SRAMs 50 ps behind the registers. A level that sets
# macro_clock_from to root drives the buffers from the net of the tree's first
# buffer instead, so that the SRAMs are clocked ahead of the registers and
# that lead covers part of their 50 ps input hold.
proc leaf_drivers {root} {
    set drivers {}
    foreach entry [lrange [clock_tree_nets $root] 1 end] {
        lassign $entry net inverted
        if {$inverted} continue
        foreach load [$net getITerms] {
            if {[regexp {^(DFF|SDF|ASYNC)} [[[$load getInst] getMaster] getName]]} {
                lappend drivers [net_driver $net]
                break
            }
        }
    }
    return $drivers
}

# The net of the tree's first buffer, found up from any net of the tree.
proc tree_root_net {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return $net }
        set above [[$driver findITerm [signal_mterm [$driver getMaster] 1]] getNet]
        set next [net_driver $above]
        if {$next eq "" || ![regexp {^BUF} [[$next getMaster] getName]]} { return $net }
        set net $above
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {round(($macro_halo + 1.0) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open $out/reports/cts_macros.rpt w]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach driver [leaf_drivers $root] {
        lassign [centre_of $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf buffer on [$root getName] for [[$iterm getInst] getName]" }
    set master [$best getMaster]
    if {[regexp {x(\d+)} [$master getName] -> drive] && $drive < $macro_clock_buffer_drive} {
        set master [[ord::get_db] findMaster $macro_clock_buffer_least]
    }
    set parent [[$best findITerm [signal_mterm $master 1]] getNet]
    if {$macro_clock_from eq "root"} { set parent [tree_root_net $parent] }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm [signal_mterm $master 1]] connect $parent
    [$buffer findITerm [signal_mterm $master 0]] connect $net
    $iterm connect $net
    set side [expr {$x < $core_middle ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * $step - ($side < 0 ? [$master getWidth] : 0)}] $y
    $buffer setPlacementStatus PLACED
    puts $report "[[$iterm getInst] getName]/$macro_clock_pin on [$buffer getName] ([$master getName]) from [$parent getName], beside [$best getName]"
    incr index
}

close $report
global_connect
puts [exec cat $out/reports/cts_macros.rpt]
detailed_placement
level_hook cts_tree

# Spare flop clocks (flow/spare_clocks.tcl)
source flow/spare_clocks.tcl
if {[llength $spare_clocks]} { clock_spare_flops $spare_clocks }

# Port budgets now count from the mean arrival of the built tree, so the
# constraints are read again.
read_constraints_on_wires placement
report_clock_skew -digits 1 > $out/reports/cts.skew_before_repair.rpt

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold cts
level_hook cts_repair

detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_skew -digits 1 > $out/reports/cts.skew.rpt
report_clock_skew -hold -digits 1 >> $out/reports/cts.skew.rpt
check_constraints
report_stage cts
save_stage cts
