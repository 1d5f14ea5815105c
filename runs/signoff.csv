name,figure,value
fmc_slice,bench_cycles_per_sector,1.872
fmc_slice,bench_mask_cycles_per_sector,3.981
fmc_slice,cell_area_um2,4711.75
fmc_slice,core_area_um2,14499.8
fmc_slice,die_area_um2,15558.9
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.008203
fmc_slice,period_ns,1
fmc_slice,power_mw,37.2489
fmc_slice,setup_slack_ns,0.121416
fmc_slice,synth_cells,23078
fmc_slice,timed_endpoints,37871
fmc_slice,wire_length_um,186496
