# fmc_slice, functional mode (ps, fF)

# clk
# The core clock's period is the speed grade's, in ps: 1000 for the 1.0 GHz
# grade and 909 for the 1.1 GHz grade. Each sign-off configuration gives it
# to its modes, and the build to the flow (Makefile, FLOW_PERIOD_PS). The
# budgets that follow the top's eviction port and the scan ports are derived
# from it; the others follow the wires of the top floorplan (flow document,
# section "Partition port budgets").
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS (the core clock's period in ps) is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree this is the bare clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# eviction port, from the block's south pins: the top's 40 % of the period
# and 50 ps for the top's port buffer, its wire and margin
set evict_budget [expr {0.40 * $core_period + 50}]
set evict_in [get_ports {evict_valid evict_tile[*] evict_sector[*] evict_last evict_be[*] evict_data[*]}]
set_input_delay {*}$outside -max $evict_budget $evict_in
set_input_delay {*}$outside -min 0 $evict_in
set_output_delay {*}$outside -max $evict_budget [get_ports evict_ready]
set_output_delay {*}$outside -min 0 [get_ports evict_ready]

# egress port, to the fabric merge in the north strip
set egress_out [get_ports {egr_valid egr_tile[*] egr_sector[*] egr_last egr_data[*]}]
set_output_delay {*}$outside -max 350 $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max 500 [get_ports egr_ready]
set_input_delay {*}$outside -min 0 [get_ports egr_ready]

# descriptor requests and responses
set request_out [get_ports {desc_req_valid desc_req_tile[*] desc_req_slot[*] desc_req_planes[*] desc_req_state[*]}]
set_output_delay {*}$outside -max 350 $request_out
set_output_delay {*}$outside -min 0 $request_out
set response_in [get_ports {desc_rsp_valid desc_rsp_slot[*] desc_rsp_status[*] desc_rsp_credit}]
set_input_delay {*}$outside -max 300 $response_in
set_input_delay {*}$outside -min 0 $response_in

# configuration and status
set config_in [get_ports {cfg_enable cfg_flush}]
set_input_delay {*}$outside -max 500 $config_in
set_input_delay {*}$outside -min 0 $config_in
set status_out [get_ports {sts_idle sts_drop sts_force sts_close}]
set_output_delay {*}$outside -max 500 $status_out
set_output_delay {*}$outside -min 0 $status_out

# reset
# The reset drops evict_ready through logic alone, so it gets a tighter budget
# than the configuration.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# The shift paths stay timed at the core clock here, at half its period, so
# that the flow repairs their hold in this mode too.
set scan_budget [expr {0.50 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
