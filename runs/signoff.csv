name,figure,value
burrow_fmc,bench_cycles_per_sector,1.864
burrow_fmc,bench_descriptors_per_writeback_beat,15.78
burrow_fmc,bench_mask_cycles_per_sector,3.86
burrow_fmc,bench_mask_victim_cycles_per_write,4.223
burrow_fmc,bench_min_tile_cycles_per_write,2.736
burrow_fmc,cell_area_um2,4773.7
burrow_fmc,core_area_um2,105480
burrow_fmc,die_area_um2,107076
burrow_fmc,excepted_endpoints,1396
burrow_fmc,exceptions,23
burrow_fmc,hold_slack_ns,0.010264
burrow_fmc,max_delays_ns,11
burrow_fmc,period_ns,1
burrow_fmc,power_mw,222.403
burrow_fmc,setup_slack_ns,0.144307
burrow_fmc,synth_cells,16255
burrow_fmc,timed_endpoints,31654
burrow_fmc,wire_length_um,595364
burrow_fmc_1100,bench_cycles_per_sector,1.864
burrow_fmc_1100,bench_descriptors_per_writeback_beat,15.78
burrow_fmc_1100,bench_mask_cycles_per_sector,3.86
burrow_fmc_1100,bench_mask_victim_cycles_per_write,4.223
burrow_fmc_1100,bench_min_tile_cycles_per_write,2.736
burrow_fmc_1100,cell_area_um2,4773.7
burrow_fmc_1100,core_area_um2,105480
burrow_fmc_1100,die_area_um2,107076
burrow_fmc_1100,excepted_endpoints,1396
burrow_fmc_1100,exceptions,23
burrow_fmc_1100,hold_slack_ns,0.010264
burrow_fmc_1100,max_delays_ns,10.909
burrow_fmc_1100,period_ns,0.909
burrow_fmc_1100,power_mw,231.996
burrow_fmc_1100,setup_slack_ns,0.081735
burrow_fmc_1100,synth_cells,16255
burrow_fmc_1100,timed_endpoints,31654
burrow_fmc_1100,wire_length_um,595364
fmc_slice,bench_cycles_per_sector,1.864
fmc_slice,bench_descriptors_per_writeback_beat,15.78
fmc_slice,bench_mask_cycles_per_sector,3.86
fmc_slice,bench_mask_victim_cycles_per_write,4.223
fmc_slice,bench_min_tile_cycles_per_write,2.736
fmc_slice,cell_area_um2,4647.55
fmc_slice,core_area_um2,14499.8
fmc_slice,die_area_um2,15558.9
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.009217
fmc_slice,period_ns,1
fmc_slice,power_mw,37.401
fmc_slice,setup_slack_ns,0.118585
fmc_slice,synth_cells,23393
fmc_slice,timed_endpoints,37921
fmc_slice,wire_length_um,185259
fmc_slice_1100,bench_cycles_per_sector,1.864
fmc_slice_1100,bench_descriptors_per_writeback_beat,15.78
fmc_slice_1100,bench_mask_cycles_per_sector,3.86
fmc_slice_1100,bench_mask_victim_cycles_per_write,4.223
fmc_slice_1100,bench_min_tile_cycles_per_write,2.736
fmc_slice_1100,cell_area_um2,4647.55
fmc_slice_1100,core_area_um2,14499.8
fmc_slice_1100,die_area_um2,15558.9
fmc_slice_1100,excepted_endpoints,0
fmc_slice_1100,exceptions,1
fmc_slice_1100,hold_slack_ns,0.009217
fmc_slice_1100,period_ns,0.909
fmc_slice_1100,power_mw,39.033
fmc_slice_1100,setup_slack_ns,0.063985
fmc_slice_1100,synth_cells,23393
fmc_slice_1100,timed_endpoints,37921
fmc_slice_1100,wire_length_um,185259
