# burrow_fmc, functional mode (ps, fF)

# clk
# The core clock's period is the speed grade's, in ps: 1000 for the 1.0 GHz
# grade and 909 for the 1.1 GHz grade. Each sign-off configuration gives it
# to its modes, and the build to the flow (Makefile, FLOW_PERIOD_PS). The
# eviction and fabric port budgets are the grade's shares of it, and the
# bounds on the reset pins and the clock crossings are one period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS (the core clock's period in ps) is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The table SRAMs have only a typical view, so they carry twice the derate of
# the cells. The partitions have a view per corner and take the plain 5 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree this is the bare clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# eviction ports, south edge, 40 % of the core period
set evict_budget [expr {0.40 * $core_period}]
set evict_in [get_ports {evict?_valid evict?_tile[*] evict?_sector[*] evict?_last evict?_be[*] evict?_data[*]}]
set_input_delay {*}$core_outside -max $evict_budget $evict_in
set_input_delay {*}$core_outside -min 0 $evict_in
set_output_delay {*}$core_outside -max $evict_budget [get_ports evict?_ready]
set_output_delay {*}$core_outside -min 0 [get_ports evict?_ready]

# fabric port, north edge, 50 % of the core period
set fabric_budget [expr {0.50 * $core_period}]
set fabric_out [get_ports {fab_valid fab_addr[*] fab_be[*] fab_data[*]}]
set_output_delay {*}$core_outside -max $fabric_budget $fabric_out
set_output_delay {*}$core_outside -min 0 $fabric_out
set_input_delay {*}$core_outside -max $fabric_budget [get_ports fab_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fab_ready]

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay {*}$ring_outside -max 1800 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 1800 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan and test
# Chains 0 to 7 run on clk and chain 8 on ring_clk. The shift paths stay timed
# here at half of each clock's period, so that the flow repairs their hold.
set core_scan_budget [expr {0.50 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# scan_en is held low in functional operation. It reaches every scan flop
# and clock gate of both domains and all four partitions, 6,400 pins across
# the die, and changes only between shift and capture at the tester's pace,
# so no functional path starts there.
set_case_analysis 0 [get_ports scan_en]

# test_mode is held low in functional operation. Its only job is to bypass the
# reset synchronizers for scan, and timing that bypass here would add a false
# path from each reset pin to every register and to ring_in_ready.
set_case_analysis 0 [get_ports test_mode]

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through the
# fmc_reset_sync of their own domain, so they have no input delay. The chip
# drives them with no clock relation to the block, so they are bounded to one
# core period and have no hold check.
set reset_in [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# The test_mode bypass of each fmc_reset_sync is one AO22, so test_mode = 0
# cuts the raw reset's arc through it and everything behind the synchronizers
# sees the synchronized reset alone.

# crossings between clk and ring_clk
# Every path between the two clocks runs through the ring bridge: the request
# and acknowledge toggles and each domain's reset into the other domain's
# fmc_sync, and the configuration and status words that are held until the
# handshake is seen. A toggle needs two destination edges to pass the
# synchronizer, so one core period bounds the wire and logic ahead of it, and
# the held words are stable at least that long before they are captured.
# The clocks are asynchronous, so hold across them has no meaning.
set core_sync [get_cells {u_bridge.u_cfg_req_sync.meta* u_bridge.u_sts_ack_sync.meta* u_bridge.u_ring_reset_sync.meta*}]
set ring_sync [get_cells {u_bridge.u_cfg_ack_sync.meta* u_bridge.u_sts_req_sync.meta* u_bridge.u_core_reset_sync.meta*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# The configuration word is held in u_bridge.cfg_hold and the status word in
# u_bridge.sts_hold from before their request toggles until the acknowledge.
set config_hold [get_cells {u_bridge.cfg_hold*}]
set status_hold [get_cells {u_bridge.sts_hold*}]
set_max_delay $core_period -ignore_clock_latency -from $config_hold -to [get_clocks clk]
set_false_path -hold -from $config_hold -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $status_hold -to [get_clocks ring_clk]
set_false_path -hold -from $status_hold -to [get_clocks ring_clk]
