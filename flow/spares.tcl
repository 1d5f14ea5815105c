# Spare cells for changes made in metal alone

# Where the logic lies: centres of the placed standard cells, taps and other
# fixed cells aside, and the signal pins, since every port that switches gets
# a buffer beside its pin after this step. A point outside the open rows
# (a pin, or a cell that global placement left over a blockage) counts at
# the nearest point of an open row, where legalization will put its cell.
proc logic_points {} {
    set block [ord::get_db_block]
    set raw {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$inst isFixed]} continue
        set box [$inst getBBox]
        lappend raw [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # A port's buffer lands beside its pin, but not on it: on the first top
    # closed at 909 ps an eviction input's buffer stood 6.3 um along the edge
    # from its pin, and 32.6 um from the nearest group where the pin had
    # 25 um. Each pin therefore counts at spare_pin_drift along its edge on
    # either side as well (a level that names it).
    set drift [expr {[info exists ::spare_pin_drift] ? round($::spare_pin_drift * [[ord::get_db_tech] getDbUnitsPerMicron]) : 0}]
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend raw [list $x $y]
        if {!$drift} continue
        if {$y <= [$die yMin] + $drift || $y >= [$die yMax] - $drift} {
            lappend raw [list [expr {$x - $drift}] $y] [list [expr {$x + $drift}] $y]
        } else {
            lappend raw [list $x [expr {$y - $drift}]] [list $x [expr {$y + $drift}]]
        }
    }

    set blocked {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    set by_height [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set open 1
        foreach other $blocked {
            lassign $other u0 v0 u1 v1
            if {[$box xMin] >= $u0 && [$box xMax] <= $u1 && [$box yMin] >= $v0 && [$box yMax] <= $v1} { set open 0 }
        }
        if {!$open} continue
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend rows $entry
        dict lappend by_height [$box yMin] $entry
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core_bottom [[$block getCoreArea] yMin]

    set points {}
    foreach point $raw {
        lassign $point x y
        set floor [expr {$core_bottom + (($y - $core_bottom) / $height) * $height}]
        set inside 0
        if {[dict exists $by_height $floor]} {
            foreach row [dict get $by_height $floor] {
                if {$x >= [lindex $row 0] && $x <= [lindex $row 2]} { set inside 1 }
            }
        }
        if {!$inside} {
            set best ""
            foreach row $rows {
                lassign $row x0 y0 x1 y1
                set px [expr {min(max($x, $x0), $x1)}]
                set py [expr {min(max($y, $y0), $y1)}]
                set gap [expr {hypot($px - $x, $py - $y)}]
                if {$best eq "" || $gap < $best} {
                    set best $gap
                    set nearest [list $px $py]
                }
            }
            lassign $nearest x y
        }
        lappend points [list [microns $x] [microns $y]]
    }
    return $points
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Distance from a point to the farthest corner of the nearest group's box, so
# that the whole group lies within it.
proc group_distance {point boxes} {
    lassign $point x y
    set best 1e9
    foreach box $boxes {
        lassign [lmap value $box { microns $value }] x0 y0 x1 y1
        set dx [expr {max(abs($x - $x0), abs($x - $x1))}]
        set dy [expr {max(abs($y - $y0), abs($y - $y1))}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return $best
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# First groups: the logic is cut into bands, bottom up, each at most
# 1.25 radius tall, and each band gets a row of groups spaced so that their
# discs of the given radius cover it edge to edge. A group goes at the middle
# of its stretch of the band's logic.
proc band_targets {points radius} {
    set targets {}
    # A level may cut its bands from the top down (spare_bands_down), where
    # its densest logic meets the top edge: the top's north strip, 65 um
    # tall, then takes two bands, where bands from the bottom edge put three
    # across it.
    set down [expr {[info exists ::spare_bands_down] && $::spare_bands_down}]
    set left [lsort -real -index 1 {*}[expr {$down ? "-decreasing" : ""}] $points]
    while {[llength $left]} {
        set edge [lindex $left 0 1]
        set band {}
        set rest {}
        foreach point $left {
            if {abs([lindex $point 1] - $edge) <= 1.25 * $radius} { lappend band $point } else { lappend rest $point }
        }
        set left $rest
        set bottom [tcl::mathfunc::min {*}[lmap point $band { lindex $point 1 }]]
        set top [tcl::mathfunc::max {*}[lmap point $band { lindex $point 1 }]]
        set middle [expr {($bottom + $top) / 2}]
        set half [expr {($top - $bottom) / 2}]
        set band [lsort -real -index 0 $band]
        while {[llength $band]} {
            set start [lindex $band 0 0]
            if {[info exists ::spare_band_local] && $::spare_band_local} {
                lassign [local_stretch $band $start $radius] reach middle
            } else {
                # the chord of the disc at the band's half height
                set reach [expr {2 * sqrt($radius * $radius - $half * $half)}]
            }
            set stretch {}
            set rest {}
            foreach point $band {
                if {[lindex $point 0] <= $start + $reach} { lappend stretch $point } else { lappend rest $point }
            }
            set band $rest
            set end [tcl::mathfunc::max {*}[lmap point $stretch { lindex $point 0 }]]
            lappend targets [list [expr {($start + $end) / 2}] $middle]
        }
    }
    return $targets
}

# A stretch of a band measured by its own logic (spare_band_local): where
# the logic of a stretch is thinner than its band, as the top's row of port
# buffers under the partitions is beside the side margins, the stretch's
# disc covers a longer run of it. Returns the stretch's length along x and
# the middle of its logic's height. The length shrinks until the logic in it
# fits the disc.
proc local_stretch {band start radius} {
    set reach [expr {2 * $radius}]
    for {set round 0} {$round < 20} {incr round} {
        set ys {}
        foreach point $band {
            if {[lindex $point 0] > $start + $reach} break
            lappend ys [lindex $point 1]
        }
        set low [tcl::mathfunc::min {*}$ys]
        set high [tcl::mathfunc::max {*}$ys]
        set half [expr {($high - $low) / 2}]
        set fits [expr {$half >= $radius ? 0.0 : 2 * sqrt($radius * $radius - $half * $half)}]
        if {$fits >= $reach - 1e-6} break
        set reach $fits
    }
    return [list $reach [expr {($low + $high) / 2}]]
}

# Boxes that a group may not overlap: fixed cells (taps, macros with their
# halo) and hard placement blockages.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set halo 0
        if {[[$inst getMaster] isBlock]} { set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}] }
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # The logic in a narrow channel between two macros meets their pins, and
    # a group there takes the sites that it needs most (the table's read path
    # lost 29 ps at the top when groups stood in its channels). The space
    # between two macros that face each other across less than
    # spare_macro_channel is kept free of spares, and so are the channel's
    # mouths for half that distance.
    set channel [expr {round($::spare_macro_channel * [$block getDbUnitsPerMicron])}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    foreach a $macros {
        foreach b $macros {
            if {[$b xMin] < [$a xMax] || [$b xMin] - [$a xMax] > $channel} continue
            set bottom [expr {max([$a yMin], [$b yMin])}]
            set top [expr {min([$a yMax], [$b yMax])}]
            if {$top > $bottom} { lappend boxes [list [$a xMax] [expr {$bottom - $channel / 2}] [$b xMin] [expr {$top + $channel / 2}]] }
        }
    }
    return $boxes
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} { return 1 }
    }
    return 0
}

# The group's cells in order, dealt into spare_group_rows stacked rows of
# about equal width. Returns each cell's row index and the widest row, in
# sites.
proc spare_row_split {masters site_width} {
    set total 0
    foreach master $masters { incr total [expr {[$master getWidth] / $site_width}] }
    set share [expr {double($total) / $::spare_group_rows}]
    set rows {}
    set row 0
    set used 0
    set widths [lrepeat $::spare_group_rows 0]
    foreach master $masters {
        set sites [expr {[$master getWidth] / $site_width}]
        if {$used > 0 && $used + $sites / 2.0 > $share * ($row + 1) && $row < $::spare_group_rows - 1} { incr row }
        lappend rows $row
        lset widths $row [expr {[lindex $widths $row] + $sites}]
        incr used $sites
    }
    return [list $rows [tcl::mathfunc::max {*}$widths]]
}

# Rows stacked without a gap, searched outwards from the target, and the
# free place nearest to it taken. Returns the rows, lowest first, the first
# site and the group's box.
proc find_spare_site {target width keepouts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round([lindex $target 0] * $dbu)}]
    set y [expr {round([lindex $target 1] * $dbu)}]
    set all_rows [$block getRows]
    set by_distance [lsort -integer -index 0 [lmap row $all_rows {
        list [expr {abs([[$row getBBox] yMin] - $y)}] $row
    }]]
    set best ""
    foreach entry $by_distance {
        if {$best ne "" && [lindex $entry 0] > $best} break
        set stack [list [lindex $entry 1]]
        while {[llength $stack] < $::spare_group_rows} {
            set below [[lindex $stack end] getBBox]
            set next ""
            foreach row $all_rows {
                set box [$row getBBox]
                if {[$box yMin] == [$below yMax] && [$box xMax] > [$below xMin] && [$box xMin] < [$below xMax]} {
                    set next $row
                    break
                }
            }
            if {$next eq ""} break
            lappend stack $next
        }
        if {[llength $stack] < $::spare_group_rows} continue
        set site [[lindex $stack 0] getSpacing]
        set span [expr {$width * $site}]
        set left [tcl::mathfunc::max {*}[lmap row $stack { [$row getBBox] xMin }]]
        set right [tcl::mathfunc::min {*}[lmap row $stack { [$row getBBox] xMax }]]
        set bottom [[[lindex $stack 0] getBBox] yMin]
        set top [[[lindex $stack end] getBBox] yMax]
        set start [expr {$left + (($x - $span / 2 - $left) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set found ""
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site}]
                if {$x0 < $left || $x0 + $span > $right} continue
                set box [list $x0 $bottom [expr {$x0 + $span}] $top]
                if {![overlaps $box $keepouts]} {
                    set found [list $stack $x0 $box]
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} continue
        set box [lindex $found 2]
        set gap [expr {hypot(([lindex $box 0] + [lindex $box 2]) / 2.0 - $x, ([lindex $box 1] + [lindex $box 3]) / 2.0 - $y)}]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set chosen $found
        }
    }
    if {$best ne ""} { return $chosen }
    error "spares: no room for a group near [lindex $target 0] [lindex $target 1]"
}

