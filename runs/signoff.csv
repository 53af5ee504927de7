name,figure,value
vce_tile,bench_beat_gaps,0
vce_tile,bench_group_cycles,25
vce_tile,bench_power_from_ns,51
vce_tile,bench_power_to_ns,434
vce_tile,cell_area_um2,3875.76
vce_tile,core_area_um2,6886.43
vce_tile,die_area_um2,7290
vce_tile,excepted_endpoints,0
vce_tile,exceptions,2
vce_tile,hold_slack_ns,0.006887
vce_tile,period_ns,1
vce_tile,power_mw,9.62848
vce_tile,setup_slack_ns,0.075335
vce_tile,synth_cells,18305
vce_tile,timed_endpoints,23892
vce_tile,wire_length_um,153450
vce_top,bench_beat_gaps,0
vce_top,bench_group_cycles,24
vce_top,bench_power_from_ns,56
vce_top,bench_power_to_ns,439
vce_top,cell_area_um2,4117.64
vce_top,core_area_um2,102210
vce_top,die_area_um2,103849
vce_top,excepted_endpoints,8
vce_top,exceptions,15
vce_top,hold_slack_ns,0.003147
vce_top,max_delays_ns,1
vce_top,period_ns,1
vce_top,power_mw,97.674
vce_top,setup_slack_ns,0.015762
vce_top,synth_cells,8192
vce_top,timed_endpoints,34192
vce_top,wire_length_um,933380
vce_top-eco,bench_beat_gaps,0
vce_top-eco,bench_group_cycles,24
vce_top-eco,bench_power_from_ns,56
vce_top-eco,bench_power_to_ns,439
vce_top-eco,cell_area_um2,4117.64
vce_top-eco,core_area_um2,102210
vce_top-eco,die_area_um2,103849
vce_top-eco,excepted_endpoints,8
vce_top-eco,exceptions,15
vce_top-eco,hold_slack_ns,0.003142
vce_top-eco,max_delays_ns,1
vce_top-eco,period_ns,1
vce_top-eco,power_mw,97.6756
vce_top-eco,setup_slack_ns,0.015749
vce_top-eco,synth_cells,8190
vce_top-eco,timed_endpoints,34196
vce_top-eco,wire_length_um,933717
