# Spare flop clocks, built at the clock tree stage and sized again at the ECO
#
# A change in metal may put any spare flop on a path between working
# registers, so each flop is clocked inside its level's register window.
# It gets a chain of its own buffers (spare_clock_buffer, one stage for each
# spare_clock_reach um, since one buffer drove 295 um at 176 ps of slew at
# TT, where sign-off allows 60) from a pin of the free-running tree chosen so
# that the pin's arrival and the chain's delay land the flop at
# spare_clock_aim of the registers' window at the first repair corner, ahead
# of its middle, since the ECO can slow an early flop by a stage but has
# little to speed a late one with (flow/settings.tcl). The chain's delay is
# first estimated (spare_stage_delay) and then measured on the placed chain;
# a flop that lands more than spare_clock_tolerance off its aim is tapped
# again on its measured delay, for up to spare_clock_passes rounds. Of pins
# that land within that tolerance, the nearer wins (spare_wire_weight ps a
# um). The tree's
# balancing never sees the flops, each tree net takes at most
# spare_taps_per_net chains, and a chain starts next to its tap pin, so the
# net sees one more input pin and little wire. Release 1.3 tapped the
# nearest leaf, which put every flop a whole chain behind that leaf's
# registers (up to 139 ps at the top at SS).

# Tap nets: the free-running tree below the port's net, found in one walk
# through the tree's buffers and inverters; a net the clock reaches inverted
# is no tap. Only nets that feed buffers and clock gates serve: on a leaf,
# two chains' inputs and their wire put 8 ps on the leaf's registers, where
# a net above the leaves, driven strong, moves by well under a ps. Nets that
# drive a macro or a partition, the partitions' delay buffers and the spare
# chains are left out.
proc spare_tap_nets {root} {
    set nets {}
    foreach entry [lrange [clock_tree_nets $root {^clkbuf_spare_|_clock_delay}] 1 end] {
        lassign $entry net inverted
        if {$inverted} continue
        set usable 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC)} [$master getName]]} { set usable 0 }
        }
        if {$usable} { lappend nets $net }
    }
    return $nets
}

# Arrivals are taken midway between early and late, at the first repair
# corner unless one is named, as the sign-off SDC takes the registers'
# latency, so that a flop in the middle of the registers' window keeps room
# on both sides of it: the clock report's window runs from the earliest
# early to the latest late arrival, and a chain of weak buffers parts its
# early and late arrivals more than a register's leaf does. Judged on late
# arrivals alone, the partition's earliest spare flop came out 2.0 ps ahead
# of its earliest register at SS. "" where the clock does not reach the pin.
proc spare_arrival {pin {corner ""}} {
    if {$corner eq ""} { set corner [lindex $::repair_corners 0] }
    return [midway_arrival $pin $::spare_clock_port $corner]
}

# {iterm net arrival x y pin} of each tap pin
proc spare_tap_pins {nets} {
    set block [ord::get_db_block]
    set pins {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set iterm [$block findITerm [get_full_name $pin]]
            if {$iterm eq "NULL" || [regexp {^clkbuf_spare_|_clock_delay} [[$iterm getInst] getName]]} continue
            set arrival [spare_arrival $pin]
            lassign [$iterm getAvgXY] found x y
            if {$arrival eq "" || !$found} continue
            lappend pins [list $iterm $net $arrival $x $y $pin]
        }
    }
    return $pins
}

# The level's own registers' window at the first repair corner
proc register_window {clock} {
    return [dict get [register_windows $clock] [lindex $::repair_corners 0]]
}

# A stage's delay grows with the square of its wire, so the estimate is
# a + b L + c L^2 a stage of L um (spare_stage_delay).
proc spare_chain_delay {distance factor} {
    set count [expr {max(1, int(ceil($distance / $::spare_clock_reach)))}]
    lassign $::spare_stage_delay a b c
    set length [expr {$distance / $count}]
    return [list $count [expr {$factor * $count * ($a + $b * $length + $c * $length * $length)}]]
}

