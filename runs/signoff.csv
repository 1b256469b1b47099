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
