# Top floorplan targets, held against a DEF of burrow_fmc: outline, partition
# row and channels, table macros, pin edges, the M7 reservation and the
# withdrawn macro. Runs in openroad with OUT_DIR, KIT_DIR and EXTRA_LEFS set;
# CHECK_DEF names another DEF to check.

set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$out/place.def"}]

source flow/settings.tcl
source flow/burrow_fmc/settings.tcl

# targets
set aspect_range {2.5 3.5}
set channel_most 12.0
set south_gap_most 10.0
set clock_off_centre_most 20.0
set table_off_centre_most 5.0
set withdrawn {fakeram7_2048x39}
set pin_edges {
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

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}
proc judge {good text} {
    if {$good} { pass $text } else { fail $text }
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
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# outline
set aspect [expr {$die_width / $die_height}]
judge [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "outline %.2f x %.2f um, %.2f:1 (planned about 3:1)" $die_width $die_height $aspect]

# withdrawn macro
set named {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $withdrawn} { lappend named [$inst getName] }
}
judge [expr {[llength $named] == 0}] "withdrawn macros: [llength $named] instances[expr {[llength $named] ? " ([lrange $named 0 3])" : ""}]"

# partitions
set partitions {}
foreach name $partition_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        fail "no $partition_master instance $name"
        continue
    }
    lappend partitions $inst
}
if {[llength $partitions] == [llength $partition_names]} {
    set bottom [[[lindex $partitions 0] getBBox] yMin]
    set row_ok 1
    set previous ""
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box yMin] != $bottom || [$inst getOrient] ne "R0"} { set row_ok 0 }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            judge [expr {$gap > 0 && $gap <= $channel_most}] \
                [format "channel %s to %s %.3f um (at most %.1f)" [$previous getName] [$inst getName] $gap $channel_most]
            # plain: nothing but wires between the partitions
            set inside 0
            foreach cell [$block getInsts] {
                if {[[$cell getMaster] isBlock]} continue
                set cbox [$cell getBBox]
                if {[$cbox xMax] > [[$previous getBBox] xMax] && [$cbox xMin] < [$box xMin]
                    && [$cbox yMax] > [$box yMin] && [$cbox yMin] < [$box yMax]} { incr inside }
            }
            judge [expr {$inside == 0}] "channel [$previous getName] to [$inst getName] holds $inside cells"
        }
        set previous $inst
    }
    judge $row_ok "partitions [join $partition_names {, }] upright in one row, west to east"
    judge [expr {[um [expr {$bottom - [$die yMin]}]] <= $south_gap_most}] \
        [format "partition row %.3f um above the south edge (at most %.1f)" [um [expr {$bottom - [$die yMin]}]] $south_gap_most]
}

# pin edges
proc edge_of {box} {
    set die $::die
    set gaps [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    foreach {edge gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $edge; set least $gap }
    }
    return $best
}
set wrong {}
set counted 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set pins [$port getBPins]
    if {![llength $pins]} { lappend wrong "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set edge [edge_of $box]
    set planned ""
    foreach {pattern want} $pin_edges {
        if {[string match $pattern $name]} { set planned $want; break }
    }
    incr counted
    if {$planned eq ""} { lappend wrong "$name has no planned edge"; continue }
    if {$edge ne $planned} { lappend wrong "$name on the $edge edge, planned $planned"; continue }
    # an eviction pin lies under its own partition
    if {[regexp {^evict([0-3])_} $name -> slice] && [llength $partitions] == 4} {
        set pbox [[lindex $partitions $slice] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [$pbox xMin] || $x > [$pbox xMax]} { lappend wrong "$name is not under [[lindex $partitions $slice] getName]" }
    }
    if {$name in {clk rst_n}} {
        set off [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
        if {$off > $clock_off_centre_most} { lappend wrong [format "%s %.1f um off the centre" $name $off] }
    }
}
judge [expr {[llength $wrong] == 0}] "pin edges: $counted signal pins, [llength $wrong] misplaced"
foreach line [lrange $wrong 0 9] { puts "       $line" }

# table macros
# Pins of fakeram_256x64 are on the master's west edge, so an upright bank
# faces west and a mirrored one faces east.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $macro_owner [$inst getName]]} { lappend banks $inst }
}
judge [expr {[llength $banks] == 8}] "[llength $banks] table macros (planned 8)"
if {[llength $banks] == 8} {
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    set bottom [[[lindex $banks 0] getBBox] yMin]
    set one_row 1
    foreach inst $banks {
        if {[[$inst getBBox] yMin] != $bottom} { set one_row 0 }
    }
    set strip_ok [expr {[llength $partitions] == 4 && $bottom >= [[[lindex $partitions 0] getBBox] yMax]}]
    judge [expr {$one_row && $strip_ok}] "table macros in one row in the north strip"
    set facing_ok 1
    foreach {west east} $banks {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            set facing_ok 0
            fail "pair [$west getName] [$west getOrient], [$east getName] [$east getOrient]: pins do not face each other"
            continue
        }
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        pass [format "pair %s and %s face a %.2f um channel" [$west getName] [$east getName] $gap]
    }
    judge $facing_ok "table macros in mirrored pairs"
    set row_centre [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax]) / 2}]
    set off [um [expr {abs($row_centre - ([$die xMin] + [$die xMax]) / 2)}]]
    judge [expr {$off <= $table_off_centre_most}] [format "table row %.2f um off the centre (at most %.1f)" $off $table_off_centre_most]
}

# M7 reservation
# Every third track of the layer's grid carries a blockage over the whole die
# height, and no supply strap of ours touches a reserved track. The vias on
# the straps are no wider than the straps.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    fail "no $reserved_layer tracks"
} else {
    lassign [$grid getGridPatternX 0] origin count step
    set half [expr {[$layer getWidth] / 2}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        for {set track [expr {int(ceil(double([$box xMin] + $half - $origin) / $step))}]} \
            {$origin + $track * $step <= [$box xMax] - $half} {incr track} {
            dict set blocked $track 1
        }
    }
    set missing 0
    for {set track 0} {$track < $count} {incr track $reserved_every} {
        if {![dict exists $blocked $track]} { incr missing }
    }
    set share [expr {double([dict size $blocked]) / $count}]
    judge [expr {$missing == 0 && $share >= 1.0 / $reserved_every - 1e-3}] \
        [format "%s: %d of %d tracks reserved (%.1f %%), %d of every third missing" \
            $reserved_layer [dict size $blocked] $count [expr {100 * $share}] $missing]

    set touching 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set first [expr {int(ceil(double([$box xMin] - $half - $origin) / $step))}]
                for {set track $first} {$origin + $track * $step - $half < [$box xMax]} {incr track} {
                    if {$track % $reserved_every == 0} { incr touching; break }
                }
            }
        }
    }
    judge [expr {$touching == 0}] "$reserved_layer: $touching supply shapes on reserved tracks"
}

if {$failures} {
    puts "top floorplan check: $failures failures"
    exit 1
}
puts "top floorplan check: all targets met"