# The tap pin for one flop: the least miss of the target beyond
# spare_clock_tolerance, and of pins that land alike the nearest, since each
# um of chain is clock power (about 0.1 uW at TT, and a stage of BUFx6f
# 3 uW of its own). $loads counts the chains on each net.
proc choose_spare_tap {iterm pins loads target factor} {
    lassign [$iterm getAvgXY] found x y
    set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set best ""
    foreach pin $pins {
        lassign $pin tap net arrival px py timed
        if {[dict exists $loads $net] && [dict get $loads $net] >= $::spare_taps_per_net} continue
        set distance [expr {(abs($px - $x) + abs($py - $y)) / $micron}]
        lassign [spare_chain_delay $distance $factor] count delay
        set miss [expr {max(0.0, abs($arrival + $delay - $target) - $::spare_clock_tolerance)}]
        set cost [expr {$miss + $::spare_wire_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $tap $net $arrival $px $py $distance $count $delay $timed]
        }
    }
    if {$best eq ""} { error "cts: no tap pin for [[$iterm getInst] getName]" }
    return [lrange $best 1 end]
}

# Buffers evenly along the line from the tap pin to the flop; returns the
# cells and nets made.
proc build_spare_chain {iterm net px py count} {
    set block [ord::get_db_block]
    set flop [[$iterm getInst] getName]
    set master [[ord::get_db] findMaster $::spare_clock_buffer]
    lassign [$iterm getAvgXY] found x y
    set made {}
    set input $net
    for {set step 0} {$step < $count} {incr step} {
        set suffix [expr {$count == 1 ? "" : "_$step"}]
        set buffer [odb::dbInst_create $block $master clkbuf_$flop$suffix]
        set output [odb::dbNet_create $block clknet_$flop$suffix]
        $output setSigType CLOCK
        [$buffer findITerm [signal_mterm $master 1]] connect $input
        [$buffer findITerm [signal_mterm $master 0]] connect $output
        $buffer setLocation [expr {round($px + ($x - $px) * double($step) / $count)}] \
            [expr {round($py + ($y - $py) * double($step) / $count)}]
        $buffer setPlacementStatus PLACED
        lappend made $buffer $output
        set input $output
    }
    $iterm connect $input
    return $made
}

