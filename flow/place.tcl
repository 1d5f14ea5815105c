# Placement stage: timing-driven global placement, scan stitching, repair and
# legalization

source flow/common.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/spares.tcl

load_stage floorplan
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
hook before_place

# global placement
global_placement -timing_driven -density $place_density
save_stage global_place

# scan chains, stitched by where the flops landed
source flow/$level/chains.tcl
stitch_scan_chains [scan_chain_plan [scan_flops]]

# port buffers
# Every port that switches gets a buffer of its own beside its pin, as the
# electrical check at sign-off asks.
buffer_ports -inputs -outputs

# spare cells
# They go in after the chains, so that no chain holds a spare flop, and after
# the port buffers, so that those are placed logic too, but before any
# repair, which must then work around them.
insert_spares
read_constraints func

# The scan enable reaches every scan flop and clock gate, so it gets its own
# buffer tree ahead of the general repair.
set_max_fanout $scan_enable_fanout [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
hook after_repair

# setup repair before legalization, while the cells can still move freely
repair_timing -setup -setup_margin $place_setup_margin
hook after_repair_timing
level_hook place_repair

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
hook after_legalize

check_constraints
check_macros_legal
check_supplies
report_stage place
write_verilog $out/place.v
save_stage place
