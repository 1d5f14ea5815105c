# burrow_fmc scan chains: chains 0 to 7 continue from u_slice3 through the
# top's own core flops to scan_out[0..7], and chain 8 runs from scan_in[8]
# through the ring domain alone to scan_out[8]

# The clock port behind a flop, found back through clock gates and buffers.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port found behind [$inst getName]"
}

# Centre of a port's pin or of an instance's pin, in um.
proc pin_centre {name} {
    set block [ord::get_db_block]
    if {[string first / $name] >= 0} {
        lassign [split $name /] inst pin
        set box [[[$block findInst $inst] findITerm $pin] getBBox]
    } else {
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    }
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The member nearest a pin, taken out of the list: {inst rest}.
proc take_nearest {members pin} {
    lassign [pin_centre $pin] px py
    set best -1
    set index 0
    foreach inst $members {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $least} { set best $index; set least $distance }
        incr index
    }
    return [list [lindex $members $best] [lreplace $members $best $best]]
}

# The flop nearest each end of a chain goes there, so that the paths from the
# partition's scan output and to the east-edge scan output stay short. The
# rest keep the default order by columns.
proc scan_chain_ends {start end members} {
    if {[llength $members] < 2} { return $members }
    lassign [take_nearest $members $end] last members
    lassign [take_nearest $members $start] first members
    return [concat [list $first] $members [list $last]]
}

# planner: plan_scan_chains after placement, plan_scan_chains_by_leaf once
# the tree is built
proc scan_chain_plan {flops {planner plan_scan_chains}} {
    set core {}
    set ring {}
    foreach inst $flops {
        if {[clock_port_of $inst] eq $::ring_clock_port} { lappend ring $inst } else { lappend core $inst }
    }
    puts "scan: [llength $core] core flops in chains 0 to [expr {$::ring_chain - 1}], [llength $ring] ring flops in chain $::ring_chain"

    set last_partition [lindex $::partition_names end]
    set chains {}
    set index 0
    foreach members [$planner $core $::ring_chain] {
        set start "$last_partition/$::scan_out_port\[$index\]"
        set end "$::scan_out_port\[$index\]"
        lappend chains [list $start $end [scan_chain_ends $start $end $members]]
        incr index
    }
    set start "$::scan_in_port\[$::ring_chain\]"
    set end "$::scan_out_port\[$::ring_chain\]"
    lappend chains [list $start $end [scan_chain_ends $start $end [lindex [$planner $ring 1] 0]]]
    return $chains
}
