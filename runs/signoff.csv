name,figure,value
chepstow,bench_ldpc_block_cycles,18416
chepstow,cell_area_um2,1.32548e+06
chepstow,core_area_um2,5.59389e+06
chepstow,die_area_um2,1.00014e+07
chepstow,excepted_endpoints,1692
chepstow,exceptions,21
chepstow,hold_slack_ns,0.094708
chepstow,max_delays_ns,8
chepstow,multicycles,18
chepstow,period_ns,8.6955
chepstow,power_mw,213.346
chepstow,setup_slack_ns,-17.3512
chepstow,synth_cells,48247
chepstow,timed_endpoints,128558
chepstow,wire_length_um,4.81557e+06
