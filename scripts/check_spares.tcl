# Spare groups of a routed level, held to the flow's plan. Runs in openroad:
# openroad -exit scripts/check_spares.tcl, with LEVEL, KIT_DIR and CHECK_DEF
# set (EXTRA_LEFS for the top's partition view). START_DEF, the placed DEF,
# holds the spares as they were put in. SPARES_DROP names a group number to
# delete first, to see the check fail.

set level $::env(LEVEL)
set kit $::env(KIT_DIR)
set def $::env(CHECK_DEF)

source flow/settings.tcl
source flow/$level/settings.tcl

# targets
# Spare cells make up 1 % to 2 % of the placed cells, which leave out taps,
# fill and decap as sign-off's count does.
set share_range {0.01 0.02}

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
    puts "FAIL no DEF $def"
    exit 1
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SPARES_DROP)] && $::env(SPARES_DROP) ne ""} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {[string match [format spare_%02d_* $::env(SPARES_DROP)] [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    puts "spares: group $::env(SPARES_DROP) deleted ($dropped cells) before the check"
}

# cells by kind
set physical_only {^(TAPCELL|FILLER|DECAP)}
array set groups {}
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(\w+)$} $name -> number role]} {
        lappend groups($number) [list $role $inst]
        continue
    }
    if {[regexp $physical_only [$master getName]]} continue
    lappend placed $inst
}
set spare_count 0
foreach number [array names groups] { incr spare_count [llength $groups($number)] }
set group_size [expr {[llength $spare_group] / 2}]
puts "spares: [array size groups] groups, $spare_count spare cells, [llength $placed] other placed cells"

# groups whole, fixed and tied
array set roles $spare_group
set boxes {}
set used 0
foreach number [lsort -dictionary [array names groups]] {
    set members $groups($number)
    if {[llength $members] != $group_size} {
        fail "group $number has [llength $members] cells, not $group_size"
    }
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach member $members {
        lassign $member role inst
        set master [[$inst getMaster] getName]
        if {![info exists roles($role)] || $roles($role) ne $master} {
            fail "[$inst getName] is $master, not the plan's cell for $role"
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        set tie [$block findNet spare_${number}_low]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
                    fail "[$inst getName]/CLK is not on a clock net"
                }
                continue
            }
            if {$net eq "NULL" || $tie eq "NULL" || [$net getId] != [$tie getId]} { incr used }
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend boxes [list $number [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                       [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
puts "spares: $used spare inputs off their tie nets"

# share of the placed cells
set share [expr {double($spare_count) / ($spare_count + [llength $placed])}]
lassign $share_range least most
if {$share < $least || $share > $most} {
    fail [format "spare cells are %.2f %% of the placed cells, outside %.0f to %.0f %%" [expr {100 * $share}] \
        [expr {100 * $least}] [expr {100 * $most}]]
} else {
    pass [format "spare cells are %.2f %% of %d placed cells" [expr {100 * $share}] [expr {$spare_count + [llength $placed]}]]
}

# reach
# A cell's distance to a group is to the farthest corner of the box around
# the group's cells, so that every spare of the group lies within it.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set region_width [expr {[$core dx] / double($dbu) / 4}]
set region_height [expr {[$core dy] / double($dbu) / 2}]
array set region_worst {}
set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $placed {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best 1e9
    foreach group $boxes {
        lassign $group number gx0 gy0 gx1 gy1
        set dx [expr {max(abs($x - $gx0), abs($x - $gx1))}]
        set dy [expr {max(abs($y - $gy0), abs($y - $gy1))}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    set region "[expr {min(3, int(($x - $core_x0) / $region_width))}],[expr {min(1, int(($y - $core_y0) / $region_height))}]"
    if {![info exists region_worst($region)] || $best > $region_worst($region)} { set region_worst($region) $best }
    if {$best > $worst} {
        set worst $best
        set worst_cell [$inst getName]
    }
    if {$best > $spare_reach} { incr beyond }
}
foreach region [lsort [array names region_worst]] {
    lassign [split $region ,] column row
    puts [format "spares: region column %d row %d (from the south-west), worst distance %.1f um" \
        $column $row $region_worst($region)]
}
if {$beyond} {
    fail [format "%d cells have no whole group within %.0f um, worst %.1f um at %s" $beyond $spare_reach $worst $worst_cell]
} else {
    pass [format "every placed cell has a whole group within %.1f um (limit %.0f, at %s)" $worst $spare_reach $worst_cell]
}

# unchanged since placement
# Each spare keeps the cell, place and orientation that it had in the placed
# DEF, read here as text.
if {[info exists ::env(START_DEF)]} {
    if {![file exists $::env(START_DEF)]} {
        fail "no placed DEF $::env(START_DEF)"
    } else {
        set channel [open $::env(START_DEF)]
        set text [read $channel]
        close $channel
        set start {}
        foreach {line name master x y orient} [regexp -all -inline \
                {\n\s*- (spare_\d+_\w+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)} $text] {
            dict set start $name [list $master $x $y $orient]
        }
        set def_orient {R0 N MX FS MY FN R180 S R90 W MXR90 FW R270 E MYR90 FE}
        set moved 0
        set now 0
        foreach number [array names groups] {
            foreach member $groups($number) {
                set inst [lindex $member 1]
                incr now
                set name [$inst getName]
                lassign [$inst getLocation] x y
                set here [list [[$inst getMaster] getName] $x $y [dict get $def_orient [$inst getOrient]]]
                if {![dict exists $start $name]} {
                    if {[incr moved] <= 10} { fail "$name is not in the placed DEF" }
                } elseif {[dict get $start $name] ne $here} {
                    if {[incr moved] <= 10} { fail "$name was [dict get $start $name] when placed, now $here" }
                }
            }
        }
        if {$moved > 10} { fail "$moved spares differ from the placed DEF in all" }
        if {[dict size $start] != $now} {
            fail "[dict size $start] spares in the placed DEF, $now here"
        } elseif {!$moved} {
            pass "every spare keeps its cell, place and orientation since placement ([dict size $start])"
        }
    }
}

if {$failures} {
    puts "spares: FAIL $level, $failures failures"
    exit 1
}
puts "spares: pass $level, [array size groups] groups, $spare_count cells, worst distance [format %.1f $worst] um"
