name,figure,value
burrow_fmc,bench_cycles_per_sector,1.872
burrow_fmc,bench_mask_cycles_per_sector,3.981
burrow_fmc,bench_min_tile_cycles_per_write,2.831
burrow_fmc,cell_area_um2,4407.52
burrow_fmc,core_area_um2,105480
burrow_fmc,die_area_um2,107076
burrow_fmc,excepted_endpoints,1396
burrow_fmc,exceptions,23
burrow_fmc,hold_slack_ns,0.00623
burrow_fmc,max_delays_ns,11
burrow_fmc,period_ns,1
burrow_fmc,power_mw,221.064
burrow_fmc,setup_slack_ns,0.106831
burrow_fmc,synth_cells,15223
burrow_fmc,timed_endpoints,30294
burrow_fmc,wire_length_um,546797
burrow_fmc_1100,bench_cycles_per_sector,1.872
burrow_fmc_1100,bench_mask_cycles_per_sector,3.981
burrow_fmc_1100,bench_min_tile_cycles_per_write,2.831
burrow_fmc_1100,cell_area_um2,4407.52
burrow_fmc_1100,core_area_um2,105480
burrow_fmc_1100,die_area_um2,107076
burrow_fmc_1100,excepted_endpoints,1396
burrow_fmc_1100,exceptions,23
burrow_fmc_1100,hold_slack_ns,0.00623
burrow_fmc_1100,max_delays_ns,10.909
burrow_fmc_1100,period_ns,0.909
burrow_fmc_1100,power_mw,230.532
burrow_fmc_1100,setup_slack_ns,0.041309
burrow_fmc_1100,synth_cells,15223
burrow_fmc_1100,timed_endpoints,30294
burrow_fmc_1100,wire_length_um,546797
fmc_slice,bench_cycles_per_sector,1.872
fmc_slice,bench_mask_cycles_per_sector,3.981
fmc_slice,bench_min_tile_cycles_per_write,2.831
fmc_slice,cell_area_um2,4649.24
fmc_slice,core_area_um2,14499.8
fmc_slice,die_area_um2,15558.9
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.00873
fmc_slice,period_ns,1
fmc_slice,power_mw,37.2434
fmc_slice,setup_slack_ns,0.11218
fmc_slice,synth_cells,23060
fmc_slice,timed_endpoints,37871
fmc_slice,wire_length_um,185001
fmc_slice_1100,bench_cycles_per_sector,1.872
fmc_slice_1100,bench_mask_cycles_per_sector,3.981
fmc_slice_1100,bench_min_tile_cycles_per_write,2.831
fmc_slice_1100,cell_area_um2,4649.24
fmc_slice_1100,core_area_um2,14499.8
fmc_slice_1100,die_area_um2,15558.9
fmc_slice_1100,excepted_endpoints,0
fmc_slice_1100,exceptions,1
fmc_slice_1100,hold_slack_ns,0.00873
fmc_slice_1100,period_ns,0.909
fmc_slice_1100,power_mw,38.8604
fmc_slice_1100,setup_slack_ns,0.051374
fmc_slice_1100,synth_cells,23060
fmc_slice_1100,timed_endpoints,37871
fmc_slice_1100,wire_length_um,185001
