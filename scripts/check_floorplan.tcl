# Floorplan and scan targets, held against a placed DEF and the flow's settings.
# Runs in openroad: openroad -exit scripts/check_floorplan.tcl, with LEVEL,
# OUT_DIR and KIT_DIR set; CHECK_DEF names another DEF to check.

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$out/place.def"}]

source flow/settings.tcl
source flow/$level/settings.tcl

# targets
set utilization_range {0.50 0.54}
set macro_halo_least 2.0
set channel_most 12.0
set m7_reserved_least [expr {1.0 / 3.0}]
set top_layers {fmc_slice M6 burrow_fmc M7}
set chain_counts {fmc_slice 8 burrow_fmc 9}
set pin_sides {
    fmc_slice {
        evict_* south
        egr_* north
        desc_* north
        cfg_* north
        sts_* north
        clk north
        rst_n north
        scan_en west
        scan_in* west
        scan_out* east
    }
    burrow_fmc {
        evict* south
        fab_* north
        clk north
        rst_n north
        ring_in_* west
        ring_clk west
        ring_rst_n west
        scan_en west
        test_mode west
        scan_in* west
        ring_out_* east
        scan_out* east
    }
}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}

proc read_list {path} {
    set channel [open $path]
    set items [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    return $items
}

foreach lef [concat [read_list $kit/tech.lef.list] [read_list $kit/cells.lef.list] [read_list $kit/macros.lef.list]] {
    read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
if {![file exists $def]} {
    puts "FAIL no DEF at $def"
    exit 1
}
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
proc um {dbu} { return [expr {double($dbu) / $::units}] }
set core [$block getCoreArea]
set die [$block getDieArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
set text [format "utilization %.1f %% of a %.2f x %.2f um core (target 52 +-2 %%)" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]]]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} { fail $text } else { pass $text }

# routing layers
set top_layer [dict get $top_layers $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach setting {signal_layers clock_layers} {
    set highest [lindex [split [set $setting] -] 1]
    set text "$setting $highest, top layer $top_layer"
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} { fail $text } else { pass $text }
}
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
set text "$above pin or supply shapes above $top_layer"
if {$above} { fail $text } else { pass $text }

# pin sides
proc side_of {port} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set die [$::block getDieArea]
    set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $side; set least $gap }
    }
    return $best
}
set wrong {}
set unplaced {}
set counted 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend wrong "$name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    if {![llength [$port getBPins]]} { lappend unplaced $name; continue }
    set side [side_of $port]
    set expected ""
    foreach {pattern want} [dict get $pin_sides $level] {
        if {[string match $pattern $name]} { set expected $want; break }
    }
    if {$expected eq ""} { lappend wrong "$name has no planned side"; continue }
    if {$side ne $expected} { lappend wrong "$name on $side, planned $expected" }
    incr counted
}
set text "pin sides: $counted signal pins, [llength $unplaced] unplaced, [llength $wrong] misplaced"
if {[llength $wrong] || [llength $unplaced]} {
    fail $text
    foreach line [lrange [concat $wrong $unplaced] 0 9] { puts "       $line" }
} else {
    pass $text
}

# macros: inside the core, pins facing the core centre, keep-outs clear
# The side of the master that holds most signal pins, turned by the
# instance's orientation.
proc pin_side {inst} {
    set master [$inst getMaster]
    set sums {west 0 east 0 south 0 north 0}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
                set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                set gaps [list west $x east [expr {[$master getWidth] - $x}] \
                    south $y north [expr {[$master getHeight] - $y}]]
                set best ""
                foreach {side gap} $gaps {
                    if {$best eq "" || $gap < $least} { set best $side; set least $gap }
                }
                dict incr sums $best
            }
        }
    }
    set most ""
    dict for {side count} $sums {
        if {$most eq "" || $count > [dict get $sums $most]} { set most $side }
    }
    set turns {
        R0 {west west east east south south north north}
        MX {west west east east south north north south}
        MY {west east east west south south north north}
        R180 {west east east west south north north south}
        R90 {west south east north south east north west}
        R270 {west north east south south west north east}
        MXR90 {west north east south south east north west}
        MYR90 {west south east north south west north east}
    }
    return [dict get [dict get $turns [$inst getOrient]] $most]
}

