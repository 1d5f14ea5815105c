# Trial route of chip wires over a level's abstract, one on every reserved track

set level $::env(LEVEL)
set out $::env(TRIAL_DIR)
set problems {}

foreach lef [concat $::env(TECH_LEF) $::env(SITE_LEF) $::env(TRIAL_LEF)] { read_lef $lef }
read_liberty $::env(TRIAL_LIB)

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $level]
if {$master eq "NULL"} { error "trial_route: no macro $level in $::env(TRIAL_LEF)" }
set layer [$tech findLayer $::env(TRIAL_LAYER)]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    error "trial_route: $::env(TRIAL_LAYER) is not a vertical routing layer"
}
set sites {}
foreach lib [$db getLibs] {
    foreach site [$lib getSites] {
        if {[$site getClass] eq "CORE"} { dict set sites [$site getName] $site }
    }
}
if {[dict size $sites] != 1} { error "trial_route: [dict size $sites] core sites in $::env(SITE_LEF), not one" }
set site [lindex [dict values $sites] 0]

# reserved tracks of the routed level
set origin ""
set channel [open $::env(TRIAL_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp "^TRACKS X (-?\\d+) DO (\\d+) STEP (\\d+) LAYER [$layer getName] ;" $line -> origin count step]} break
}
close $channel
if {$origin eq ""} { error "trial_route: no [$layer getName] tracks in $::env(TRIAL_DEF)" }
set every $::env(TRIAL_EVERY)

# parent die
# The block stands a few um inside the die, at a multiple of both the site
# width and the track pitch, so that it sits on the parent's site grid and
# its tracks fall on the parent's.
proc common_multiple {a b} {
    set x $a
    set y $b
    while {$y} { lassign [list $y [expr {$x % $y}]] x y }
    return [expr {$a / $x * $b}]
}
set margin [expr {round(3.0 * $dbu)}]
set grid_x [common_multiple [$site getWidth] $step]
set grid_y [$site getHeight]
set block_x [expr {$grid_x * (($margin + $grid_x - 1) / $grid_x)}]
set block_y [expr {$grid_y * (($margin + $grid_y - 1) / $grid_y)}]
set die_x [expr {[$master getWidth] + 2 * $block_x}]
set die_y [expr {[$master getHeight] + 2 * $block_y}]

# The parent is made in the database rather than read from a netlist, so
# the timer and the routers are told of it before any command uses it.
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] trial_route]
ord::design_created
source $::env(PLATFORM_DIR)/setRC.tcl
set die [list 0 0 [expr {double($die_x) / $dbu}] [expr {double($die_y) / $dbu}]]
initialize_floorplan -site [$site getName] -die_area $die -core_area $die
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign [[$block findTrackGrid $layer] getGridPatternX 0] parent_origin parent_count parent_step
if {$parent_step != $step || ($block_x + $origin - $parent_origin) % $step != 0} {
    error "trial_route: the parent's tracks at $parent_origin + $parent_step k miss the block's at $block_x + $origin + $step k"
}

place_inst -name u_block -cell $level -location [list [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}]] \
    -status FIRM
puts [format "trial_route: die %.3f x %.3f um, %s placed at (%.3f, %.3f) um, %s tracks at %.3f + %.3f k um" \
    [lindex $die 2] [lindex $die 3] $level [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}] \
    [$layer getName] [expr {double($parent_origin) / $dbu}] [expr {double($step) / $dbu}]]

# crossing nets
# Each net has a pin on the south and one on the north edge of the die, both
# on the same reserved track, so its shortest way runs straight over the block.
set half [expr {[$layer getWidth] / 2}]
set pin_length [expr {$step * int(ceil(double([$layer getArea]) / [$layer getWidth] / $step))}]
set crossings {}
for {set track 0} {$track < $count} {incr track $every} {
    set x [expr {$block_x + $origin + $track * $step}]
    set net [odb::dbNet_create $block cross_$track]
    foreach {end y direction} [list south 0 INPUT north [expr {$die_y - $pin_length}] OUTPUT] {
        set bterm [odb::dbBTerm_create $net cross_${track}_$end]
        $bterm setIoType $direction
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $pin_length}]
        $bpin setPlacementStatus FIRM
    }
    lappend crossings $net $x
}
set nets [expr {[llength $crossings] / 2}]
set first [expr {double([lindex $crossings 1] - $block_x) / $dbu}]
set last [expr {double([lindex $crossings end] - $block_x) / $dbu}]
puts [format "trial_route: %d nets, one on every reserved track from x %.3f to %.3f um of %s" $nets $first $last $level]

# route
# The global router wants a layer each way, so the crossing layer's
# neighbours are open to both routers. Its gcells take a net on every open
# track for overflow and send some nets round over other tracks, so it runs
# without a capacity limit and the detailed router, which holds each wire to
# the rules, places the wires on their tracks.
set level_of_layer [$layer getRoutingLevel]
set routing_layers [join [list [[$tech findRoutingLayer [expr {$level_of_layer - 1}]] getName] \
    [[$tech findRoutingLayer [expr {$level_of_layer + 1}]] getName]] -]
set_routing_layers -signal $routing_layers
file delete $out/route_drc.rpt
set start [clock milliseconds]
global_route -infinite_cap
detailed_route -output_drc $out/route_drc.rpt
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set violations [detailed_route_num_drvs]
write_def $out/trial_route.def

# violations
if {$violations != 0} { lappend problems "the detailed router leaves $violations violations" }
if {[catch {open $out/route_drc.rpt} channel]} {
    lappend problems "no violation report: $channel"
} else {
    set report [read $channel]
    close $channel
    if {[string trim $report] ne ""} {
        lappend problems "[regexp -all -line {^violation type:} $report] violations in $out/route_drc.rpt, which must be empty"
    }
}

# routed wires
# Every shape of a net must be a wire on the crossing layer and on the net's
# own track, and together they must run from pin to pin.
set off_track 0
set strays {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach {net x} $crossings {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend strays [$net getName]
        continue
    }
    set spans {}
    set stray 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape xMin] != $x - $half || [$shape xMax] != $x + $half} {
            incr stray
        } else {
            lappend spans [list [$shape yMin] [$shape yMax]]
        }
    }
    incr off_track $stray
    set reach $pin_length
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $reach} break
        set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$stray || $reach < $die_y - $pin_length} { lappend strays [$net getName] }
}
if {[llength $strays]} {
    lappend problems "[llength $strays] nets leave their track or do not cross, first [lrange $strays 0 4]"
}

foreach problem $problems { puts "problem: $problem" }
puts [format "trial_route: %d nets on %d of %d reserved %s tracks, x %.3f to %.3f um of %s, layers %s, %d violations, %d off-track wires, route %.1f s" \
    $nets $nets [expr {($count + $every - 1) / $every}] [$layer getName] $first $last $level $routing_layers \
    $violations $off_track $seconds]
if {[llength $problems]} { error "trial_route: [llength $problems] problems over the abstract of $level" }
puts "trial_route: every net crosses $level on its own reserved track"
