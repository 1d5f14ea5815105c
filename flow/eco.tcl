# ECO stage on the routed database: repair of what extraction shows, then an
# incremental global and detailed route of the touched nets

source flow/common.tcl
source flow/checks.tcl

load_stage_corners route $repair_corners
read_constraints_on_wires extracted
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
report_stage eco_before none

# repair
# Fillers come out so that new and resized cells find room. repair_timing
# keeps the routes of the nets it leaves alone.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold eco
level_hook eco
detailed_placement
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
hook after_detailed_route
check_supplies

save_stage eco
write_verilog $out/eco.v
estimate_wires extracted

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
    detailed_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/reports/eco.drc.rpt -verbose 1
    hook after_detailed_route
    check_supplies
    save_stage eco
    write_verilog $out/eco.v
    estimate_wires extracted
}
report_stage eco none