proc remove_spare_chain {iterm made} {
    $iterm disconnect
    foreach {buffer net} $made {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc clock_spare_flops {spare_clocks} {
    read_constraints_on_wires placement
    lassign [register_window $::spare_clock_port] low high
    set target [expr {$low + $::spare_clock_aim * ($high - $low)}]
    set nets [spare_tap_nets [lindex $spare_clocks 0 1]]
    set pins [spare_tap_pins $nets]
    if {![llength $pins]} { error "cts: no net above the leaves to clock the spare flops from" }
    set report [open $::out/reports/cts_spares.rpt w]
    puts $report [format "registers %.1f to %.1f ps at the first corner, target %.1f ps; %d tap pins on %d nets" \
        $low $high $target [llength $pins] [llength $nets]]
    set loads [dict create]
    set chains [dict create]
    foreach entry $spare_clocks {
        lassign $entry iterm root
        dict set chains $iterm [list 1.0 [choose_spare_tap $iterm $pins $loads $target 1.0]]
        dict incr loads [lindex [dict get $chains $iterm] 1 1]
    }
    set pending [dict keys $chains]
    for {set pass 1} {$pass <= $::spare_clock_passes && [llength $pending]} {incr pass} {
        set made [dict create]
        foreach iterm $pending {
            lassign [dict get $chains $iterm] factor choice
            lassign $choice tap net arrival px py distance count delay timed
            dict set made $iterm [build_spare_chain $iterm $net $px $py $count]
        }
        detailed_placement
        estimate_parasitics -placement
        set pins [spare_tap_pins $nets]
        set again {}
        foreach iterm $pending {
            lassign [dict get $chains $iterm] factor choice
            lassign $choice tap net arrival px py distance count delay timed
            set flop [[$iterm getInst] getName]
            set landed [spare_arrival [get_pins $flop/CLK]]
            set tapped [spare_arrival $timed]
            puts $report [format "pass %d %s: tap %s/%s on %s at %.1f ps, %d stages over %.1f um, estimated %.1f, landed %.1f ps" \
                $pass $flop [[$tap getInst] getName] [[$tap getMTerm] getName] [$net getName] $tapped $count $distance \
                [expr {$arrival + $delay}] $landed]
            if {abs($landed - $target) <= $::spare_clock_tolerance || $pass == $::spare_clock_passes} continue
            # tapped again on the chain's measured delay
            set measured [expr {$landed - $tapped}]
            set factor [expr {$factor * $measured / $delay}]
            remove_spare_chain $iterm [dict get $made $iterm]
            dict incr loads $net -1
            set choice [choose_spare_tap $iterm $pins $loads $target $factor]
            dict set chains $iterm [list $factor $choice]
            dict incr loads [lindex $choice 1]
            lappend again $iterm
        }
        set pending $again
    }
    close $report
    puts [exec cat $::out/reports/cts_spares.rpt]
}

# On routed wires
# Routing, repair and the top's clock edits move the registers against the
# chains: in a trial the top's spare flops ended 16.8 ps ahead of its
# earliest register at SS, where the tree stage had put them at the middle.
# Each chain is sized again to land its flop inside the registers' window at
# every spare corner (spare_corners: SS and FF, the repair corners that the
# ECO has loaded; TT, between them, is left to the margin) with
# spare_clock_fit to spare on both sides, in ps as the clock report reads
# them: the margin is the least, over those corners, of the flop's distance
# to the window's nearer edge. The window is judged at each corner in its own
# right, since a chain of long wires tracks the corners less closely than
# the tree: release 1.6's first candidate, sized on offsets from the middle
# scaled to the SS window, put the partition's spare_00_flop 1.1 ps after
# its latest register at FF. The stages are sized in turn, two sweeps, each
# to the weakest size (spare_clock_sizes runs weak to strong) that leaves
# spare_clock_fit, else to the size with the largest margin, with no
# stage's output slew above spare_clock_slew. A flop still short of
# spare_clock_fit on its early side gets up to spare_clock_extra stages more,
# beside it or partway along its last stage's wire (spare_stage_shares), and
# one short on its late side loses a stage that an earlier round added
# there, each kept only where it widens the margin. Sizing keeps every
# cell's place.
proc chain_of {flop} {
    set block [ord::get_db_block]
    set stages {}
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_$flop* [$driver getName]]} break
        lappend stages $driver
        set net [[$driver findITerm [signal_mterm [$driver getMaster] 1]] getNet]
    }
    return $stages
}

proc stage_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/[signal_mterm [$inst getMaster] 0]]]] {
        set slew [get_property $pin slew_max_rise]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

# {corner {low high}}: the level's own registers' midway arrivals at each of
# $corners (the first repair corner unless named), as sign-off's SDC
# procedures measure them (clock gates left out), with the SRAMs, which read
# as registers there, and the spare flops aside
proc register_windows {clock {corners ""}} {
    if {$corners eq ""} { set corners [lrange $::repair_corners 0 0] }
    set block [ord::get_db_block]
    set found [::clock_arrival::sinks $clock]
    set windows {}
    foreach corner $corners {
        if {![dict exists $found $corner]} { error "spare clocks: no register arrival on $clock at $corner" }
        set low 1e9
        set high -1e9
        dict for {pin arrival} [dict get $found $corner] {
            if {[regexp {^spare_\d+_flop/} [get_full_name $pin]]} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
        if {$high < $low} { error "spare clocks: no register arrival on $clock at $corner" }
        dict set windows $corner [list $low $high]
    }
    return $windows
}

# {margin side corner}: the flop's least distance inside the windows (ps,
# negative outside), the side it is nearer (early or late) and the corner
proc spare_margin {pin windows} {
    set best ""
    dict for {corner window} $windows {
        lassign $window low high
        set arrival [spare_arrival $pin $corner]
        if {$arrival eq ""} { error "spare clocks: no $::spare_clock_port arrival at [get_full_name $pin] in $corner" }
        foreach {gap side} [list [expr {$arrival - $low}] early [expr {$high - $arrival}] late] {
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $side $corner] }
        }
    }
    return $best
}

