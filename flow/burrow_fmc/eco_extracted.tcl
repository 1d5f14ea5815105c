# burrow_fmc clock leaves judged again on the extracted wires
#
# The ECO hook splits, trims and sizes the clock leaves on global-route
# estimates (flow/burrow_fmc/eco.tcl). On the first two tops closed at 909
# ps, leaves that those estimates read within clock_trim_lead of the
# registers' mean came 18 to 22 ps ahead of it once routed and extracted
# (clknet_leaf_53_clk, the bridge's and status registers), and the top's own
# registers spread over 62.3 ps at SS, against 50. So once the ECO's edits
# are routed and extracted, each leaf that still leads the mean by more than
# clock_trim_lead_extracted gets a weaker driver, else a trim buffer (or its
# trim buffer a weaker size), and
# each that still lags it by more than clock_late_lag a stronger driver or
# gate. The new buffers are routed and sized on their own extraction, and
# hold is repaired where the moves took it under the margin.

# The slew bound for a leaf's driver (size_leaf_driver): the leaf's worst
# clock pin slew within clock_max_slew, or within the slew it has now where
# that is higher.
proc leaf_slew_bound {pins} {
    return [expr {max($::clock_max_slew, [leaf_slew $pins])}]
}

lassign [leaf_means] leaves registers_mean
set early {}
set resized 0
set trims {}
remove_fillers
global_route -start_incremental
dict for {name entry} $leaves {
    lassign $entry pins mean number
    if {$mean >= $registers_mean - $::clock_trim_lead_extracted} continue
    set driver [[[[ord::get_db_block] findNet $name] getFirstOutput] getInst]
    if {[string match clkbuf_trim* [$driver getName]]} {
        lassign [size_leaf_driver $driver $pins $::clock_trim_sizes $registers_mean [leaf_slew_bound $pins]] was now after
        puts [format "eco: extracted, %s leads the registers' mean (%.1f ps) by %.1f ps; %s sized %s to %s, %.1f ps after" \
            $name $registers_mean [expr {$registers_mean - $mean}] [$driver getName] \
            [regsub {_ASAP7_75t_\w+$} $was {}] [regsub {_ASAP7_75t_\w+$} $now {}] [expr {$after - $registers_mean}]]
        if {$was ne $now} { incr resized }
        continue
    }
    # A weaker driver delays the leaf and draws less power than a trim
    # buffer would, so it comes first: sizes down to BUFx3, the weakest that
    # the tree builder gives a leaf of a dozen registers, and none that takes
    # the leaf's clock slew at SS over the tree's bound (clock_max_slew) or
    # over its own, if that is higher. Without that bound, gated leaves of
    # 31 to 48 registers came out at 80 to 97 ps at SS, and sign-off's clock
    # slew limit (60 ps at TT) failed on 162 pins.
    if {[regexp {^BUFx(\d+)} [[$driver getMaster] getName]  -> drive]} {
        set weaker [lmap cell $::clock_trim_sizes {
            expr {[regexp {x(\d+)} $cell -> x] && $x < $drive && $x >= 3 ? $cell : [continue]}
        }]
        if {[llength $weaker]} {
            lassign [size_leaf_driver $driver $pins $weaker $registers_mean [leaf_slew_bound $pins]] was now after
            if {$was ne $now} {
                incr resized
                puts [format "eco: extracted, %s leads the registers' mean (%.1f ps) by %.1f ps; %s sized %s to %s, %.1f ps after" \
                    $name $registers_mean [expr {$registers_mean - $mean}] [$driver getName] \
                    [regsub {_ASAP7_75t_\w+$} $was {}] [regsub {_ASAP7_75t_\w+$} $now {}] [expr {$after - $registers_mean}]]
            }
            if {$after >= $registers_mean - $::clock_trim_lead_extracted} continue
        }
    }
    set buffer [trim_leaf $name $pins]
    lappend trims [get_full_name $buffer]
    puts [format "eco: extracted, %s leads the registers' mean (%.1f ps) by %.1f ps; %s before its %d registers" \
        $name $registers_mean [expr {$registers_mean - $mean}] [get_full_name $buffer] $number]
}
incr resized [strengthen_late_leaves $leaves $registers_mean]
puts "eco: extracted, [llength $trims] clock leaves trimmed, $resized clock drivers sized"

if {[llength $trims] + $resized == 0} {
    global_route -end_incremental
    filler_placement $::fill_cells
    global_connect
    return
}

# the edits routed, then the new trim buffers sized on their own extraction
estimate_parasitics -global_routing
repair_hold eco
detailed_placement
global_route -end_incremental
route_eco
if {[llength $trims]} {
    lassign [leaf_means] leaves registers_mean
    remove_fillers
    global_route -start_incremental
    if {[size_trim_buffers $registers_mean $trims]} {
        detailed_placement
        global_route -end_incremental
        route_eco
    } else {
        global_route -end_incremental
        filler_placement $::fill_cells
        global_connect
    }
}
set hold_worst [worst_slack -min]
if {$hold_worst < $::hold_margin} {
    puts "eco: extracted, hold [format %.1f $hold_worst] ps after the clock edits, under the $::hold_margin ps margin, one more round"
    remove_fillers
    global_route -start_incremental
    repair_hold eco
    detailed_placement
    global_route -end_incremental
    route_eco
}
