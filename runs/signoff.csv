name,figure,value
vce_tile,bench_beat_gaps,0
vce_tile,bench_group_cycles,24
vce_tile,bench_power_from_ns,56
vce_tile,bench_power_to_ns,439
vce_tile,cell_area_um2,3479.09
vce_tile,core_area_um2,6132.99
vce_tile,die_area_um2,6514.29
vce_tile,excepted_endpoints,0
vce_tile,exceptions,2
vce_tile,hold_slack_ns,0.006994
vce_tile,period_ns,1
vce_tile,power_mw,8.04792
vce_tile,setup_slack_ns,0.037664
vce_tile,synth_cells,17132
vce_tile,timed_endpoints,20280
vce_tile,wire_length_um,150903
vce_top,bench_beat_gaps,0
vce_top,bench_group_cycles,24
vce_top,bench_power_from_ns,56
vce_top,bench_power_to_ns,439
vce_top,cell_area_um2,3499.52
vce_top,core_area_um2,93466.9
vce_top,die_area_um2,95028.5
vce_top,excepted_endpoints,8
vce_top,exceptions,15
vce_top,hold_slack_ns,0.002857
vce_top,max_delays_ns,1
vce_top,period_ns,1
vce_top,power_mw,82.9273
vce_top,setup_slack_ns,0.021559
vce_top,synth_cells,8184
vce_top,timed_endpoints,34196
vce_top,wire_length_um,906147