proc margin_text {entry} {
    lassign $entry margin side corner
    return [format "%+.1f ps %s at %s" $margin $side $corner]
}

# The size of one stage that lands the flop best; returns the size's short name.
proc size_spare_stage {stage pin windows {slew 1}} {
    set best [list [lindex [spare_margin $pin $windows] 0] [[$stage getMaster] getName]]
    foreach cell $::spare_clock_sizes {
        $stage swapMaster [[ord::get_db] findMaster $cell]
        if {$slew && [stage_slew $stage] > $::spare_clock_slew} continue
        set margin [lindex [spare_margin $pin $windows] 0]
        if {$margin >= $::spare_clock_fit} { set best [list $margin $cell]; break }
        if {$margin > [lindex $best 0]} { set best [list $margin $cell] }
    }
    $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    return [regsub {_ASAP7_75t_\w+$} [lindex $best 1] {}]
}

# Two sweeps over the chain, the stages that the ECO added beside the flop
# sized without the slew bound, since they drive the flop alone; returns the
# sizes, flop side first.
proc size_spare_chain {flop pin windows} {
    for {set sweep 0} {$sweep < 2} {incr sweep} {
        set sizes {}
        foreach stage [chain_of $flop] {
            lappend sizes [size_spare_stage $stage $pin $windows [expr {![string match *_extra* [$stage getName]]}]]
        }
    }
    return $sizes
}

proc chain_masters {flop} {
    return [lmap stage [chain_of $flop] { list $stage [[$stage getMaster] getName] }]
}

proc restore_masters {saved} {
    foreach entry $saved {
        lassign $entry stage master
        $stage swapMaster [[ord::get_db] findMaster $master]
    }
}

# Where a new stage goes, at $share of the way from the driver of the net
# that feeds the flop's clock pin to that pin (1: beside the flop), in
# database units; "" where that point lies over a macro or a partition (of
# the boxes $macros), or farther than spare_reach less spare_reach_pull from
# every whole spare group (of $groups, from spare_group_boxes), since
# legalization or the reach pull (flow/spares.tcl) would then move the stage
# far from where it was timed: at the top, points halfway along chains that
# cross the channels between the partitions lay up to 66 um from a group.
proc spare_stage_place {flop share groups macros} {
    set block [ord::get_db_block]
    set clock_pin [[$block findInst $flop] findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    if {$share >= 1.0} { return [list $x $y] }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq ""} { return "" }
    lassign [[$driver getFirstOutput] getAvgXY] found dx dy
    set x [expr {round($dx + ($x - $dx) * $share)}]
    set y [expr {round($dy + ($y - $dy) * $share)}]
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return "" }
    }
    set limit [expr {($::spare_reach - $::spare_reach_pull) * [$block getDbUnitsPerMicron]}]
    foreach group $groups {
        lassign $group x0 y0 x1 y1
        if {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1))) <= $limit} {
            return [list $x $y]
        }
    }
    return ""
}

# A stage between the flop's clock pin and the net that feeds it, at $place
# ({x y} in database units)
proc add_spare_stage {flop place} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $place x y
    set suffix extra
    for {set number 2} {[$block findInst clkbuf_${flop}_$suffix] ne "NULL"} {incr number} { set suffix extra$number }
    set buffer [insert_buffer -buffer_cell [lindex $::spare_clock_sizes 0] -load_pins [list $flop/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_${flop}_$suffix -net_name clknet_${flop}_$suffix]
    set stage [$block findInst [get_full_name $buffer]]
    [[$stage getFirstOutput] getNet] setSigType CLOCK
    return $stage
}

# Takes out the stage that drives the flop; the flop takes the stage's input.
proc remove_spare_stage {flop stage} {
    set clock_pin [[[ord::get_db_block] findInst $flop] findITerm CLK]
    set feed [[$stage findITerm [signal_mterm [$stage getMaster] 1]] getNet]
    set output [[$stage getFirstOutput] getNet]
    $clock_pin disconnect
    $clock_pin connect $feed
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
}

