name,figure,value
chepstow,bench_ldpc_block_cycles,18416
chepstow,cell_area_um2,1.32202e+06
chepstow,core_area_um2,5.59389e+06
chepstow,die_area_um2,9.9099e+06
chepstow,excepted_endpoints,1696
chepstow,exceptions,21
chepstow,hold_slack_ns,0.101512
chepstow,max_delays_ns,8
chepstow,multicycles,18
chepstow,period_ns,8.6955
chepstow,power_mw,212.751
chepstow,setup_slack_ns,-17.2252
chepstow,synth_cells,48247
chepstow,timed_endpoints,128560
chepstow,wire_length_um,4.85119e+06