if {$level eq "fmc_slice"} {
    set text "[llength $macros] macros"
    if {[llength $macros] != 4} { fail "$text, planned 4" } else { pass $text }
    set columns {west 0 east 0}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] == [$core xMin]} {
            dict incr columns west
            set facing east
        } elseif {[$box xMax] == [$core xMax]} {
            dict incr columns east
            set facing west
        } else {
            fail "$name is not flush with the west or east core edge"
            continue
        }
        set side [pin_side $inst]
        set text "$name [$inst getOrient], pins face $side"
        if {$side ne $facing} { fail "$text, planned $facing" } else { pass $text }
    }
    set text "macro columns west [dict get $columns west], east [dict get $columns east]"
    if {[dict get $columns west] != 2 || [dict get $columns east] != 2} { fail "$text, planned two and two" } else { pass $text }
}

set halo [expr {round($macro_halo_least * $units)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
            if {[string match TAPCELL* [[$cell getMaster] getName]]} continue
            incr intruders
        }
    }
}
set text "keep-outs: $intruders cells within $macro_halo_least um of a macro"
if {$intruders} { fail $text } else { pass $text }

# scan chains: from each scan input through SI and QN to its scan output
# The next stage behind a net: a scan input, or the end port, found through
# the buffers and inverters that repair put on the way.
proc next_stage {net end_port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach port [$net getBTerms] {
            if {[$port getName] eq $end_port} { return end }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match "scan_in*" $pin])} { return $iterm }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return ""
}

proc chain_length {start_net end_port} {
    set net $start_net
    set length 0
    set seen {}
    while {1} {
        set next [next_stage $net $end_port]
        if {$next eq "end"} { return $length }
        if {$next eq ""} { return -1 }
        set inst [$next getInst]
        if {[dict exists $seen [$inst getName]]} { return -1 }
        dict set seen [$inst getName] 1
        incr length
        # a partition passes the chain from its scan_in[k] to its scan_out[k]
        if {[[$inst getMaster] isBlock]} {
            set output [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
        } else {
            set output [$inst findITerm QN]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { return -1 }
        set net [$output getNet]
    }
}

set scan_flops 0
foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]]} { incr scan_flops }
}
set expected_chains [dict get $chain_counts $level]
set found 0
set chained 0
for {set index 0} {$index < $expected_chains} {incr index} {
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} { fail "chain $index: no scan_in\[$index\]"; continue }
    set length [chain_length [$start getNet] "scan_out\[$index\]"]
    if {$length <= 0} {
        fail "chain $index does not reach scan_out\[$index\]"
    } else {
        incr found
        incr chained $length
        puts "       chain $index: $length stages"
    }
}
set text "scan: $found of $expected_chains chains whole, $chained stages for $scan_flops scan flops"
if {$found != $expected_chains || $chained < $scan_flops} { fail $text } else { pass $text }

# top only: M7 reservation and channels between partitions
if {$level eq "burrow_fmc"} {
    set m7 [$tech findLayer M7]
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        lappend covered [list [$box xMin] [$box xMax]]
    }
    # sample each M7 track of the grid, and every 20 um window of it
    set grid [$block findTrackGrid $m7]
    if {$grid eq "NULL"} {
        fail "no M7 track grid"
        set positions {}
    } else {
        set positions [$grid getGridX]
    }
    set tracks [llength $positions]
    set reserved 0
    set windows {}
    foreach x $positions {
        set blocked 0
        foreach span $covered {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set blocked 1; break }
        }
        incr reserved $blocked
        set window [expr {int(($x - [$die xMin]) / (20.0 * $units))}]
        dict incr windows "$window total"
        if {$blocked} { dict incr windows "$window blocked" }
    }
    set worst_window [expr {$tracks ? 1.0 : 0.0}]
    dict for {key count} $windows {
        lassign $key window kind
        if {$kind ne "total" || $count < 100} continue
        set blocked [expr {[dict exists $windows "$window blocked"] ? [dict get $windows "$window blocked"] : 0}]
        set worst_window [expr {min($worst_window, double($blocked) / $count)}]
    }
    set share [expr {$tracks ? double($reserved) / $tracks : 0.0}]
    set text [format "M7 reserved %.1f %% of tracks, least in any 20 um %.1f %% (target 33.3 %%)" [expr {100 * $share}] [expr {100 * $worst_window}]]
    if {$share < $m7_reserved_least || $worst_window < 0.30} { fail $text } else { pass $text }

    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fmc_slice"} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
    }
    set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
    set previous ""
    foreach inst $partitions {
        if {$previous ne ""} {
            set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            set text [format "channel %s to %s %.2f um" [$previous getName] [$inst getName] $gap]
            if {$gap > $channel_most || $gap < 0} { fail $text } else { pass $text }
        }
        set previous $inst
    }
    if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, planned 4" }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all targets met"
