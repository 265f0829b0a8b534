name,figure,value
bartin_lde,bench_image_cycles,377846
bartin_lde,cell_area_um2,927572
bartin_lde,core_area_um2,3.09826e+06
bartin_lde,die_area_um2,3.2545e+06
bartin_lde,excepted_endpoints,2370
bartin_lde,exceptions,12
bartin_lde,hold_slack_ns,0.096576
bartin_lde,max_delays_ns,57.518
bartin_lde,period_ns,7.518
bartin_lde,power_mw,59.7916
bartin_lde,setup_slack_ns,0.807594
bartin_lde,synth_cells,39023
bartin_lde,timed_endpoints,35538
bartin_lde,wire_length_um,3.66182e+06
bartin_lde_150,bench_image_cycles,377846
bartin_lde_150,cell_area_um2,966475
bartin_lde_150,core_area_um2,3.09826e+06
bartin_lde_150,die_area_um2,3.2545e+06
bartin_lde_150,excepted_endpoints,2370
bartin_lde_150,exceptions,12
bartin_lde_150,hold_slack_ns,0.112045
bartin_lde_150,max_delays_ns,56.666
bartin_lde_150,period_ns,6.666
bartin_lde_150,power_mw,71.5134
bartin_lde_150,setup_slack_ns,0.383249
bartin_lde_150,synth_cells,39070
bartin_lde_150,timed_endpoints,35538
bartin_lde_150,wire_length_um,3.79193e+06
bartin_lde_b,bench_image_cycles,377846
bartin_lde_b,cell_area_um2,927877
bartin_lde_b,core_area_um2,3.09826e+06
bartin_lde_b,die_area_um2,3.2545e+06
bartin_lde_b,eco_changed_pct,0.0678947
bartin_lde_b,excepted_endpoints,2370
bartin_lde_b,exceptions,12
bartin_lde_b,hold_slack_ns,0.076563
bartin_lde_b,max_delays_ns,57.518
bartin_lde_b,period_ns,7.518
bartin_lde_b,power_mw,59.7985
bartin_lde_b,setup_slack_ns,0.807594
bartin_lde_b,synth_cells,39023
bartin_lde_b,timed_endpoints,35538
bartin_lde_b,wire_length_um,3.66256e+06
bartin_lde_c,bench_image_cycles,377846
bartin_lde_c,cell_area_um2,930355
bartin_lde_c,core_area_um2,3.09826e+06
bartin_lde_c,die_area_um2,3.2545e+06
bartin_lde_c,eco_changed_pct,0.244612
bartin_lde_c,excepted_endpoints,2374
bartin_lde_c,exceptions,12
bartin_lde_c,hold_slack_ns,0.076563
bartin_lde_c,max_delays_ns,57.518
bartin_lde_c,period_ns,7.518
bartin_lde_c,power_mw,59.8154
bartin_lde_c,setup_slack_ns,0.801927
bartin_lde_c,synth_cells,39213
bartin_lde_c,timed_endpoints,35550
bartin_lde_c,wire_length_um,3.66843e+06
bartin_lde_compact,bench_image_cycles,377846
bartin_lde_compact,cell_area_um2,959431
bartin_lde_compact,core_area_um2,2.64871e+06
bartin_lde_compact,die_area_um2,2.8016e+06
bartin_lde_compact,excepted_endpoints,2374
bartin_lde_compact,exceptions,12
bartin_lde_compact,hold_slack_ns,0.111736
bartin_lde_compact,max_delays_ns,57.518
bartin_lde_compact,period_ns,7.518
bartin_lde_compact,power_mw,60.6047
bartin_lde_compact,setup_slack_ns,0.494082
bartin_lde_compact,synth_cells,39125
bartin_lde_compact,timed_endpoints,35550
bartin_lde_compact,wire_length_um,3.6705e+06
bartin_lde_d,bench_image_cycles,377846
bartin_lde_d,cell_area_um2,930355
bartin_lde_d,core_area_um2,3.09826e+06
bartin_lde_d,die_area_um2,3.2545e+06
bartin_lde_d,eco_changed_pct,0
bartin_lde_d,excepted_endpoints,2374
bartin_lde_d,exceptions,12
bartin_lde_d,hold_slack_ns,0.076563
bartin_lde_d,max_delays_ns,57.518
bartin_lde_d,period_ns,7.518
bartin_lde_d,power_mw,59.8158
bartin_lde_d,setup_slack_ns,0.802008
bartin_lde_d,synth_cells,39125
bartin_lde_d,timed_endpoints,35550
bartin_lde_d,wire_length_um,3.67022e+06
bartin_lde_e,bench_image_cycles,377846
bartin_lde_e,cell_area_um2,940973
bartin_lde_e,core_area_um2,3.09826e+06
bartin_lde_e,die_area_um2,3.2545e+06
bartin_lde_e,excepted_endpoints,2398
bartin_lde_e,exceptions,12
bartin_lde_e,hold_slack_ns,0.109256
bartin_lde_e,max_delays_ns,57.518
bartin_lde_e,period_ns,7.518
bartin_lde_e,power_mw,37.559
bartin_lde_e,setup_slack_ns,0.761557
bartin_lde_e,synth_cells,36548
bartin_lde_e,timed_endpoints,35686
bartin_lde_e,wire_length_um,3.75991e+06
bartin_lde_f,bench_image_cycles,377846
bartin_lde_f,cell_area_um2,833976
bartin_lde_f,core_area_um2,2.24416e+06
bartin_lde_f,die_area_um2,2.3896e+06
bartin_lde_f,excepted_endpoints,2182
bartin_lde_f,exceptions,12
bartin_lde_f,hold_slack_ns,0.085298
bartin_lde_f,max_delays_ns,57.518
bartin_lde_f,period_ns,7.518
bartin_lde_f,power_mw,57.6868
bartin_lde_f,setup_slack_ns,0.534364
bartin_lde_f,synth_cells,33845
bartin_lde_f,timed_endpoints,32082
bartin_lde_f,wire_length_um,2.58277e+06
