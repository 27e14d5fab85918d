name,figure,value
chepstow,bench_ldpc_block_cycles,18416
chepstow,cell_area_um2,1.31596e+06
chepstow,core_area_um2,5.59275e+06
chepstow,die_area_um2,9.99824e+06
chepstow,excepted_endpoints,1696
chepstow,exceptions,21
chepstow,hold_slack_ns,0.08519
chepstow,max_delays_ns,8
chepstow,multicycles,18
chepstow,period_ns,8.6955
chepstow,power_mw,217.652
chepstow,setup_slack_ns,0.149731
chepstow,synth_cells,48088
chepstow,timed_endpoints,128556
chepstow,wire_length_um,4.83397e+06
