name,figure,value
mug,bench_gram_lanes,2
mug,bench_group_cycles,1280
mug,cell_area_um2,18838.4
mug,core_area_um2,42468.3
mug,die_area_um2,44286.8
mug,excepted_endpoints,372
mug,exceptions,14
mug,group_lane_cycles,2560
mug,hold_slack_ns,0.003218
mug,max_delays_ns,1
mug,period_ns,1
mug,power_mw,87.701
mug,setup_slack_ns,0.000972
mug,synth_cells,117594
mug,timed_endpoints,65022
mug,wire_length_um,673362
