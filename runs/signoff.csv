name,figure,value
anglesite_chest,bench_lanes,6
anglesite_chest,bench_output_cycles,125
anglesite_chest,bench_update_cycles,16046
anglesite_chest,synth_cells,83357
