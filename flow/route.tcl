# Routing stage: global route without overflow, repair on its wires, fill,
# detailed route and extraction

source flow/common.tcl
source flow/checks.tcl

load_stage_corners cts $repair_corners
read_constraints_on_wires placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
level_hook route

# global route
# global_route stops with an error on any overflow left.
global_route -congestion_report_file $out/reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route none

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold route
detailed_placement
global_route -end_incremental
level_hook route_repair

estimate_parasitics -global_routing
report_stage global_route_repaired none
save_stage global_route

# Detailed routing starts only on a timing that is nearly met.
set worst [worst_slack -max]
if {$worst < $route_setup_limit} {
    error "route: setup misses by [format %.1f [expr {-$worst}]] ps on global routes, over the [expr {-$route_setup_limit}] ps that detailed routing may start from"
}

# fill
# Fill goes in before detailed routing, so that the router sees the decap
# cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/reports/route.drc.rpt -verbose 1
hook after_detailed_route
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
write_verilog $out/route.v

estimate_wires extracted
report_stage route none
