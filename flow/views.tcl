# Views of a level for the level above, from its routed or its placed
# database: the abstract and one timing model for the corner in CORNER. Each
# corner runs in a session of its own, since a model written with several
# corners loaded takes the slow clock-to-output everywhere.

source flow/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
if {$stage eq "final"} {
    read_timing $corner
    read_db $out/final/$level.odb
} else {
    load_stage $stage $corner
}

# The model is timed without the port drivers, which would otherwise count
# into every arc (the clock port's driver too), and without uncertainty,
# which the level above applies itself. The derates stay: the level above
# derates a model's delay arcs but never its setup and hold arcs, which hold
# the block's own clock and data paths, and without them those arcs read up
# to 24 ps optimistic against flat timing (make view-arcs).
set source [open constraints/$level.func.sdc]
set filtered [open $views/$level.$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)\M} $line]} continue
    puts $filtered $line
}
close $source
close $filtered

# The SPEF goes in ahead of the constraints, since the port budgets take the
# mean clock arrival when the SDC is read.
set ::clock_tree_built [expr {$stage ne "place"}]
if {$stage eq "final"} { read_spef $out/final/${level}_$corner.spef }
read_sdc $views/$level.$corner.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The model's max_clock_tree_path holds the latest late arrival at a
# register or SRAM clock pin and min_clock_tree_path the earliest early one,
# both without the derate (scripts/trace_model_clock.tcl), and the tree
# builder above lands the clock pin by the first. The spare flops lie inside
# the registers' window (flow/cts.tcl), so they set neither. The registers'
# mean latency, midway between early and late, is written beside the model
# for the level above to balance on (0 before the tree).
set latency [open $views/${level}_$corner.latency w]
puts $latency [format "%.2f" [mean_clock_arrival clk $corner]]
close $latency
if {$corner eq "SS"} {
    # The top may not route over a partition below M7, so every layer the
    # partition uses is blocked whole outside its pins.
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