proc input_terms {master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { lappend terms [$mterm getName] }
    }
    return $terms
}

# Every input of a group hangs on its tie cell. The flop's clock joins the
# core clock net, so that the tree reaches it.
proc place_spare_group {number target keepouts clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name [format spare_%02d $number]
    set masters {}
    foreach {role cell} $::spare_group { lappend masters [$db findMaster $cell] }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [spare_row_split $masters $site_width] row_of width
    lassign [find_spare_site $target $width $keepouts] stack x0 box

    set low [odb::dbNet_create $block ${name}_low]
    set ends [lrepeat [llength $stack] $x0]
    foreach {role cell} $::spare_group master $masters index $row_of {
        set row [lindex $stack $index]
        set x [lindex $ends $index]
        lset ends $index [expr {$x + [$master getWidth]}]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED

        if {[string match TIELO* $cell]} {
            [$inst getFirstOutput] connect $low
            $inst setDoNotTouch 1
            continue
        }
        foreach term [input_terms $master] {
            if {$term eq "CLK"} {
                [$inst findITerm $term] connect $clock_net
            } else {
                [$inst findITerm $term] connect $low
            }
        }
        if {![string match SDF* $cell]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    return $box
}

# Half the diagonal of a group's box (um), from its cells and rows
proc spare_group_half_diagonal {} {
    set db [ord::get_db]
    set row [lindex [[ord::get_db_block] getRows] 0]
    set masters [lmap {role cell} $::spare_group { $db findMaster $cell }]
    lassign [spare_row_split $masters [[$row getSite] getWidth]] row_of width
    set across [microns [expr {$width * [[$row getSite] getWidth]}]]
    set up [microns [expr {$::spare_group_rows * [[$row getSite] getHeight]}]]
    return [expr {hypot($across, $up) / 2}]
}

# One more group at $target, kept out of the later groups' sites and counted
# in insert_spares' own number, keepouts and boxes.
proc add_spare_group {target} {
    upvar 1 number number keepouts keepouts boxes boxes clock_net clock_net
    set box [place_spare_group $number $target $keepouts $clock_net]
    lappend keepouts $box
    lappend boxes $box
    incr number
    return $box
}

# Groups go first in bands. Then, while some logic lies farther than
# spare_reach_planned from every whole group, one more goes at the centroid
# of the far logic around the first such point, taken as wide as still
# leaves that point within reach of the free sites found for it.
proc insert_spares {} {
    set block [ord::get_db_block]
    set points [logic_points]
    set keepouts [spare_keepouts]
    set clock_net [[$block findBTerm $::spare_clock_port] getNet]
    set boxes {}
    set number 0
    set radius [expr {$::spare_reach_planned - [spare_group_half_diagonal]}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters [lmap {role cell} $::spare_group { [ord::get_db] findMaster $cell }]
    set width [lindex [spare_row_split $masters $site_width] 1]
    # A level may name registers that a late change is likely to touch
    # (spare_dense). Each pattern gets a group of its own at the centroid of
    # its registers, in place of the band group nearest to it.
    set targets [band_targets $points $radius]
    set dense {}
    if {[info exists ::spare_dense]} {
        foreach pattern $::spare_dense {
            set found {}
            foreach inst [$block getInsts] {
                if {![string match $pattern [$inst getName]]} continue
                if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
                set box [$inst getBBox]
                lappend found [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
            if {![llength $found]} { error "spares: no register matches $pattern" }
            set centre [centroid $found]
            set nearest [lindex [lsort -real -index 0 [lmap target $targets { list [distance $target $centre] $target }]] 0]
            if {[lindex $nearest 0] <= $radius} {
                set targets [lsearch -all -inline -not -exact $targets [lindex $nearest 1]]
            }
            lappend dense [list $centre $pattern [llength $found]]
        }
    }
    foreach entry $dense {
        lassign $entry centre pattern count
        puts [format "spares: group %02d at the %d registers of %s" $number $count $pattern]
        add_spare_group $centre
    }
    foreach target $targets {
        add_spare_group $target
    }
    set grid_groups $number

    set far {}
    foreach point $points {
        if {[group_distance $point $boxes] > $::spare_reach_planned} { lappend far $point }
    }
    while {[llength $far]} {
        set seed [lindex $far 0]
        foreach share {1.0 0.5 0.0} {
            set cluster {}
            foreach point $far {
                if {[distance $point $seed] <= $share * $::spare_reach_planned} { lappend cluster $point }
            }
            set target [centroid $cluster]
            if {[distance $target $seed] > $radius} continue
            set box [lindex [find_spare_site $target $width $keepouts] 2]
            if {[group_distance $seed [list $box]] <= $::spare_reach_planned} break
        }
        set box [add_spare_group $target]
        if {[group_distance $seed [list $box]] > $::spare_reach_planned} {
            error "spares: group $number, aimed at $target, lands at [lmap value $box { microns $value }], [format %.1f [group_distance $seed [list $box]]] um from the logic at $seed that it was meant for"
        }
        set still {}
        foreach point $far {
            if {[group_distance $point [list $box]] > $::spare_reach_planned} { lappend still $point }
        }
        set far $still
    }
    global_connect
    set count [expr {$number * [llength $::spare_group] / 2}]
    puts "spares: $number groups ($grid_groups in bands and at named registers) of [expr {[llength $::spare_group] / 2}] cells, $count cells, for [llength $points] placed cells and pins"
}

# Reach at the ECO
# Repair and hold cells land where their nets need them, and one can stand
# beyond the groups' reach although the plan covered every cell and pin that
# global placement knew: on release 1.6's candidate a top repair buffer
# driving a partition input at the partition's corner (rebuffer204) stood
# 30.5 um from the nearest whole group, against spare_reach of 30. Before
# each legalization of the ECO, every placed cell farther than spare_reach
# less spare_reach_pull from every whole group is moved straight towards the
# nearest group's middle until it lies spare_reach_pull inside the reach, as
# check-spares measures it (to the farthest corner of the group's box); its
# nets are routed anew. Returns the number of cells moved.
proc spare_group_boxes {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_\w+$} [$inst getName] -> number]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $number]} {
            lassign [dict get $boxes $number] x0 y0 x1 y1
            dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [dict values $boxes]
}

proc pull_into_reach {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {($::spare_reach - $::spare_reach_pull) * $dbu}]
    set inside [expr {($::spare_reach - 2 * $::spare_reach_pull) * $dbu}]
    set boxes [spare_group_boxes]
    if {![llength $boxes]} { error "spares: no spare group to measure the reach from" }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [regexp {^spare_\d+_} [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set best ""
        foreach group $boxes {
            lassign $group x0 y0 x1 y1
            set reach [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
            if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $group] }
        }
        lassign $best reach group
        if {$reach <= $limit} continue
        lassign $group x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set gap [expr {hypot($cx - $x, $cy - $y)}]
        set step [expr {min($gap, $reach - $inside)}]
        set dx [expr {round(($cx - $x) * $step / $gap)}]
        set dy [expr {round(($cy - $y) * $step / $gap)}]
        lassign [$inst getLocation] lx ly
        puts [format "spares: %s %.1f um from the nearest whole group, moved by %.1f um" [$inst getName] \
            [expr {$reach / $dbu}] [expr {hypot($dx, $dy) / $dbu}]]
        $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        incr moved
    }
    return $moved
}
