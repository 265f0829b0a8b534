name,figure,value
bartin_lde,bench_image_cycles,373775
bartin_lde,cell_area_um2,875448
bartin_lde,core_area_um2,3.00462e+06
bartin_lde,die_area_um2,3.15851e+06
bartin_lde,excepted_endpoints,2134
bartin_lde,exceptions,12
bartin_lde,hold_slack_ns,0.074107
bartin_lde,max_delays_ns,57.518
bartin_lde,period_ns,7.518
bartin_lde,power_mw,58.4177
bartin_lde,setup_slack_ns,0.671127
bartin_lde,synth_cells,35545
bartin_lde,timed_endpoints,34028
bartin_lde,wire_length_um,3.84107e+06
