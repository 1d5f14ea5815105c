# Metal change stage: a change of function on the routed top made by spare
# cells that the base already holds, with only the changed nets routed again

source flow/common.tcl
source flow/checks.tcl
source flow/metal_spares.tcl
source flow/final.tcl

# Steps and options that only one layout tool offers for this stage live in
# a folder of their own beside that tool's make include (METAL_HOOKS).
proc metal_hook {name} {
    if {![info exists ::env(METAL_HOOKS)]} return
    set script $::env(METAL_HOOKS)/$name.tcl
    if {[file exists $script]} { source $script }
}
set ::metal_route_options {}
metal_hook options

set base $::env(METAL_BASE_DB)
set change $::env(METAL_CHANGE)
set started [clock seconds]

read_timing SS
read_db $base
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# change
next_state::record
global_route -start_incremental
source $change
spares::settle
next_state::compare

# held nets
# The router moves other nets' wires to make way for new ones, so every
# other routed net is held for the route: its wire is taken off the net and
# kept, and its shapes stand in as special wires, which the routers neither
# route nor move. Afterwards the special wires go and each net gets its own
# wire back.
foreach net $spares::changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held $net $wire $special
}
puts "metal change: [expr {[llength $held] / 3}] nets held"

# route
global_route -end_incremental
detailed_route -output_drc $out/reports/metal_change.drc.rpt -verbose 1 {*}$::metal_route_options

metal_hook mend_route

foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# checks
# Only wiring may change: the cell count stays, every net is connected, the
# whole layout is free of rule violations and antenna faults.
if {[llength [$block getInsts]] != $cells_before} {
    error "metal change: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
}
metal_hook after_route
drt::check_drc -output_file $out/reports/metal_change.check.rpt
if {[file size $out/reports/metal_change.check.rpt]} { error "metal change: rule violations, see $out/reports/metal_change.check.rpt" }
check_antennas -report_file $out/reports/metal_change.antenna.rpt
if {[file size $out/reports/metal_change.antenna.rpt]} { error "metal change: antenna faults, see $out/reports/metal_change.antenna.rpt" }
set channel [open $out/reports/metal_change.nets w]
foreach net [lsort [lmap net $spares::changed { $net getName }]] { puts $channel $net }
close $channel
set channel [open $out/reports/metal_change.spares w]
foreach line $spares::report { puts $channel $line }
close $channel
set channel [open $out/reports/metal_change.registers w]
foreach name [lsort [array names next_state::expected [lindex $next_state::seeds 0],*]] {
    puts $channel [string map {\\ {}} [file dirname [lindex [split $name ,] 1]]]
}
close $channel

write_final_files
check_supplies
report_stage metal_change none
puts "metal change: [llength $spares::changed] nets changed, [llength $spares::used] spares used, [expr {[clock seconds] - $started}] s"