# $round names the report; returns the number of cells changed.
proc retune_spare_clocks {round} {
    set block [ord::get_db_block]
    set windows [register_windows $::spare_clock_port $::spare_corners]
    # Neither the spare groups nor the macros move while the chains change.
    set groups [spare_group_boxes]
    set macros [lmap inst [macros_of *] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set report [open $::out/reports/eco_spares_$round.rpt w]
    dict for {corner window} $windows {
        puts $report [format "registers at %s: %.1f to %.1f ps midway" $corner {*}$window]
    }
    set changed 0
    set short 0
    # names first, since stages come and go on the way
    set flops [lsort [lmap inst [$block getInsts] {
        expr {[regexp {^spare_\d+_flop$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    foreach flop $flops {
        set pin [get_pins $flop/CLK]
        set before [spare_margin $pin $windows]
        set was [chain_masters $flop]
        set sizes [size_spare_chain $flop $pin $windows]
        set margin [spare_margin $pin $windows]
        set steps {}
        # a stage more where the flop is early, up to spare_clock_extra
        set added 0
        while {[lindex $margin 0] < $::spare_clock_fit && [lindex $margin 1] eq "early" && $added < $::spare_clock_extra} {
            set saved [chain_masters $flop]
            # beside the flop, or halfway along the last stage's wire, which
            # it splits: two halves of a long wire take less delay than the
            # whole, and a chain of shorter wires tracks the corners as the
            # tree does
            set best ""
            foreach share $::spare_stage_shares {
                set place [spare_stage_place $flop $share $groups $macros]
                if {$place eq ""} continue
                set stage [add_spare_stage $flop $place]
                set trial_sizes [size_spare_chain $flop $pin $windows]
                set trial [spare_margin $pin $windows]
                set masters [chain_masters $flop]
                remove_spare_stage $flop $stage
                restore_masters $saved
                if {$best eq "" || [lindex $trial 0] > [lindex $best 0 0]} {
                    set best [list $trial $share $masters $trial_sizes $place]
                }
            }
            if {$best eq ""} break
            lassign $best trial share masters trial_sizes place
            if {[lindex $trial 0] <= [lindex $margin 0]} break
            set stage [add_spare_stage $flop $place]
            restore_masters [concat [list [list $stage [lindex $masters 0 1]]] [lrange $masters 1 end]]
            set trial [spare_margin $pin $windows]
            lappend steps [format "stage added at %.0f %%" [expr {100 * $share}]]
            set sizes $trial_sizes
            set margin $trial
            incr added
        }
        # a stage that an earlier round added taken out where the flop is late
        set first [lindex [chain_of $flop] 0]
        if {!$added && [lindex $margin 0] < $::spare_clock_fit && [lindex $margin 1] eq "late" && $first ne ""
            && [string match *_extra* [$first getName]]} {
            set saved [chain_masters $flop]
            set master [[$first getMaster] getName]
            set name [$first getName]
            set location [$first getLocation]
            remove_spare_stage $flop $first
            set trial_sizes [size_spare_chain $flop $pin $windows]
            set trial [spare_margin $pin $windows]
            if {[lindex $trial 0] > [lindex $margin 0]} {
                lappend steps "stage $name removed"
                set sizes $trial_sizes
                set margin $trial
            } else {
                # put back as it was
                set stage [add_spare_stage $flop $location]
                $stage setLocation {*}$location
                restore_masters [concat [list [list $stage $master]] [lrange $saved 1 end]]
            }
        }
        set now [chain_masters $flop]
        if {[llength $now] != [llength $was]} {
            incr changed
        } else {
            foreach old $was new $now {
                if {[lindex $old 0] ne [lindex $new 0] || [lindex $old 1] ne [lindex $new 1]} { incr changed }
            }
        }
        if {[lindex $margin 0] < 0} { incr short }
        puts $report [format "%s: %s, %s%s, %s" $flop [margin_text $before] [join $sizes " "] \
            [expr {[llength $steps] ? " ([join $steps {, }])" : ""}] [margin_text $margin]]
    }
    puts $report "$short spare flops outside the registers' window"
    close $report
    puts [exec cat $::out/reports/eco_spares_$round.rpt]
    return $changed
}
