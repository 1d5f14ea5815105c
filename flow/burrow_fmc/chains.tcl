# burrow_fmc scan chains: chains 0 to 7 continue from u_slice3 through the
# top's own core flops to scan_out[0..7], and chain 8 runs from scan_in[8]
# through the ring domain alone to scan_out[8]

# The clock port behind a flop, found back through clock gates and buffers.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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

proc scan_chain_plan {flops} {
    set core {}
    set ring {}
    foreach inst $flops {
        if {[clock_port_of $inst] eq $::ring_clock_port} { lappend ring $inst } else { lappend core $inst }
    }
    puts "scan: [llength $core] core flops in chains 0 to [expr {$::ring_chain - 1}], [llength $ring] ring flops in chain $::ring_chain"

    set last_partition [lindex $::partition_names end]
    set chains {}
    set index 0
    foreach members [plan_scan_chains $core $::ring_chain] {
        lappend chains [list "$last_partition/$::scan_out_port\[$index\]" "$::scan_out_port\[$index\]" $members]
        incr index
    }
    set members [lindex [plan_scan_chains $ring 1] 0]
    lappend chains [list "$::scan_in_port\[$::ring_chain\]" "$::scan_out_port\[$::ring_chain\]" $members]
    return $chains
}
