name,figure,value
anglesite_chest,bench_lanes,6
anglesite_chest,bench_output_cycles,125
anglesite_chest,bench_update_cycles,16046
anglesite_chest,cell_area_um2,15704.8
anglesite_chest,core_area_um2,37480.8
anglesite_chest,die_area_um2,39187.2
anglesite_chest,excepted_endpoints,21243
anglesite_chest,exceptions,17
anglesite_chest,hold_slack_ns,0.009655
anglesite_chest,max_delays_ns,0.833
anglesite_chest,period_ns,0.833
anglesite_chest,power_mw,128.697
anglesite_chest,setup_slack_ns,0.028378
anglesite_chest,synth_cells,84193
anglesite_chest,timed_endpoints,101255
anglesite_chest,update_cycles_margin,954
anglesite_chest,wire_length_um,655675
anglesite_chest_1300,bench_lanes,6
anglesite_chest_1300,bench_output_cycles,125
anglesite_chest_1300,bench_update_cycles,16046
anglesite_chest_1300,cell_area_um2,16256.9
anglesite_chest_1300,core_area_um2,37480.8
anglesite_chest_1300,die_area_um2,39187.2
anglesite_chest_1300,excepted_endpoints,21352
anglesite_chest_1300,exceptions,17
anglesite_chest_1300,hold_slack_ns,0.009498
anglesite_chest_1300,max_delays_ns,0.769
anglesite_chest_1300,period_ns,0.769
anglesite_chest_1300,power_mw,139.735
anglesite_chest_1300,setup_slack_ns,0.021129
anglesite_chest_1300,synth_cells,89406
anglesite_chest_1300,timed_endpoints,101782
anglesite_chest_1300,update_cycles_margin,954
anglesite_chest_1300,wire_length_um,697220
anglesite_chest_1300lp,bench_lanes,6
anglesite_chest_1300lp,bench_output_cycles,125
anglesite_chest_1300lp,bench_update_cycles,16046
anglesite_chest_1300lp,cell_area_um2,15645
anglesite_chest_1300lp,core_area_um2,37480.8
anglesite_chest_1300lp,die_area_um2,39187.2
anglesite_chest_1300lp,excepted_endpoints,19614
anglesite_chest_1300lp,exceptions,17
anglesite_chest_1300lp,hold_slack_ns,0.009424
anglesite_chest_1300lp,max_delays_ns,0.769
anglesite_chest_1300lp,period_ns,0.769
anglesite_chest_1300lp,power_mw,73.4098
anglesite_chest_1300lp,setup_slack_ns,0.025021
anglesite_chest_1300lp,standard_cell_power_mw,33.2125
anglesite_chest_1300lp,synth_cells,90828
anglesite_chest_1300lp,timed_endpoints,96870
anglesite_chest_1300lp,update_cycles_margin,954
anglesite_chest_1300lp,wire_length_um,656809
anglesite_chest_1300sp,bench_lanes,6
anglesite_chest_1300sp,bench_output_cycles,125
anglesite_chest_1300sp,bench_update_cycles,16046
anglesite_chest_1300sp,cell_area_um2,15926.4
anglesite_chest_1300sp,core_area_um2,37480.8
anglesite_chest_1300sp,die_area_um2,39187.2
anglesite_chest_1300sp,excepted_endpoints,19691
anglesite_chest_1300sp,exceptions,17
anglesite_chest_1300sp,hold_slack_ns,0.008601
anglesite_chest_1300sp,max_delays_ns,0.769
anglesite_chest_1300sp,period_ns,0.769
anglesite_chest_1300sp,power_mw,73.6983
anglesite_chest_1300sp,setup_slack_ns,0.024368
anglesite_chest_1300sp,standard_cell_power_mw,33.4963
anglesite_chest_1300sp,synth_cells,91477
anglesite_chest_1300sp,timed_endpoints,97135
anglesite_chest_1300sp,update_cycles_margin,954
anglesite_chest_1300sp,wire_length_um,682703
anglesite_chest_eco1,bench_lanes,6
anglesite_chest_eco1,bench_output_cycles,125
anglesite_chest_eco1,bench_update_cycles,16046
anglesite_chest_eco1,cell_area_um2,15880.9
anglesite_chest_eco1,core_area_um2,37480.8
anglesite_chest_eco1,die_area_um2,39187.2
anglesite_chest_eco1,excepted_endpoints,21346
anglesite_chest_eco1,exceptions,17
anglesite_chest_eco1,hold_slack_ns,0.008749
anglesite_chest_eco1,max_delays_ns,0.833
anglesite_chest_eco1,period_ns,0.833
anglesite_chest_eco1,power_mw,128.838
anglesite_chest_eco1,setup_slack_ns,0.028704
anglesite_chest_eco1,synth_cells,86204
anglesite_chest_eco1,timed_endpoints,101764
anglesite_chest_eco1,update_cycles_margin,954
anglesite_chest_eco1,wire_length_um,673655
anglesite_chest_eco24,bench_lanes,6
anglesite_chest_eco24,bench_output_cycles,125
anglesite_chest_eco24,bench_update_cycles,16046
anglesite_chest_eco24,cell_area_um2,15943.5
anglesite_chest_eco24,core_area_um2,37480.8
anglesite_chest_eco24,die_area_um2,39187.2
anglesite_chest_eco24,excepted_endpoints,19708
anglesite_chest_eco24,exceptions,17
anglesite_chest_eco24,hold_slack_ns,0.008615
anglesite_chest_eco24,max_delays_ns,0.769
anglesite_chest_eco24,period_ns,0.769
anglesite_chest_eco24,power_mw,73.6995
anglesite_chest_eco24,setup_slack_ns,0.024394
anglesite_chest_eco24,standard_cell_power_mw,33.4975
anglesite_chest_eco24,synth_cells,92131
anglesite_chest_eco24,timed_endpoints,97218
anglesite_chest_eco24,update_cycles_margin,954
anglesite_chest_eco24,wire_length_um,683702
