name,figure,value
fmc_slice,bench_cycles_per_sector,1.89
fmc_slice,bench_mask_cycles_per_sector,3.981
fmc_slice,cell_area_um2,5123.24
fmc_slice,core_area_um2,13985.4
fmc_slice,die_area_um2,15025.9
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,1
fmc_slice,hold_slack_ns,0.007308
fmc_slice,period_ns,1
fmc_slice,power_mw,37.5387
fmc_slice,setup_slack_ns,0.109334
fmc_slice,synth_cells,23078
fmc_slice,timed_endpoints,37871
fmc_slice,wire_length_um,177889
