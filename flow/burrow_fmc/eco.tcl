# burrow_fmc ECO steps

# Raw reset into the bypass gates
# In shift the raw core reset reaches the reset-gated registers through the
# bypass gate of u_core_reset with nothing else on the way, and met hold at
# FF by -1 ps; the stages repair hold in func mode only, where test_mode
# cuts that path at the gate. A buffer of its own between the raw reset and
# each bypass gate adds the delay that shift needs and costs nothing in func.
# It goes in at the ECO, since an edit before routing moved the repairs on
# global routes far more than it gained.
# The raw reset reaches a bypass gate pin through port and repair buffers
# alone, so each pin is traced back through buffers to its reset port.
proc buffered_from_port {pin port} {
    set net [get_nets -of_objects $pin]
    while {1} {
        if {[get_full_name $net] eq $port} { return 1 }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} { return 0 }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

foreach {sync port} {u_core_reset rst_n u_ring_reset ring_rst_n} {
    set loads {}
    foreach pin [get_pins $sync/u_bypass/* -filter "direction == input"] {
        if {[buffered_from_port $pin $port]} { lappend loads [get_full_name $pin] }
    }
    if {[llength $loads] != 1} { error "eco: $sync/u_bypass has [llength $loads] inputs on the raw $port, not one" }
    set buffer [insert_buffer -buffer_cell $::reset_bypass_buffer -load_pins $loads \
        -buffer_name ${sync}_bypass_delay -net_name ${sync}_bypass_reset]
    set_dont_touch $buffer
    puts "eco: [get_full_name $buffer] drives [join $loads {, }]"
}

# Clock nets with their driver and the CLK pins they reach, spare flops
# left out: {net driver {{iterm x y} ...}}. Both passes below walk them.
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            if {[regexp {^spare_\d+_flop$} [[$iterm getInst] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        if {[llength $sinks]} { lappend leaves [list $net $driver $sinks] }
    }
    return $leaves
}

# Spread clock leaves
# Repair after the tree moves registers along their late paths, and the sinks
# of a few leaves ended up 70 um apart (118 ps of clock slew at TT, where
# sign-off allows 60). The far half of each such leaf, along its longer side,
# gets a buffer of its own at its centre. That buffer is a copy of the leaf's
# driver beside it, fed from the same net, so the far half keeps the number
# of stages that the rest of the tree has. Behind a clock gate it can only
# follow the leaf's own net, and hold is repaired again for the skew that
# this adds.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split 0
foreach leaf [clock_leaves] {
    lassign $leaf net driver sinks
    if {$driver eq "" || [llength $sinks] < 4} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$width + $height <= $::clock_leaf_span} continue

    # the half away from the driver
    set axis [expr {$width >= $height ? 1 : 2}]
    lassign [$driver getAvgXY] found dx dy
    set here [expr {$axis == 1 ? $dx : $dy}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set low_middle [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
    set high_middle [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
    set far [expr {abs($high_middle - $here) > abs($low_middle - $here) ? $high : $low}]
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / double([llength $far]) / $dbu}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double([llength $far]) / $dbu}]
    set loads [lmap sink $far { set iterm [lindex $sink 0]; concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set master [[[$driver getInst] getMaster] getName]
    set buffer [insert_buffer -buffer_cell $master -load_pins $loads -location [list $cx $cy] \
        -buffer_name clkbuf_split -net_name clknet_split]
    if {[regexp {^(BUF|INV)} $master]} {
        set leaf_input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set copy [[ord::get_db_block] findInst [get_full_name $buffer]]
        set copy_input [lindex [lmap iterm [$copy getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        $copy_input disconnect
        $copy_input connect [$leaf_input getNet]
    }
    puts [format "eco: %s spans %.0f x %.0f um; %s drives %d of its %d registers" \
        [$net getName] $width $height [get_full_name $buffer] [llength $far] [llength $sinks]]
    incr split
}
puts "eco: $split clock leaves split"
estimate_parasitics -global_routing

# Early clock leaves
# On routed wires the top's registers still spread over 65 ps at SS, a
# third of it leaves that come 10 to 20 ps ahead of the registers' mean.
# Each leaf of clk whose registers lead the mean by more than
# clock_trim_lead gets a buffer between its driver and its registers, and
# hold is repaired again for the skew that this moves.
proc leaf_mean {pins} {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# {net {pins mean count}} of each leaf of clk with registers, and the
# registers' mean arrival, on the parasitics at hand
proc leaf_means {} {
    set leaves [dict create]
    foreach leaf [clock_leaves] {
        lassign $leaf net driver sinks
        set pins {}
        foreach sink $sinks {
            set inst [[lindex $sink 0] getInst]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            lappend pins [$inst getName]/CLK
        }
        if {![llength $pins]} continue
        if {[get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]] ne "clk"} continue
        dict set leaves [$net getName] [list $pins [leaf_mean $pins] [llength $pins]]
    }
    set total 0.0
    set count 0
    dict for {name entry} $leaves {
        lassign $entry pins mean number
        set total [expr {$total + $mean * $number}]
        incr count $number
    }
    return [list $leaves [expr {$total / $count}]]
}
lassign [leaf_means] leaves registers_mean

# A trim buffer beside the leaf's driver, before all its registers
proc trim_leaf {name pins} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    set buffer [insert_buffer -buffer_cell $::clock_trim_buffer -load_pins $pins \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name clkbuf_trim -net_name clknet_trim]
    [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]] setSigType CLOCK
    return $buffer
}

set trimmed 0
dict for {name entry} $leaves {
    lassign $entry pins mean number
    if {$mean >= $registers_mean - $::clock_trim_lead} continue
    set buffer [trim_leaf $name $pins]
    puts [format "eco: %s leads the registers' mean (%.1f ps) by %.1f ps; %s before its %d registers" \
        $name $registers_mean [expr {$registers_mean - $mean}] [get_full_name $buffer] $number]
    incr trimmed
}
estimate_parasitics -global_routing

# Each trim buffer is sized to land its leaf nearest the registers' mean: a
# BUFx4 put leaves that led by 10 to 20 ps up to 16 ps behind it, among the
# top's latest registers in release 1.3. Leaves that lag the mean by more
# than clock_late_lag get a stronger driver on the same terms. Sizing keeps
# each cell's place, so the wires' estimate stands. Where a slew bound is
# given, sizes that take the leaf's worst clock pin slew over it are left
# out, and the driver keeps its own size if none serves.
proc leaf_slew {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
}
proc size_leaf_driver {inst pins sizes target {bound ""}} {
    set start [[$inst getMaster] getName]
    set best [list [expr {abs([leaf_mean $pins] - $target)}] $start]
    foreach cell $sizes {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        if {$bound ne "" && [leaf_slew $pins] > $bound} continue
        set miss [expr {abs([leaf_mean $pins] - $target)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return [list $start [lindex $best 1] [leaf_mean $pins]]
}

# Each trim buffer whose name is in $names (every one if none is named)
# sized to land its leaf nearest the mean; the count of cells changed
proc size_trim_buffers {registers_mean {names {}}} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_trim* [$inst getName]]} continue
        if {[llength $names] && [$inst getName] ni $names} continue
        set pins [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        lassign [size_leaf_driver $inst $pins $::clock_trim_sizes $registers_mean] was now mean
        puts [format "eco: %s sized %s to %s, its registers at %.1f ps against the mean %.1f" [$inst getName] \
            [regsub {_ASAP7_75t_\w+$} $was {}] [regsub {_ASAP7_75t_\w+$} $now {}] $mean $registers_mean]
        if {$was ne $now} { incr changed }
    }
    return $changed
}
size_trim_buffers $registers_mean
# Drivers of leaves that lag the mean by more than clock_late_lag made
# stronger, and then their clock gates; the count of cells changed
proc strengthen_late_leaves {leaves registers_mean} {
    set block [ord::get_db_block]
    set upsized 0
    dict for {name entry} $leaves {
        lassign $entry pins mean number
        if {$mean <= $registers_mean + $::clock_late_lag} continue
        set inst [[[$block findNet $name] getFirstOutput] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set drive [regexp -inline {x(\d+)} [[$inst getMaster] getName]]
        set stronger [lmap cell $::clock_trim_sizes {
            expr {[regexp {x(\d+)} $cell -> x] && $x > [lindex $drive 1] ? $cell : [continue]}
        }]
        lassign [size_leaf_driver $inst $pins $stronger $registers_mean] was now after
        puts [format "eco: %s lags the registers' mean (%.1f ps) by %.1f ps; %s to %s, %.1f ps after" $name \
            $registers_mean [expr {$mean - $registers_mean}] [regsub {_ASAP7_75t_\w+$} $was {}] \
            [regsub {_ASAP7_75t_\w+$} $now {}] [expr {$after - $registers_mean}]]
        if {$was ne $now} { incr upsized }
        # A leaf still late behind a clock gate gets a stronger gate: an ICGx1
        # drove a BUFx24 leaf 26 ps behind the mean.
        if {$after <= $registers_mean + $::clock_late_lag} continue
        set gate [net_driver [[$inst findITerm [signal_mterm [$inst getMaster] 1]] getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
        lassign [size_leaf_driver $gate $pins $::clock_gate_sizes $registers_mean] was now later
        puts [format "eco: %s behind %s: %s to %s, %.1f ps after" $name [$gate getName] \
            [regsub {_ASAP7_75t_\w+$} $was {}] [regsub {_ASAP7_75t_\w+$} $now {}] [expr {$later - $registers_mean}]]
        if {$was ne $now} { incr upsized }
    }
    return $upsized
}
set upsized [strengthen_late_leaves $leaves $registers_mean]
puts "eco: $trimmed clock leaves trimmed, $upsized drivers of late leaves made stronger"

# Partition clocks on the routed wires, after the trims have moved the
# top's mean
source flow/burrow_fmc/partition_clock.tcl
balance_partition_clocks eco global_routing
repair_hold eco
