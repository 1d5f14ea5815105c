# Floorplan and scan targets, held against a placed or final DEF and the
# flow's settings. Runs in openroad: openroad -exit scripts/check_floorplan.tcl,
# with LEVEL, OUT_DIR and KIT_DIR set; CHECK_STAGE is place (the default) or
# final, and CHECK_DEF names another DEF to check. At the top only layers and
# scan chains are checked here, and its outline, pins and macros are left to
# scripts/check_top_floorplan.tcl.

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$out/place.def"}]

source flow/settings.tcl
source flow/$level/settings.tcl

# targets
# The partition's 52 % is met on the final design, within a point. The tree,
# hold buffers and repair only add cells, so the placed design may not be
# over it, nor more than 4 points under.
set utilization_ranges {place {0.48 0.52} final {0.51 0.53}}
if {![dict exists $utilization_ranges $stage]} {
    puts "FAIL no stage $stage, only [dict keys $utilization_ranges]"
    exit 1
}
set utilization_range [dict get $utilization_ranges $stage]
set macro_halo_least 2.0
set top_layers {fmc_slice M6 burrow_fmc M7}
set chain_counts {fmc_slice 8 burrow_fmc 9}

# partition pin sides
set pin_sides {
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
set partition [expr {$level eq "fmc_slice"}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
set text [format "utilization %.1f %% of a %.2f x %.2f um core, %s" [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] $stage]
set text [format "%s (%.0f to %.0f %%)" $text {*}[lmap bound $utilization_range { expr {100 * $bound} }]]
if {!$partition} {
    puts "       $text"
} elseif {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
    fail $text
} else {
    pass $text
}

# routing layers
# The top brings its supplies up to M9, above its own routing.
set top_layer [dict get $top_layers $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach setting {signal_layers clock_layers} {
    set highest [lindex [split [set $setting] -] 1]
    set text "$setting $highest, top layer $top_layer"
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} { fail $text } else { pass $text }
}
set above 0
foreach net [expr {$partition ? [$block getNets] : {}}] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
foreach port [$block getBTerms] {
    if {!$partition && [$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
        }
    }
}
set text "$above pin or supply shapes above $top_layer"
if {$above} { fail $text } else { pass $text }

# pin sides
if {$partition} {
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
        foreach {pattern want} $pin_sides {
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

if {$partition} {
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
}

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

# Spare flops (spare_*) stay off the chains until a metal change uses them.
set scan_flops 0
set spare_flops 0
foreach cell $cells {
    if {![string match SDF* [[$cell getMaster] getName]]} continue
    if {[string match spare_* [$cell getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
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
set text "scan: $found of $expected_chains chains whole, $chained stages for $scan_flops scan flops ($spare_flops spare flops apart)"
if {$found != $expected_chains || $chained < $scan_flops} { fail $text } else { pass $text }

if {$failures} {
    puts "floorplan check ($stage): $failures failures"
    exit 1
}
puts "floorplan check ($stage): all targets met"
