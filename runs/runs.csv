run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
tile-synth-1-d2,vce_tile,synthesis,-,-,-,-,-,2753.4,16748,uncommitted
tile-synth-1-d3,vce_tile,synthesis,-,-,-,-,-,2812.7,17009,uncommitted
tile-synth-1-d4,vce_tile,synthesis,-,-,-,-,-,2873.5,17310,uncommitted
tile-synth-1-d5,vce_tile,synthesis,-,-,-,-,-,2928.1,17492,uncommitted
tile-synth-1-d6,vce_tile,synthesis,-,-,-,-,-,2987.0,17707,uncommitted
tile-synth-1-d8,vce_tile,synthesis,-,-,-,-,-,3112.2,18453,uncommitted
tile-place-1,vce_tile,detailed placement,0.0,0.0,-,-,-,3447.8,19559,uncommitted
tile-place-2,vce_tile,detailed placement,0.0,0.0,-,-,-,3427.7,19559,uncommitted
tile-place-3,vce_tile,detailed placement,0.0,0.0,-,-,-,3437.6,19359,uncommitted
tile-place-4,vce_tile,detailed placement,0.0,0.0,-,-,-,3716.3,20534,61ebc56
top-floorplan-1,vce_top,floorplan (failed),-,-,-,-,-,-,-,uncommitted
top-floorplan-2,vce_top,floorplan,-,-,-,-,-,-,-,uncommitted
top-floorplan-3,vce_top,floorplan,-,-,-,-,-,-,-,uncommitted
top-place-1,vce_top,detailed placement,-306.8,-41555.0,-,-,-,3564.3,32210,uncommitted
top-place-2,vce_top,detailed placement,-9.1,-15.7,-,-,-,3334.3,29913,uncommitted
top-place-3,vce_top,detailed placement,-66.6,-3931.1,-,-,-,3441.4,31143,uncommitted
top-place-4,vce_top,detailed placement,-21.9,-161.3,-,-,-,3441.4,31143,uncommitted
top-place-5,vce_top,detailed placement,-31.5,-283.1,-,-,-,3470.5,31280,uncommitted
top-place-6,vce_top,detailed placement,-54.2,-1919.2,-,-,-,3429.4,31056,uncommitted
top-place-7,vce_top,detailed placement,-75.1,-2234.4,-,-,-,3438.0,30848,uncommitted
top-place-8,vce_top,detailed placement,-200.9,-34641.2,-,-,-,4070.8,33984,uncommitted
top-place-9,vce_top,detailed placement,-116.5,-12528.4,-,-,-,3512.6,32475,uncommitted
top-place-10,vce_top,detailed placement,0.0,0.0,-,-,-,4223.2,32078,61ebc56
top-route-1,vce_top,global route,-185.4,-19552.3,-,2287,-,3441.4,31143,uncommitted
top-route-2,vce_top,global route,-264.7,-74995.7,-,382,-,3512.6,32475,uncommitted
flow-ci-1,vce_tile,global placement (check failed),-,-,-,-,-,-,-,uncommitted
flow-ci-4,vce_tile,global placement,-,-,-,-,-,-,-,uncommitted
flow-ci-5,vce_tile,global placement,-,-,-,-,-,-,-,uncommitted
