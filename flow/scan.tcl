# Scan insertion on the database: flop swap after the floorplan, chain
# stitching by location after global placement

proc scan_enable_net {} {
    set block [ord::get_db_block]
    set port [$block findBTerm $::scan_enable_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan: port $::scan_enable_port is missing or unconnected"
    }
    return [$port getNet]
}

# Every flop with a scan twin becomes that twin under its own name. The twin
# has the same D, CLK and QN pins, and SE goes to the scan enable at once.
# The twin joins the old flop's group, so that logic bound to a region stays
# in it.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} {
            if {[string match DFF* $master] || [string match ASYNC* $master]} {
                lappend kept "[$inst getName] $master"
            }
            continue
        }
        set twin [$db findMaster [dict get $::scan_twins $master]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} { $group addInst $inst }
        dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped to scan twins, [llength $kept] sequential cells kept"
    foreach line $kept { puts "scan: kept $line" }
    return $swapped
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_scan_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDFH* $master] || [string match SDFL* $master]}]
}

# Spare flops stay off the chains.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[is_scan_flop $inst]} { lappend flops $inst }
    }
    return $flops
}

# Default plan: equal shares of the flops by height, chain 0 lowest. Within a
# share the chain runs west to east through columns 3 um wide, up one column
# and down the next.
proc plan_scan_chains {flops count} {
    set by_height [lsort -real -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
    set total [llength $by_height]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $by_height $first $last] {
            lassign $entry inst x y
            set column [expr {int(floor($x / 3.0))}]
            set rank [expr {$column % 2 ? -$y : $y}]
            lappend members [list $inst $column $rank]
        }
        set members [lsort -integer -index 1 [lsort -real -index 2 $members]]
        lappend chains [lmap entry $members { lindex $entry 0 }]
    }
    return $chains
}

# Falling-edge flops go first, so that no stage is loaded twice in one shift
# cycle. A synchronizer's first stage must not end a chain, since the crossing
# check then sees scan_out on a metastable flop.
proc order_chain {members} {
    set falling {}
    set rising {}
    foreach inst $members {
        if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    set members [concat $falling $rising]
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $members $index] getName]
        set first_stage 0
        foreach pattern $::synchronizer_first_stages {
            if {[string match $pattern $name]} { set first_stage 1 }
        }
        if {!$first_stage} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    if {$index != $last} {
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
    }
    return $members
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {. _ [ _ ] _ $ _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# The chain starts on the net of a port or of an instance's output pin, and
# ends on an output port, which is taken off whatever drove it before (a tie
# cell in the RTL's place).
proc start_net {start} {
    set block [ord::get_db_block]
    if {[string first / $start] >= 0} {
        lassign [split $start /] inst_name pin
        return [output_net [$block findInst $inst_name] $pin]
    }
    set port [$block findBTerm $start]
    if {$port eq "NULL"} { error "scan: no port $start" }
    if {[$port getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[string map {[ _ ] _} $start]"]
        $port connect $net
    }
    return [$port getNet]
}

proc end_chain {end net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $end]
    if {$port eq "NULL"} { error "scan: no port $end" }
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set drivers {}
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {[$old getBTermCount] == 0 && $loads == 0} {
            foreach inst $drivers { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

proc link_chain {net members} {
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    return $net
}

proc write_chain_report {lines} {
    set report [open $::out/reports/scan_chains.rpt w]
    foreach line $lines { puts $report $line }
    close $report
    puts [join $lines "\n"]
}

# chains: a list of {start end members}
proc stitch_scan_chains {chains} {
    set lines {}
    foreach chain $chains {
        lassign $chain start end members
        set members [order_chain $members]
        end_chain $end [link_chain [start_net $start] $members]
        lappend lines "chain [llength $lines] $start -> $end flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    }
    write_chain_report $lines
}

# Chains planned again once the tree is built. The flops are taken leaf by
# leaf, leaves in order of height, and cut into equal shares, chain 0 lowest.
# Within a chain the leaves run west to east, and each leaf's flops through
# columns 3 um wide, up one and down the next. Consecutive stages then mostly
# share a leaf buffer, and a shift path between them needs no hold buffer.
proc plan_scan_chains_by_leaf {flops count} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[centre $inst]]
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / [llength $members]}]
        lappend ranked [list [llength $ranked] $x $y [lsort -real -index 2 $members]]
    }
    set sequence {}
    foreach leaf [lsort -real -index 2 $ranked] {
        lassign $leaf index x
        foreach entry [lindex $leaf 3] {
            lassign $entry inst flop_x flop_y
            set column [expr {int(floor($flop_x / 3.0))}]
            lappend sequence [list $inst $x $index $column [expr {$column % 2 ? -$flop_y : $flop_y}]]
        }
    }
    set total [llength $sequence]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lsort -real -index 4 [lrange $sequence $first $last]]
        set members [lsort -integer -index 3 $members]
        set members [lsort -integer -index 2 $members]
        set members [lsort -real -index 1 $members]
        lappend chains [lmap entry $members { lindex $entry 0 }]
    }
    puts "scan: [dict size $leaves] clock leaves"
    return $chains
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# A stitched chain starts behind its input's port buffers and ends in its
# output's port buffer, and both buffers stay where placement put them.
proc chain_head_net {start} {
    set block [ord::get_db_block]
    if {[string first / $start] >= 0} {
        lassign [split $start /] inst_name pin
        set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    } else {
        set net [[$block findBTerm $start] getNet]
    }
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst getFirstOutput] getNet]
    }
    return $net
}

proc chain_tail_input {end} {
    set net [[[ord::get_db_block] findBTerm $end] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [llength [net_loads $net]]} continue
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { return $pin }
        }
    }
    error "scan: $end has no port buffer"
}

# Every SI comes off its net first. Buffers that drove only old scan wiring
# are removed at the end.
proc restitch_scan_chains {chains} {
    set ends [lmap chain $chains { list [chain_head_net [lindex $chain 0]] [chain_tail_input [lindex $chain 1]] }]
    foreach inst [scan_flops] { [$inst findITerm SI] disconnect }
    set lines {}
    foreach chain $chains chain_ends $ends {
        lassign $chain start end members
        lassign $chain_ends head tail
        set members [order_chain $members]
        set net [link_chain $head $members]
        $tail disconnect
        $tail connect $net
        lappend lines "chain [llength $lines] $start -> $end flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    }
    write_chain_report $lines
    remove_idle_buffers
}

proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([$net getBTermCount] || [llength [net_loads $net]])} continue
            lappend idle $inst
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set net [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "scan: $removed buffers left idle by the new chains removed"
}
