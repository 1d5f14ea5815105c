# ECO stage on the routed database: repair of what extraction shows, then an
# incremental global and detailed route of the touched nets

source flow/common.tcl
source flow/checks.tcl

load_stage_corners route $repair_corners
read_constraints_on_wires extracted
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
report_stage eco_before none
source flow/spares.tcl

# Legalization, with every cell pulled within the spare groups' reach first
# (flow/spares.tcl), for up to three rounds, since the legalizer can push a
# pulled cell back out by a site or a row
proc legalize_in_reach {} {
    for {set round 1} {$round <= 3} {incr round} {
        set moved [pull_into_reach]
        detailed_placement
        if {!$moved} break
    }
}

# The fill, detailed route and checks after each incremental global route,
# then the stage saved and extracted again
proc route_eco {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::out/reports/eco.drc.rpt -verbose 1
    hook after_detailed_route
    check_supplies
    save_stage eco
    write_verilog $::out/eco.v
    estimate_wires extracted
}

# repair
# Fillers come out so that new and resized cells find room. repair_timing
# keeps the routes of the nets it leaves alone.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold eco
level_hook eco
source flow/spare_clocks.tcl
retune_spare_clocks routed

# Power recovery
# A level that names recover_power_percent gives back the setup slack beyond
# its margin in smaller and slower cells, on the extracted wires (the top
# since release 1.5; flow/burrow_fmc/settings.tcl says why).
if {[info exists recover_power_percent]} {
    repair_timing -recover_power $recover_power_percent -setup_margin $setup_margin
}

# The level's clock edits move launch and capture after the first repair:
# at the top, fabric output paths launched from leaves that the edits left
# late ended at +103 ps, under the setup margin, with BUFx2 slew buffers on
# their wires. Setup and hold are repaired once more on the edited clocks.
repair_timing -setup -setup_margin $setup_margin
repair_hold eco
legalize_in_reach
global_route -end_incremental
route_eco

# second round
# Repairs made on estimates in the level's own steps (the top's clock leaf
# splits) can read short once routed and extracted, so hold below the margin
# on the extracted wires gets one more round.
set hold_worst [worst_slack -min]
if {$hold_worst < $hold_margin} {
    puts "eco: hold [format %.1f $hold_worst] ps on extracted wires, under the $hold_margin ps margin, one more round"
    remove_fillers
    global_route -start_incremental
    repair_hold eco
    legalize_in_reach
    global_route -end_incremental
    route_eco
}

# A level's own clock edits, made on global-route estimates, judged again on
# the extraction of the routed edits (flow/LEVEL/eco_extracted.tcl).
level_hook eco_extracted

# spare flop clocks on the extracted wires
# The first sizing works on the global-route estimates that the level's
# clock edits leave, and at the top the flops then came out up to 15 ps off
# it. The chains are sized again on the extraction, and rerouted where a cell
# changed.
remove_fillers
global_route -start_incremental
if {[retune_spare_clocks extracted]} {
    legalize_in_reach
    global_route -end_incremental
    route_eco
} else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
}

# detours
# In a crowded spot the incremental route can take a changed net far round:
# two repair buffers 24 um apart at the top's strip edge were joined by
# 240 um of wire (211 ps), and setup fell from +139 to +47 ps. Signal nets
# routed longer than detour_ratio times their pins' half-perimeter plus
# detour_slack um are routed once more, on global routes that now see the
# finished layout.
proc detoured_nets {} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] placed x y
            if {$placed} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set length [expr {[[$net getWire] getLength] / $dbu}]
        if {$length > $::detour_ratio * $span + $::detour_slack} { lappend found [list $net $length $span] }
    }
    return $found
}

set detours [detoured_nets]
if {[llength $detours]} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $detours] 0 9] {
        lassign $entry net length span
        puts [format "eco: %s routed over %.0f um for a half-perimeter of %.0f um" [$net getName] $length $span]
    }
    puts "eco: [llength $detours] detoured nets routed again"
    remove_fillers
    global_route -start_incremental
    foreach entry $detours { odb::dbWire_destroy [[lindex $entry 0] getWire] }
    global_route -end_incremental
    route_eco
    puts "eco: [llength [detoured_nets]] nets still detoured"
}
report_stage eco none
