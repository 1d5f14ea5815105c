# Views of a placed level for the level above: the abstract and one timing
# model for the corner in CORNER. Each corner runs in a session of its own,
# since a model written with several corners loaded takes the slow
# clock-to-output everywhere.

source flow/common.tcl

set corner $::env(CORNER)
load_stage place $corner

# The model is timed without the port drivers, which would otherwise count
# into every arc (the clock port's driver too), and without derates and
# uncertainty, which the level above applies to the model's arcs itself.
set source [open constraints/$level.func.sdc]
set filtered [open $out/views/$level.views.sdc w]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)\M} $line]} continue
    puts $filtered $line
}
close $source
close $filtered

read_sdc $out/views/$level.views.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out/views/${level}_$corner.lib
if {$corner eq "SS"} {
    # The top may not route over a partition below M7, so every layer the
    # partition uses is blocked whole outside its pins.
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
