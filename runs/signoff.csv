name,figure,value
burrow_fmc,bench_cycles_per_sector,1.872
burrow_fmc,bench_mask_cycles_per_sector,3.981
burrow_fmc,bench_min_tile_cycles_per_write,2.831
burrow_fmc,cell_area_um2,4461.09
burrow_fmc,core_area_um2,105480
burrow_fmc,die_area_um2,107076
burrow_fmc,excepted_endpoints,1396
burrow_fmc,exceptions,23
burrow_fmc,hold_slack_ns,0.008172
burrow_fmc,max_delays_ns,11
burrow_fmc,period_ns,1
burrow_fmc,power_mw,221.109
burrow_fmc,setup_slack_ns,0.117519
burrow_fmc,synth_cells,15449
burrow_fmc,timed_endpoints,30294
burrow_fmc,wire_length_um,564643
fmc_slice,bench_cycles_per_sector,1.872
fmc_slice,bench_mask_cycles_per_sector,3.981
fmc_slice,bench_min_tile_cycles_per_write,2.831
fmc_slice,cell_area_um2,4650.89
fmc_slice,core_area_um2,14499.8
fmc_slice,die_area_um2,15558.9
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.009219
fmc_slice,period_ns,1
fmc_slice,power_mw,37.2063
fmc_slice,setup_slack_ns,0.106673
fmc_slice,synth_cells,23078
fmc_slice,timed_endpoints,37871
fmc_slice,wire_length_um,187349
