name,figure,value
mse,bench_accept_per_kcycle,1000
mse,bench_cycles,15030
mse,bench_held_requests,3119
mse,bench_outcome_drops,417
mse,bench_update_drops,0
mse,cell_area_um2,10031.9
mse,core_area_um2,28509
mse,die_area_um2,30027
mse,excepted_endpoints,2244
mse,exceptions,49
mse,hold_slack_ns,0.011588
mse,max_delays_ns,1
mse,period_ns,1.111
mse,power_mw,48.7507
mse,setup_slack_ns,0.044486
mse,synth_cells,53785
mse,timed_endpoints,83002
mse,wire_length_um,468297
mse-eco,bench_accept_per_kcycle,1000
mse-eco,bench_cycles,15030
mse-eco,bench_held_requests,3119
mse-eco,bench_outcome_drops,417
mse-eco,bench_update_drops,0
mse-eco,cell_area_um2,10034.8
mse-eco,core_area_um2,28509
mse-eco,die_area_um2,30027
mse-eco,excepted_endpoints,2248
mse-eco,exceptions,49
mse-eco,hold_slack_ns,0.005811
mse-eco,max_delays_ns,1
mse-eco,period_ns,1.111
mse-eco,power_mw,48.8131
mse-eco,setup_slack_ns,0.054672
mse-eco,synth_cells,53807
mse-eco,timed_endpoints,83032
mse-eco,wire_length_um,468795
mse_1g,bench_accept_per_kcycle,1000
mse_1g,bench_cycles,15223
mse_1g,bench_held_requests,3103
mse_1g,bench_outcome_drops,424
mse_1g,bench_update_drops,0
mse_1g,cell_area_um2,10574
mse_1g,core_area_um2,28509
mse_1g,die_area_um2,30027
mse_1g,excepted_endpoints,2260
mse_1g,exceptions,49
mse_1g,hold_slack_ns,0.012916
mse_1g,max_delays_ns,1
mse_1g,period_ns,1
mse_1g,power_mw,51.2285
mse_1g,setup_slack_ns,0.0275
mse_1g,synth_cells,56292
mse_1g,timed_endpoints,85543
mse_1g,wire_length_um,501471
mse_1g-eco,bench_accept_per_kcycle,1000
mse_1g-eco,bench_cycles,15223
mse_1g-eco,bench_held_requests,3077
mse_1g-eco,bench_outcome_drops,417
mse_1g-eco,bench_update_drops,0
mse_1g-eco,cell_area_um2,10506.1
mse_1g-eco,core_area_um2,28509
mse_1g-eco,die_area_um2,30027
mse_1g-eco,excepted_endpoints,2248
mse_1g-eco,exceptions,49
mse_1g-eco,hold_slack_ns,0.013381
mse_1g-eco,max_delays_ns,1
mse_1g-eco,period_ns,1
mse_1g-eco,power_mw,51.1829
mse_1g-eco,setup_slack_ns,0.034933
mse_1g-eco,synth_cells,55417
mse_1g-eco,timed_endpoints,85435
mse_1g-eco,wire_length_um,520600
