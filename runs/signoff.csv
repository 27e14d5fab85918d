name,figure,value
chepstow,bench_ldpc_block_cycles,18416
chepstow,bench_sram_bus_occupancy_pct,46
chepstow,cell_area_um2,1.33128e+06
chepstow,core_area_um2,5.59275e+06
chepstow,die_area_um2,9.99824e+06
chepstow,excepted_endpoints,1724
chepstow,exceptions,21
chepstow,hold_slack_ns,0.057973
chepstow,max_delays_ns,8
chepstow,multicycles,16
chepstow,period_ns,8.6955
chepstow,power_mw,181.349
chepstow,setup_slack_ns,0.200332
chepstow,synth_cells,42061
chepstow,timed_endpoints,130864
chepstow,wire_length_um,4.78631e+06
chepstow_eco,bench_ldpc_block_cycles,18416
chepstow_eco,bench_sram_bus_occupancy_pct,46
chepstow_eco,cell_area_um2,1.31681e+06
chepstow_eco,core_area_um2,5.59275e+06
chepstow_eco,die_area_um2,9.99824e+06
chepstow_eco,excepted_endpoints,1696
chepstow_eco,exceptions,21
chepstow_eco,hold_slack_ns,0.085225
chepstow_eco,max_delays_ns,8
chepstow_eco,multicycles,16
chepstow_eco,period_ns,8.6955
chepstow_eco,power_mw,227.017
chepstow_eco,setup_slack_ns,0.068712
chepstow_eco,synth_cells,48144
chepstow_eco,timed_endpoints,128535
chepstow_eco,wire_length_um,4.9203e+06
