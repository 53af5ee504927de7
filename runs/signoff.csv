name,figure,value
vce_tile,bench_beat_gaps,0
vce_tile,bench_group_cycles,24
vce_tile,bench_power_from_ns,56
vce_tile,bench_power_to_ns,439
vce_tile,cell_area_um2,3893.62
vce_tile,core_area_um2,6886.43
vce_tile,die_area_um2,7290
vce_tile,excepted_endpoints,0
vce_tile,exceptions,2
vce_tile,hold_slack_ns,0.007659
vce_tile,period_ns,1
vce_tile,power_mw,8.19666
vce_tile,setup_slack_ns,0.076419
vce_tile,synth_cells,18408
vce_tile,timed_endpoints,23924
vce_tile,wire_length_um,155875
vce_top,bench_beat_gaps,0
vce_top,bench_group_cycles,24
vce_top,bench_power_from_ns,56
vce_top,bench_power_to_ns,439
vce_top,cell_area_um2,3520.17
vce_top,core_area_um2,102210
vce_top,die_area_um2,103849
vce_top,excepted_endpoints,8
vce_top,exceptions,15
vce_top,hold_slack_ns,0.002301
vce_top,max_delays_ns,1
vce_top,period_ns,1
vce_top,power_mw,84.5268
vce_top,setup_slack_ns,0.027059
vce_top,synth_cells,8190
vce_top,timed_endpoints,34196
vce_top,wire_length_um,935129
