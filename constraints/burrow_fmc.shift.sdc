# burrow_fmc, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Shift holds the scan enable high, so every scan flop loads its neighbour and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses both reset synchronizers, so the tester drives the resets
# of both domains straight from rst_n and ring_rst_n.
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core ports, at 30 % of the shift period
set core_in [get_ports {rst_n evict?_valid evict?_tile[*] evict?_sector[*] evict?_last evict?_be[*] evict?_data[*] fab_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set core_out [get_ports {evict?_ready fab_valid fab_addr[*] fab_be[*] fab_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# ring ports, at 30 % of the shift period
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_out_ready scan_in[8]}]
set_input_delay {*}$ring_outside -max 3000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[8]}]
set_output_delay {*}$ring_outside -max 3000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# reset synchronizers
# test_mode selects the raw resets past both fmc_reset_sync, whose two stages
# then feed nothing that shift or capture uses, so their release against the
# shift clocks is not checked.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_cells {u_core_reset/stage* u_ring_reset/stage*}]

# crossings between clk and ring_clk
# The two shift clocks come from separate tester channels with no phase
# relation, and no chain crosses between them. Each reset reaches the other
# domain's fmc_sync in the bridge, and the bridge's toggles and held words
# still join the domains, so these paths keep the bound of one shift period
# and have no hold check.
set core_sync [get_cells {u_bridge.u_cfg_req_sync.meta* u_bridge.u_sts_ack_sync.meta* u_bridge.u_ring_reset_sync.meta*}]
set ring_sync [get_cells {u_bridge.u_cfg_ack_sync.meta* u_bridge.u_sts_req_sync.meta* u_bridge.u_core_reset_sync.meta*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# The configuration and status words wait in u_bridge.cfg_hold and
# u_bridge.sts_hold until their handshakes pass, under the same bound.
set config_hold [get_cells {u_bridge.cfg_hold*}]
set status_hold [get_cells {u_bridge.sts_hold*}]
set_max_delay 10000 -ignore_clock_latency -from $config_hold -to [get_clocks clk]
set_false_path -hold -from $config_hold -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from $status_hold -to [get_clocks ring_clk]
set_false_path -hold -from $status_hold -to [get_clocks ring_clk]
