name,figure,value
mug,bench_gram_lanes,2
mug,bench_group_cycles,1280
mug,cell_area_um2,18904.3
mug,core_area_um2,42468.3
mug,die_area_um2,44286.8
mug,excepted_endpoints,372
mug,exceptions,14
mug,group_lane_cycles,2560
mug,hold_slack_ns,0.010005
mug,max_delays_ns,1
mug,period_ns,1
mug,power_mw,69.3412
mug,setup_slack_ns,0.013083
mug,synth_cells,118032
mug,timed_endpoints,65380
mug,wire_length_um,674839
