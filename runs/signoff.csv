name,figure,value
bartin_lde,bench_image_cycles,377846
bartin_lde,cell_area_um2,930989
bartin_lde,core_area_um2,3.09826e+06
bartin_lde,die_area_um2,3.2545e+06
bartin_lde,excepted_endpoints,2366
bartin_lde,exceptions,12
bartin_lde,hold_slack_ns,0.099579
bartin_lde,max_delays_ns,57.518
bartin_lde,period_ns,7.518
bartin_lde,power_mw,67.1852
bartin_lde,setup_slack_ns,0.659423
bartin_lde,synth_cells,39123
bartin_lde,timed_endpoints,35538
bartin_lde,wire_length_um,3.68263e+06
bartin_lde_150,bench_image_cycles,377846
bartin_lde_150,cell_area_um2,954578
bartin_lde_150,core_area_um2,3.09826e+06
bartin_lde_150,die_area_um2,3.2545e+06
bartin_lde_150,excepted_endpoints,2366
bartin_lde_150,exceptions,12
bartin_lde_150,hold_slack_ns,0.093999
bartin_lde_150,max_delays_ns,56.666
bartin_lde_150,period_ns,6.666
bartin_lde_150,power_mw,78.1427
bartin_lde_150,setup_slack_ns,0.27699
bartin_lde_150,synth_cells,39146
bartin_lde_150,timed_endpoints,35538
bartin_lde_150,wire_length_um,3.68685e+06
bartin_lde_b,bench_image_cycles,377846
bartin_lde_b,cell_area_um2,931502
bartin_lde_b,core_area_um2,3.09826e+06
bartin_lde_b,die_area_um2,3.2545e+06
bartin_lde_b,eco_changed_pct,0.117358
bartin_lde_b,excepted_endpoints,2366
bartin_lde_b,exceptions,12
bartin_lde_b,hold_slack_ns,0.07958
bartin_lde_b,max_delays_ns,57.518
bartin_lde_b,period_ns,7.518
bartin_lde_b,power_mw,67.1993
bartin_lde_b,setup_slack_ns,0.668353
bartin_lde_b,synth_cells,39123
bartin_lde_b,timed_endpoints,35538
bartin_lde_b,wire_length_um,3.68316e+06
bartin_lde_c,bench_image_cycles,377846
bartin_lde_c,cell_area_um2,934022
bartin_lde_c,core_area_um2,3.09826e+06
bartin_lde_c,die_area_um2,3.2545e+06
bartin_lde_c,eco_changed_pct,0.24865
bartin_lde_c,excepted_endpoints,2370
bartin_lde_c,exceptions,12
bartin_lde_c,hold_slack_ns,0.07958
bartin_lde_c,max_delays_ns,57.518
bartin_lde_c,period_ns,7.518
bartin_lde_c,power_mw,67.2133
bartin_lde_c,setup_slack_ns,0.651578
bartin_lde_c,synth_cells,39087
bartin_lde_c,timed_endpoints,35550
bartin_lde_c,wire_length_um,3.68931e+06
bartin_lde_compact,bench_image_cycles,377846
bartin_lde_compact,cell_area_um2,954672
bartin_lde_compact,core_area_um2,2.64871e+06
bartin_lde_compact,die_area_um2,2.8016e+06
bartin_lde_compact,excepted_endpoints,2370
bartin_lde_compact,exceptions,12
bartin_lde_compact,hold_slack_ns,0.099039
bartin_lde_compact,max_delays_ns,57.518
bartin_lde_compact,period_ns,7.518
bartin_lde_compact,power_mw,69.4951
bartin_lde_compact,setup_slack_ns,0.696628
bartin_lde_compact,synth_cells,39077
bartin_lde_compact,timed_endpoints,35550
bartin_lde_compact,wire_length_um,3.64657e+06
bartin_lde_d,bench_image_cycles,377846
bartin_lde_d,cell_area_um2,934022
bartin_lde_d,core_area_um2,3.09826e+06
bartin_lde_d,die_area_um2,3.2545e+06
bartin_lde_d,eco_changed_pct,0
bartin_lde_d,excepted_endpoints,2370
bartin_lde_d,exceptions,12
bartin_lde_d,hold_slack_ns,0.07958
bartin_lde_d,max_delays_ns,57.518
bartin_lde_d,period_ns,7.518
bartin_lde_d,power_mw,67.2139
bartin_lde_d,setup_slack_ns,0.651555
bartin_lde_d,synth_cells,39077
bartin_lde_d,timed_endpoints,35550
bartin_lde_d,wire_length_um,3.6905e+06
bartin_lde_e,bench_image_cycles,377846
bartin_lde_e,cell_area_um2,935147
bartin_lde_e,core_area_um2,3.09826e+06
bartin_lde_e,die_area_um2,3.2545e+06
bartin_lde_e,excepted_endpoints,2394
bartin_lde_e,exceptions,12
bartin_lde_e,hold_slack_ns,0.105523
bartin_lde_e,max_delays_ns,57.518
bartin_lde_e,period_ns,7.518
bartin_lde_e,power_mw,45.2654
bartin_lde_e,setup_slack_ns,0.525553
bartin_lde_e,synth_cells,36483
bartin_lde_e,timed_endpoints,35686
bartin_lde_e,wire_length_um,3.73567e+06
bartin_lde_f,bench_image_cycles,377846
bartin_lde_f,cell_area_um2,835422
bartin_lde_f,core_area_um2,2.24416e+06
bartin_lde_f,die_area_um2,2.3896e+06
bartin_lde_f,excepted_endpoints,2178
bartin_lde_f,exceptions,12
bartin_lde_f,hold_slack_ns,0.103957
bartin_lde_f,max_delays_ns,57.518
bartin_lde_f,period_ns,7.518
bartin_lde_f,power_mw,65.8445
bartin_lde_f,setup_slack_ns,0.666043
bartin_lde_f,synth_cells,33855
bartin_lde_f,timed_endpoints,32082
bartin_lde_f,wire_length_um,2.65674e+06
