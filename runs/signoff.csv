name,figure,value
mug,bench_gram_lanes,2
mug,bench_group_cycles,1280
mug,cell_area_um2,18826.2
mug,core_area_um2,42468.3
mug,die_area_um2,44286.8
mug,excepted_endpoints,372
mug,exceptions,14
mug,group_lane_cycles,2560
mug,hold_slack_ns,0.010216
mug,max_delays_ns,1
mug,period_ns,1
mug,power_mw,87.9695
mug,setup_slack_ns,0.019566
mug,synth_cells,117395
mug,timed_endpoints,65078
mug,wire_length_um,674259
