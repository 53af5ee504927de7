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
scan-shift-1,vce_top,scan shift on the first clock tree (failed),-,-,-,-,-,-,-,uncommitted
own-checks-1-func-slow,unit,flat timing func slow,2.6,0.0,-19.0,-,-,-,244169,uncommitted
own-checks-1-func-fast,unit,flat timing func fast,218.2,0.0,-15.5,-,-,-,244169,uncommitted
own-checks-1-shift-slow,unit,flat timing shift slow,951.8,0.0,-19.7,-,-,-,244169,uncommitted
own-checks-1-shift-fast,unit,flat timing shift fast,973.8,0.0,-14.6,-,-,-,244169,uncommitted
own-checks-2-func-slow,unit,flat timing func slow,0.7,0.0,-20.0,-,-,-,255073,uncommitted
own-checks-2-func-fast,unit,flat timing func fast,210.7,0.0,-4.1,-,-,-,255073,uncommitted
own-checks-2-shift-slow,unit,flat timing shift slow,952.2,0.0,-20.5,-,-,-,255073,uncommitted
own-checks-2-shift-fast,unit,flat timing shift fast,974.0,0.0,-4.3,-,-,-,255073,uncommitted
own-checks-3-func-slow,unit,flat timing func slow,-23.1,-93.4,15.3,-,-,-,251421,uncommitted
own-checks-3-func-fast,unit,flat timing func fast,177.4,0.0,5.3,-,-,-,251421,uncommitted
own-checks-3-shift-slow,unit,flat timing shift slow,952.4,0.0,-2.2,-,-,-,251421,uncommitted
own-checks-3-shift-fast,unit,flat timing shift fast,974.1,0.0,3.5,-,-,-,251421,uncommitted
tile-route-1,vce_tile,sign-off (failed),0.0,0.0,5.1,0,0,4101.6,25171,uncommitted
tile-route-2,vce_tile,sign-off (open),0.0,0.0,5.7,0,0,4127.2,25383,uncommitted
top-route-2,vce_top,global route (pin access failed),-,-,-,-,-,-,-,uncommitted
top-route-3,vce_top,global route,-84.7,-3649.3,4.5,390,-,-,52500,uncommitted
top-route-4,vce_top,global route,0.0,0.0,8.0,390,-,-,46128,uncommitted
top-route-5,vce_top,detailed route (pin access failed),-,-,-,390,-,-,46128,uncommitted
top-route-6,vce_top,final,-6.5,-11.0,-12.8,161,6,-,52009,uncommitted
top-route-7,vce_top,final,0.0,0.0,7.5,136,9,-,43322,uncommitted
top-route-8,vce_top,final,0.0,0.0,2.6,124,9,-,47761,uncommitted
tile-route-3,vce_tile,sign-off (pass),0.0,0.0,6.6,0,0,4156.1,25731,uncommitted
top-route-9,vce_top,sign-off (failed),0.0,0.0,4.0,328,0,4760.2,43010,uncommitted
own-checks-4-func-slow,unit,flat timing func slow,40.0,0.0,-12.3,-,-,-,248858,bfc6637
own-checks-4-func-fast,unit,flat timing func fast,197.4,0.0,5.7,-,-,-,248858,bfc6637
own-checks-4-shift-slow,unit,flat timing shift slow,953.9,0.0,-13.5,-,-,-,248858,bfc6637
own-checks-4-shift-fast,unit,flat timing shift fast,974.6,0.0,0.4,-,-,-,248858,bfc6637
tile-route-4,vce_tile,final (rebuilt from an empty build folder),0.0,0.0,6.6,8,0,4156.1,25731,a27713e
top-route-10,vce_top,final (fishbone with two buffers a column; dropped),0.0,0.0,2.2,-,0,-,47871,uncommitted
top-route-11,vce_top,final (split trunk; hold margin 8 ps),0.0,0.0,-9.7,-,0,4661.3,41452,uncommitted
top-route-12,vce_top,final (split trunk; hold margin 25 ps),0.0,0.0,3.4,260,0,5042.3,45793,a27713e
own-checks-5-func-slow,unit,flat timing func slow,22.1,0.0,25.0,-,-,-,251641,a27713e
own-checks-5-func-fast,unit,flat timing func fast,194.1,0.0,7.8,-,-,-,251641,a27713e
own-checks-5-shift-slow,unit,flat timing shift slow,952.7,0.0,7.2,-,-,-,251641,a27713e
own-checks-5-shift-fast,unit,flat timing shift fast,974.3,0.0,2.5,-,-,-,251641,a27713e
top-route-13,vce_top,final (M8 and M9 meshes),0.0,0.0,9.3,-,0,-,-,uncommitted
top-route-14,vce_top,final (M7 at half pitch over the tiles; dropped),0.0,0.0,3.5,-,0,-,53881,uncommitted
top-route-15,vce_top,final (M7 macro grid over the tiles; bands cut off),0.0,0.0,4.8,-,0,-,47896,uncommitted
top-route-16,vce_top,final (meshes and an M7 pair over each tile column),0.0,0.0,4.8,1346,0,5430.4,50008,8a4db16
own-checks-6-func-slow,unit,flat timing func slow,34.6,0.0,25.0,-,-,-,255848,8a4db16
own-checks-6-func-fast,unit,flat timing func fast,183.5,0.0,7.8,-,-,-,255848,8a4db16
own-checks-6-shift-slow,unit,flat timing shift slow,952.3,0.0,2.9,-,-,-,255848,8a4db16
own-checks-6-shift-fast,unit,flat timing shift fast,974.1,0.0,1.0,-,-,-,255848,8a4db16
top-ir-1,vce_top,power and IR alone (tiles without power),-,-,-,-,-,-,-,a27713e
top-ir-2,vce_top,power and IR alone (VDD 2.07%),-,-,-,-,-,-,-,uncommitted
top-ir-3,vce_top,power and IR alone (VDD 19.1%),-,-,-,-,-,-,-,uncommitted
top-ir-4,vce_top,power and IR alone (VDD 1.35% VSS 1.57%),-,-,-,-,-,-,-,8a4db16
top-power-1,vce_top,power alone under the expand virus (106.01 mW),-,-,-,-,-,-,-,8a4db16
top-ir-5,vce_top,IR maps at 1.25x from the whole sign-off run (VDD 1.744% VSS 1.985%),-,-,-,-,-,-,-,3bdde76
tile-signoff-2,vce_tile,sign-off (pass; tile-route-4),0.0,0.0,6.6,8,0,4156.1,25731,3e66c57
top-signoff-2,vce_top,sign-off (pass; top-route-16),0.0,0.0,6.6,1346,0,5430.4,50000,3bdde76
make-signoff-1,unit,make signoff on a clean clone (both levels SIGNOFF PASS; own checks pass),0.0,0.0,6.6,-,0,-,255848,5b2c243
tile-route-5,vce_tile,final (chains restitched along the clock tree),0.0,0.0,7.6,-,0,3872.3,21854,uncommitted
tile-route-6,vce_tile,final (and delay cells for hold),0.0,0.0,8.5,-,0,3865.5,21889,uncommitted
tile-route-7,vce_tile,final (and hold padding only where the margin is missed),0.0,0.0,7.2,-,0,3831.0,21382,7e83c22
top-route-17,vce_top,final (hold margin 5 ps; two BUFx4f pads on extracted wires),-3.3,-3.3,4.8,226,0,-,-,uncommitted
top-route-18,vce_top,final (one BUFx2 pad on extracted wires; hold margin 5 ps),0.0,0.0,5.0,226,0,4058.5,35511,ef43b13
top-route-19,vce_top,final (trial grid: single-cut rail stacks on tracks; dropped),0.0,0.0,7.8,65,0,-,43239,uncommitted
top-route-20,vce_top,final (hold margin 8 ps on extracted wires),0.0,0.0,7.9,226,0,4093.5,36114,00ebc6d
top-route-21,vce_top,final (pads on both sides in turn; dropped),-9.0,-9.0,7.7,225,0,-,35793,uncommitted
top-route-22,vce_top,final (one-sided pads; AXI4-Lite hold margin 25 ps),0.0,0.0,7.9,225,0,-,35793,uncommitted
top-route-23,vce_top,final (tile hold margin 12 ps; balance on the global routes ran to 24 pads; dropped),-20.2,-150.1,7.8,1587,0,-,-,uncommitted
tile-route-8,vce_tile,final (inputs repaired 10 ps past the hold margin),0.0,0.0,4.4,1,0,3844.2,21716,51e0d34
top-route-24,vce_top,final (no pad needed; csr_clk hold margin 75 ps; scan outputs 50 ps),0.0,0.0,7.9,200,0,4315.9,36897,51e0d34
own-checks-7-shift-slow,unit,flat timing shift slow (top-route-20),952.3,0.0,-4.4,-,-,-,-,00ebc6d
own-checks-7-shift-fast,unit,flat timing shift fast (top-route-20),974.1,0.0,-8.3,-,-,-,-,00ebc6d
own-checks-8-func-slow,unit,flat timing func slow,28.3,0.0,19.3,-,-,-,210625,51e0d34
own-checks-8-func-fast,unit,flat timing func fast,198.8,0.0,6.6,-,-,-,210625,51e0d34
own-checks-8-shift-slow,unit,flat timing shift slow,946.8,0.0,19.3,-,-,-,210625,51e0d34
own-checks-8-shift-fast,unit,flat timing shift fast,971.5,0.0,6.6,-,-,-,210625,51e0d34
tile-power-2,vce_tile,power alone under the expand virus (9.49 mW; tile-route-8),-,-,-,-,-,-,-,51e0d34
own-faults-3,unit,planted faults of the own checks on tile-route-8 and top-route-24 (each fails its check),-,-,-,-,-,-,-,51e0d34
make-signoff-2,unit,make signoff --record on a clean clone (both levels SIGNOFF PASS; own checks pass),0.0,0.0,2.6,-,0,-,210625,51e0d34
tile-signoff-3,vce_tile,sign-off (pass; tile-route-8; IR tile-ir-2),0.0,0.0,6.6,1,0,3844.2,21716,51e0d34
top-signoff-3,vce_top,sign-off (pass; top-route-24; IR top-ir-6),0.0,0.0,2.6,200,0,4315.9,36897,51e0d34
own-checks-9,unit,own checks of make-signoff-2 (all pass; figures as own-checks-8),28.3,0.0,6.6,-,-,-,210625,51e0d34
tile-ir-2,vce_tile,IR maps at 1.25x from tile-signoff-3 (VDD 0.326% VSS 0.339%),-,-,-,-,-,-,-,51e0d34
top-ir-6,vce_top,IR maps at 1.25x from top-signoff-3 (VDD 1.629% VSS 1.886%),-,-,-,-,-,-,-,51e0d34
tile-release-1,vce_tile,sign-off --release (pass; record compared; tile-route-8),0.0,0.0,6.6,1,0,3844.2,21716,1f3fa3a
top-release-1,vce_top,sign-off --release (pass; record compared; top-route-24),0.0,0.0,2.6,200,0,4315.9,36897,3a370b8
handoff-1,unit,make handoff (22 files and MANIFEST),-,-,-,-,-,-,-,3a370b8
top-grt-trials,vce_top,global route alone on top-route-24's clock-tree database with its grid rebuilt (about 50 runs; runs/top_global_route.rst),-,-,-,6 to 279,-,-,-,uncommitted
top-flow-trials,vce_top,floorplan to global route with one flow change each (18 runs; runs/top_global_route.rst),-,-,-,2 to 1792,-,-,-,uncommitted
top-route-25,vce_top,final (spine register band; single-cut rail stacks and two beside each; 1332 M5 rect-only router violations; dropped),-,-,-,24,1332,-,-,uncommitted
top-route-26,vce_top,final (as top-route-25 with each stack's M5 one rectangle; set aside),0.0,0.0,7.2,279,0,3754.2,35360,uncommitted
top-route-26-partial,vce_top,sign-off --only placement electrical slack grid ir on top-route-26 (pass; IR without the tiles' currents),-,-,-,-,-,-,-,uncommitted
top-route-27,vce_top,final (spine_data taps per tile column on spread lines; single-cut rail stacks; scratch checkout),0.0,0.0,7.8,0,0,3895.9,37166,f266ef4
top-route-28,vce_top,final (as top-route-27 in the working checkout; DEF identical),0.0,0.0,7.8,0,0,3895.9,37166,f266ef4
own-checks-10,unit,own checks on tile-route-8 and top-route-28 (all pass),18.3,0.0,7.1,-,-,-,210894,f266ef4
own-faults-4,unit,planted faults of the own checks on tile-route-8 and top-route-28 (each fails its check),-,-,-,-,-,-,-,f266ef4
top-signoff-4,vce_top,sign-off --record (pass; top-route-28; IR top-ir-7; 50 min 13 s),0.0,0.0,3.1,0,0,3895.9,37166,f266ef4
top-ir-7,vce_top,IR maps at 1.25x from top-signoff-4 (VDD 1.582% VSS 1.853%),-,-,-,-,-,-,-,f266ef4
top-release-2,vce_top,sign-off --release (pass; record compared; top-route-28; 55 min 53 s),0.0,0.0,3.1,0,0,3895.9,37166,c274d4f
ci-c274d4f,unit,.ci/run on a clean clone with an empty HOME (9 passed; 21 min 12 s at 4 threads),-,-,-,-,-,-,-,c274d4f
make-signoff-3,unit,make signoff on a clean clone (both levels SIGNOFF PASS; records compared; own checks pass; DEFs identical to the working build; 86 min 53 s),0.0,0.0,3.1,0,0,-,210894,9fe1f1b
tile-route-9,vce_tile,final (21 spare-cell islands; 378 spare cells besides the count; ctl_start's port buffer back),0.0,0.0,0.2,0,0,3875.8,21555,14c21b2
top-spare-trials,vce_top,floorplan to global route of ten site plans of spare islands (runs/spare_cells.rst; 0 to 239 tracks over),-,-,-,-,-,-,-,uncommitted
top-route-29,vce_top,final (48 spare-cell islands; 864 spare cells besides the count; global route 6 and 2 tracks over),0.0,0.0,7.8,2,0,4165.0,38894,78f0832
tile-signoff-4,vce_tile,sign-off --record (pass; tile-route-9; IR tile-ir-3; 30 min 18 s),0.0,0.0,6.9,0,0,3875.8,21555,14c21b2
top-signoff-5,vce_top,sign-off --record (pass; top-route-29; IR top-ir-8; 48 min 34 s),0.0,0.0,3.8,2,0,4165.0,38894,78f0832
tile-ir-3,vce_tile,IR maps at 1.25x from tile-signoff-4 (VDD 0.435% VSS 0.331%),-,-,-,-,-,-,-,78f0832
top-ir-8,vce_top,IR maps at 1.25x from top-signoff-5 (VDD 1.587% VSS 1.856%),-,-,-,-,-,-,-,78f0832
own-checks-11,unit,own checks on tile-route-9 and top-route-29 (all pass; spare distance tile 13.9 um top 23.6 um),32.8,0.0,7.3,-,-,-,215222,78f0832
own-faults-5,unit,planted faults of the own checks on tile-route-9 and top-route-29 (each fails its check),-,-,-,-,-,-,-,78f0832
base-layers-1,unit,base-layer comparison trials: unchanged copy passes; moved; added and re-mastered cells fail,-,-,-,-,-,-,-,78f0832
base-layers-2,unit,base-layer comparison of two builds of 78f0832 (clean clone against the working build; same),-,-,-,-,-,-,-,78f0832
ci-78f0832,unit,CI on a clean clone with an empty HOME (9 passed; 0 failed; 25 min 42 s),-,-,-,-,-,-,-,78f0832
tile-release-2,vce_tile,sign-off --release (pass; record compared; tile-route-9; 26 min 47 s),0.0,0.0,6.9,0,0,3875.8,21555,0d86487
top-release-3,vce_top,sign-off --release (pass; record compared; top-route-29; 43 min 21 s),0.0,0.0,3.8,2,0,4165.0,38894,0d86487
handoff-2,unit,make handoff (22 files; MANIFEST names 0d86487),-,-,-,-,-,-,-,0d86487
make-signoff-4,unit,make signoff on a clean clone (both levels SIGNOFF PASS; records compared; own checks pass; DEFs identical to the working build; 11 min 29 s flow and 64 min 20 s sign-off),0.0,0.0,3.8,2,0,-,215222,0d86487
ci-4134452,unit,CI on a clean clone with an empty HOME (9 passed; 0 failed; 11 min 53 s at 12 threads),-,-,-,-,-,-,-,4134452
top-line-trials,vce_top,floorplan to global route of 16 trials on the spine lines; placer seeds and strip widths (runs/top_spine_lines.rst; 0 to 343 tracks over),-,-,-,-,-,-,-,uncommitted
top-route-30,vce_top,final (tap lines by free tracks; global route 0 and 0 tracks over; hold margin 8 ps),0.0,0.0,7.8,0,0,4101.2,37727,cd4afea
top-signoff-6,vce_top,sign-off --record (FAIL: hold -0.06 ps at FF from u_tile_7/up_data[89] into the spine's source register; levels: no tile run in the new build folder; 37 min 49 s; record not kept),0.0,0.0,-0.06,0,0,4101.2,37727,cd4afea
top-route-31,vce_top,final (hold margin 10 ps on the extracted layout),0.0,0.0,9.5,0,0,4109.7,37877,07cea0a
top-slack-1,vce_top,sign-off --only slack and electrical on top-route-31 (FAIL: hold -0.1 ps at FF on the same path),0.0,0.0,-0.1,0,0,4109.7,37877,07cea0a
top-route-32,vce_top,final (hold margin 12 ps on every path),0.0,0.0,11.9,0,0,4126.3,38157,uncommitted
top-slack-2,vce_top,sign-off --only slack and electrical on top-route-32 (FAIL: setup -3.6 ps at SS from rd_data_valid[7] into tile 7 behind a hold buffer),-3.6,-3.6,-,0,0,4126.3,38157,uncommitted
top-route-33,vce_top,final (12 ps on paths into the top's registers; 8 ps elsewhere),0.0,0.0,8.7,0,0,4121.1,38070,uncommitted
top-slack-3,vce_top,sign-off --only slack and electrical on top-route-33 (FAIL: setup -3.9 ps at SS on the same input),-3.9,-3.9,-,0,0,4121.1,38070,uncommitted
top-route-34,vce_top,final (12 ps on paths into the spine's registers; 8 ps elsewhere),0.0,0.0,7.8,0,0,4117.6,38010,6ed13c8
top-slack-4,vce_top,sign-off --only slack and electrical on top-route-34 (pass; setup +15.8 ps SS; hold +3.1 ps FF),0.0,0.0,3.1,0,0,4117.6,38010,6ed13c8
tile-signoff-5,vce_tile,sign-off --record within make-signoff-5 (pass; tile-route-9; IR tile-ir-4; 14 min 34 s at 14 jobs),0.0,0.0,6.9,0,0,3875.8,21555,6ed13c8
top-signoff-7,vce_top,sign-off --record within make-signoff-5 (pass; top-route-34; IR top-ir-9; 24 min 28 s at 14 jobs),0.0,0.0,3.1,0,0,4117.6,38010,6ed13c8
own-checks-12,unit,own checks within make-signoff-5 on tile-route-9 and top-route-34 (all pass; skew 15.8 ps; spare distance tile 13.9 um top 23.6 um),25.9,0.0,6.1,-,-,-,214338,6ed13c8
make-signoff-5,unit,make signoff --record on a clean clone with an empty build folder (both levels SIGNOFF PASS; own checks pass; DEFs identical to tile-route-9 and top-route-34; 3 min 52 s flow; 43 min 58 s in all),0.0,0.0,3.1,0,0,-,214338,6ed13c8
tile-ir-4,vce_tile,IR maps at 1.25x from tile-signoff-5 (VDD 0.435% VSS 0.331%),-,-,-,-,-,-,-,1ec89c2
top-ir-9,vce_top,IR maps at 1.25x from top-signoff-7 (VDD 1.690% VSS 1.861%),-,-,-,-,-,-,-,1ec89c2
ci-1ec89c2,unit,CI on a clean clone with an empty HOME and no other environment (9 passed; 0 failed; 9 min 22 s at 12 threads),-,-,-,-,-,-,-,1ec89c2
base-layers-3,unit,base-layer trials on tile-route-9 and top-route-34 (8 of 8 as expected: unchanged copy passes; moved; added and changed master fail at each level; 10 min 49 s at 1 thread),-,-,-,-,-,-,-,5f8134b
tile-release-3,vce_tile,sign-off --release (pass; record compared 18 of 18; tile-route-9; 14 min 19 s at 14 jobs; IR maps and power as tile-signoff-5),0.0,0.0,6.9,0,0,3875.8,21555,5f8134b
top-release-4,vce_top,sign-off --release (pass; record compared 19 of 19; top-route-34; 22 min 9 s at 14 jobs; IR maps and power as top-signoff-7),0.0,0.0,3.1,0,0,4117.6,38010,5f8134b
handoff-3,unit,make handoff (22 files; MANIFEST names 5f8134b; 17 s),-,-,-,-,-,-,-,5f8134b
make-signoff-6,unit,make signoff on a second clean clone with an empty build folder (both levels SIGNOFF PASS; records compared; own checks pass; DEFs identical to make-signoff-5's; 3 min 30 s flow; 38 min 52 s in all),0.0,0.0,3.1,0,0,-,214338,5f8134b
base-layers-4,unit,make base-layers between the builds of make-signoff-6 and make-signoff-5 (same at both levels; 1 min 16 s at 1 thread),-,-,-,-,-,-,-,5f8134b
ci-5382733,unit,CI on a clean clone with an empty HOME and no other environment (9 passed; 0 failed; 9 min 29 s at 12 threads),-,-,-,-,-,-,-,5382733
top-eco-1,vce_top,metal-only change on release 1.1's top (the nets of the change routed on M2 to M7; 0 router violations; hold at the new register -69.9 ps fast on the layout's 75 ps csr_clk margin),-,-,-69.9,0,0,-,38010,uncommitted
top-eco-2,vce_top,metal-only change with a buffer and an XOR gate ahead of the ERR register (layout hold -44.7 ps fast; two tapped nets on M6 and M7),-,-,-44.7,0,0,-,38010,uncommitted
eco-timing-1,vce_top,sign-off --only timing on top-eco-2 (8 passed; ERR register data hold +18.2 ps func FF; worst top hold +3.1 ps as release 1.1; about 10 min),16.0,0.0,3.1,-,-,-,-,uncommitted
top-eco-3,vce_top,metal-only change with the changed nets held to M2 to M4 by the router's hook,-,-,-42.9,0,0,-,38010,uncommitted
eco-frozen-1,vce_top,sign-off --only frozen on top-eco-3 (fail: M1 from the new V1 enclosures; V4 and M5 on three tapped nets rerouted below M5; 29 nets rerouted),-,-,-,-,-,-,-,uncommitted
top-eco-4,vce_top,metal-only change with the taps moved to copies of the read take; reset and scan enable that lie on M4 and below,-,-,-39.6,0,0,-,38010,uncommitted
eco-frozen-2,vce_top,sign-off --only frozen on top-eco-4 with V4 to Pad held (pass; 20 of 20; nets_rerouted 30),-,-,-,-,-,-,-,uncommitted
eco-equiv-1,vce_top,sign-off --only equiv; structure on top-eco-4 against the synthesized patched RTL (pass; 2742 of 2742 registers proved; 42 s),-,-,-,-,-,-,-,uncommitted
eco-early-1,vce_top,sign-off --early on the synthesized patched RTL (4 passed; 1 min 52 s),-,-,-,-,-,-,-,uncommitted
release-base-1,unit,make release-base on the working build (22 of 22 hand-off files equal to release 1.1's manifest; GDS with time stamps set to zero) and release-base-fault (the planted checksum fails alone),-,-,-,-,-,-,-,uncommitted
tile-signoff-6,vce_tile,sign-off whole on tile-route-9 in the working build ahead of the changed top (pass; 28 passed; 19 min),75.3,0.0,6.9,0,0,3875.8,21555,uncommitted
own-checks-13,unit,own checks on top-eco-4 (scan shift 36 chains pass with chain 35 at 687; reset check on the RTL failed: the patched source list was empty where scripts.mk read it; fixed by the include order),-,-,-,-,-,-,-,uncommitted
own-checks-14,unit,reset; flat timing; clock and spare-distance checks on top-eco-4 (pass; flat hold +3.6 ps in shift at the slow corner from s_axil_araddr[4] into the ERR register),26.4,0.0,3.6,-,-,-,-,uncommitted
top-eco-5,vce_top,metal-only change with an XNOR gate and an inverter added to the delay (14 spare cells; 32 nets differ from release 1.1; 0 router violations; layout hold -19.8 ps fast on the 75 ps margin; DEF md5 6ccde7945a51f6665e5a16cf22e50e26),-,-,-19.8,0,0,-,38010,b62adb7
eco-frozen-3,vce_top,sign-off --only frozen on top-eco-5 (pass; 20 of 20; nets_rerouted 32; cells added; removed; resized; moved 0),-,-,-,-,-,-,-,b62adb7
top-eco-signoff-1,vce_top,sign-off whole on top-eco-4; stopped when top-eco-5 was drawn under it; not used,-,-,-,-,-,-,-,uncommitted
eco-bench-base-1,vce_top,sign-off --only design; bench on the release configuration with the frozen RTL and bench (pass; 12 runs),-,-,-,-,-,-,-,uncommitted
eco-bench-signoff-1,vce_top,sign-off --only lock; design; bench; coverage; mutants on the patched RTL and bench (pass; 12 runs; lines and branches 100%; mutants 28 of 30 and 20 of 20; survivors 4 and 26 as release 1.1),-,-,-,-,-,-,-,uncommitted
eco-sim-1,vce_top,make eco-sim: axi; core_reset and csr_reset of the patched bench in the four-state simulator (pass),-,-,-,-,-,-,-,uncommitted
eco-bench-faults,vce_top,patched bench on five hand-planted faults of the patched slave (each fails axi; copies not kept),-,-,-,-,-,-,-,uncommitted
eco-bench-signoff-2,vce_top,sign-off --only bench; coverage; mutants with another mutant draw (bench and coverage passed; the run ended during the mutants with no verdict; not used),-,-,-,-,-,-,-,uncommitted
top-eco-signoff-2,vce_top,sign-off whole on top-eco-5 in the working build (30 passed; record failed: no row for vce_top-eco yet; 37 min),15.7,0.0,3.1,0,0,4117.6,38010,ad65817
release-base-2,unit,make release-base on the clean clone of make-signoff-7 (22 of 22 hand-off files equal to release 1.1's manifest; GDS with time stamps set to zero) and release-base-fault (the planted checksum fails alone; 46 s),-,-,-,-,-,-,-,ad65817
make-signoff-7,unit,clean clone of ad65817 with an empty build folder: flow of both levels and the change (4 min 17 s at 8 threads; release 1.1's DEFs; change DEF 6ccde7945a51f6665e5a16cf22e50e26) then make signoff --record (tile and changed top SIGNOFF PASS; own checks pass; 58 min 24 s),15.7,0.0,3.1,0,0,-,214338,ad65817
tile-signoff-7,vce_tile,sign-off whole --record on tile-route-9 (pass; 27 passed; 16 min 37 s at 8 jobs),75.3,0.0,6.9,0,0,3875.8,21555,ad65817
top-eco-signoff-3,vce_top,sign-off whole --record on top-eco-5 with the frozen table against top-route-34 (pass; 30 passed; frozen 20 of 20; 32 nets rerouted; 40 min 52 s at 8 jobs),15.7,0.0,3.1,0,0,4117.6,38010,ad65817
own-checks-15,unit,own checks on tile-route-9 and top-eco-5 (pass: 36 chains with chain 35 at 687; reset check on the patched RTL and both netlists; clocks; flat setup +26.4 and hold +6.0 ps; spare distance as placed 23.6 um; 55 s),26.4,0.0,6.0,-,-,-,214338,ad65817
ci-ad65817,unit,CI on a clean clone with an empty HOME and no other environment (11 passed; 0 failed; 28 min 6 s at 4 threads beside make-signoff-7),-,-,-,-,-,-,-,ad65817
tile-ir-5,vce_tile,IR maps at 1.25x from tile-signoff-7 (VDD 0.435%; VSS 0.331%; byte for byte tile-ir-4),-,-,-,-,-,-,-,ad65817
top-ir-10,vce_top,IR maps at 1.25x from top-eco-signoff-3 (VDD 1.690%; VSS 1.861%),-,-,-,-,-,-,-,ad65817
tile-release-4,vce_tile,sign-off --release at 0809a28 (pass; record compared 18 of 18; tile-route-9; 12 min 1 s at 14 jobs),75.3,0.0,6.9,0,0,3875.8,21555,0809a28
top-eco-release-1,vce_top,sign-off --release of the changed top at 0809a28 (pass; 31 passed; record compared 19 of 19; frozen 20 of 20; top-eco-5; 25 min 30 s at 14 jobs),15.7,0.0,3.1,0,0,4117.6,38010,0809a28
handoff-4,unit,make views-top-eco and make handoff at 0809a28 (22 files; MANIFEST names 0809a28; the tile's ten files equal release 1.1's by checksum and its GDS with time stamps set to zero),-,-,-,-,-,-,-,0809a28
ci-443af19,unit,CI on a clean clone with an empty HOME and no other environment (11 passed; 0 failed; 15 min 58 s at 12 threads),-,-,-,-,-,-,-,443af19
ci-landing-1,unit,make ci on the working build after the STATUS error change entered rtl/ and tb/ (lock 3 of 3; bench; mutants; flow; early checks; floorplan fault; passed; 9 min 47 s at 6 threads),-,-,-,-,-,-,-,87e23f4
verilator-queue-1,vce_top,counter history traced in scratch copies of the bench: Verilator 5.046 keeps only the last append of an array of queues by variable index (the four-state simulator passes; bench locked),-,-,-,-,-,-,-,uncommitted
queue-case-1,vce_top,make queue-case (four-state simulator passes; Verilator fails; a listed miss),-,-,-,-,-,-,-,190d111
faults-1,vce_top,sign-off --only faults with eleven planted faults of the STATUS error logic (11 of 11 failed the bench's axi run as planted; 535 s),-,-,-,-,-,-,-,uncommitted
bench-recover-1,vce_top,sign-off --only design and bench on the tile RTL with the chunk gate from the slice bits (16 of 16),-,-,-,-,-,-,-,uncommitted
bench-recover-2,vce_top,sign-off --only design and bench on the tile RTL with far rotators at zero (16 of 16),-,-,-,-,-,-,-,uncommitted
bench-recover-3,vce_top,sign-off --only design and bench on release 1.3's tile RTL (16 of 16),-,-,-,-,-,-,-,uncommitted
tile-recover-1,vce_tile,tile flow and power check alone: chunk gate from the byte decode (8.645 mW),45.8,0.0,2.1,0,-,3889.0,21578,uncommitted
tile-recover-2,vce_tile,as tile-recover-1 with a clock tree of BUFx4f and BUFx6f (8.730 mW; 485 tree buffers),-,-,-,-,-,-,-,uncommitted
tile-recover-3,vce_tile,tile flow and power check alone: chunk gate from the slice bits (8.897 mW; global route 1 track over at the end of the stage),62.4,0.0,3.0,1,-,3892.0,21633,uncommitted
tile-recover-4,vce_tile,as tile-recover-3 with far rotators at zero (8.359 mW; 193 rows),67.3,0.0,1.6,0,-,3868.5,21386,uncommitted
tile-recover-5,vce_tile,release 1.3's tile RTL (8.163 mW; 193 rows; over the die-area goal),69.0,0.0,5.0,0,-,3901.5,21659,uncommitted
tile-recover-6,vce_tile,power check alone under the expand virus on tile-route-10 (8.197 mW; compress 8.135 mW),-,-,-,-,-,-,-,uncommitted
top-recover-1,vce_top,release 1.3's RTL with release 1.2's flow on tile-recover-1 (setup -23.7 ps; not power-checked),-23.7,-48.1,7.6,0,-,4067.5,37429,uncommitted
top-recover-2,vce_top,trunks on M6 values and held; drive recovery stopped twice (a method name; clock buffers taken for data buffers: the stage refused setup -67.8 and hold -78.6 ps),-,-,-,-,-,-,-,uncommitted
top-recover-3,vce_top,as top-recover-2 with the clock network traced (1621 buffers to BUFx2) on tile-recover-3; power check alone 19.013 mW of the top's own cells,5.4,0.0,8.1,0,-,-,-,uncommitted
top-spine-trials,vce_top,placement-only experiments on release 1.1's top: trunk cut length by wire values and hold of the trees (M6 values and held: -0.86 mW at placement; M6 values not held: +1.3 mW; 44 um steps held at BUFx2: spine_data -7 ps),-,-,-,-,-,-,-,uncommitted
top-drive-whatif,vce_top,what-if on release 1.2's signed-off top: 9574 buffers over 60 ps to BUFx2 kept 25 ps (-1.05 mW; setup unchanged),-,-,-,-,-,-,-,uncommitted
top-recover-power-1,vce_top,the router's repair_timing -recover_power on a global-route database in a scratch session (17005 buffers out; 8188 in; 31611 resized; setup 14.5 ps short; not used),-14.5,-,-,-,-,-,-,uncommitted
tile-route-10,vce_tile,final (release 1.3's RTL; 192 rows; 21 islands of 19 cells),70.0,0.0,-1.7,0,0,3893.6,21648,56166bd
top-route-35,vce_top,final (trunks on M6 values and held; drive recovery 2157 buffers; ECO hold 8 and 12 ps),43.6,0.0,6.9,0,0,-,-,7a2caf4
top-seed3-1,vce_top,global route at placer seed 3 with release 1.3's flow (3 tracks over at the end of the first route and of the stage; setup +8.6 ps at the stage),8.6,0.0,1.3,3,-,-,-,7a2caf4
tile-signoff-8,vce_tile,sign-off whole --record on tile-route-10 under the compress virus (pass; 27 passed; 8.135 mW; 10 min),76.4,0.0,7.7,0,0,3893.6,22047,897b81e
top-signoff-8,vce_top,sign-off whole --record on top-route-35 (slack failed: hold -2.4 and -3.4 ps at FF from rd_data into the tiles; top's own cells 18.974 mW; stopped after 40 min),-,-,-2.4,0,-,-,-,897b81e
top-route-36,vce_top,ECO hold with 20 ps at the tiles' clock pins (2161 new cells; flow setup +11.9 ps; not signed off),11.9,0.0,7.0,0,0,-,-,uncommitted
top-route-37,vce_top,ECO hold with 14 ps at the tiles' clock pins (1518 new cells; sign-off --only slack: setup +27.1 and hold +1.3 ps),26.2,0.0,7.0,0,0,-,-,uncommitted
top-route-38,vce_top,final: ECO hold with 16 ps at the tiles' clock pins (1681 new cells; sign-off --only slack: setup +27.1 and hold +2.3 ps),24.6,0.0,7.0,0,0,3520.2,30254,f39cd68
top-recover-4,vce_top,power check alone under the compress virus on top-route-38 (top's own cells 17.663 mW; expand stays the top's workload),-,-,-,-,-,-,-,uncommitted
tile-signoff-9,vce_tile,sign-off whole --record on tile-route-10 under the expand virus (pass; 27 passed; 8.197 mW; 12 min 54 s),76.4,0.0,7.7,0,0,3893.6,22047,bc33046
own-checks-16,unit,own checks on tile-route-10 and top-route-38 (pass: 36 chains; reset check; clocks; flat setup +7.8 and hold +8.6 ps; spare distance to unused spares 13.6 and 21.8 um; 39 s),7.8,0.0,8.6,-,-,-,207542,bc33046
own-faults-2,unit,make own-faults (each check fails on its planted fault; the spare distance with 17 islands in use; the power breakdown without the source buffer's rows; 14 s),-,-,-,-,-,-,-,bc33046
top-signoff-9,vce_top,sign-off whole --record on top-route-38 (pass; 30 passed; unit 84.527 mW; top's own cells 18.954 mW; faults 11 of 11; 29 min 6 s at 10 jobs),27.1,0.0,2.3,0,0,3520.2,30254,bc33046
tile-ir-6,vce_tile,IR maps at 1.25x from tile-signoff-9 (VDD 0.279%; VSS 0.291%),-,-,-,-,-,-,-,bc33046
top-ir-11,vce_top,IR maps at 1.25x from top-signoff-9 (VDD 1.378%; VSS 1.597%),-,-,-,-,-,-,-,bc33046
power-breakdown-1,unit,make power-breakdown on tile-signoff-9 and top-signoff-9 (tile 8.197 mW; top's own cells 18.954 mW; classes add up to both),-,-,-,-,-,-,-,bc33046
pictures-13,unit,make pictures on tile-route-10 and top-route-38 (layout; routed; small; units; clock),-,-,-,-,-,-,-,bc33046
ci-r13-1,unit,CI on a clean clone of 1425218 with only /usr/bin and /bin on the path (the distribution's Verilator 5.032: bench csr_reset and axi failed their counter reads; stopped),-,-,-,-,-,-,-,1425218
tile-r12-expand-1,vce_tile,power check alone under the expand virus on release 1.2's tile (tile-route-9; 9.528 mW),-,-,-,-,-,-,-,1f0d39f
ci-154b2ab,unit,CI on a clean clone with an empty HOME and only /usr/bin and /bin on the path (9 passed; 0 failed; 15 min 41 s at 4 threads beside make-signoff-8),-,-,-,-,-,-,-,154b2ab
make-signoff-8,unit,clean clone of 1425218 with an empty build folder: flow of both levels (3 min at 8 threads; DEFs equal to tile-route-10 and top-route-38) then make signoff (tile SIGNOFF PASS 28 passed with record 18 of 18 in 12 min 39 s; top SIGNOFF PASS 31 passed with record 19 of 19 in 34 min 45 s; own checks pass; 50 min 56 s),27.1,0.0,2.3,0,0,-,207542,1425218
tile-release-5,vce_tile,sign-off --release at dd4d273 on the clean clone of make-signoff-8 (pass; 28 passed; record 18 of 18; tile-route-10; 9 min 54 s at 12 jobs),76.4,0.0,7.7,0,0,3893.6,22047,dd4d273
top-release-5,vce_top,sign-off --release at dd4d273 (pass; 31 passed; record 19 of 19; faults 11 of 11; top-route-38; 23 min 11 s at 12 jobs),27.1,0.0,2.3,0,0,3520.2,30254,dd4d273
handoff-5,unit,make handoff at dd4d273 (22 files; MANIFEST names dd4d273; kept as runs/release_1_3.manifest; 14 s),-,-,-,-,-,-,-,dd4d273
ir-maps-release-5,unit,make ir-maps and make power-breakdown from tile-release-5 and top-release-5 (maps byte for byte those of tile-ir-6 and top-ir-11; unit 84.527 mW; tile 8.197 mW),-,-,-,-,-,-,-,dd4d273
ci-b41bd7e,unit,CI on a clean clone with an empty HOME and only /usr/bin and /bin on the path (9 passed; 0 failed; 8 min 21 s at 12 threads),-,-,-,-,-,-,-,b41bd7e
tile-route-11,vce_tile,flow at 324d756: STAGE_DEPTH 2 and 181 rows (127.656 x 51.030 um; 20356 cells; global route 0/0 over; 0 router violations),34.2,0.0,5.9,0,0,3479.1,20356,324d756
top-route-39,vce_top,flow at 324d756 on tile-route-11 (553.392 x 171.720 um; 31384 cells; global route 1/0 over; 0 router violations),12.1,0.0,8.0,0,0,3593.1,31384,324d756
tile-signoff-10,vce_tile,whole sign-off without --record on tile-route-11 (27 passed; record failed as figures moved; setup +37.7 ps; hold +7.0 ps; 8.048 mW),37.7,0.0,7.0,-,-,3479.1,-,324d756
top-signoff-10,vce_top,whole sign-off without --record on top-route-39 (29 passed; levels and record failed; setup +6.2 ps; hold +5.6 ps; unit 83.507 mW; faults 12 of 12),6.2,0.0,5.6,-,-,3593.1,-,324d756
top-views-1,vce_top,timing views of both modes at dd26088 on top-route-39 (test_clk SS mean 435.1 ps; FF mean 268.2 ps),-,-,-,-,-,-,-,dd26088
clock-check-17,unit,own clock check with the shift session on tile-route-11 and top-route-39 (0 misses; test_clk late 535.4 ps; core_clk late 488.4 ps),-,-,-,-,-,-,-,dd26088
ci-a8929f7,unit,CI on a clean clone with an empty HOME and only /usr/bin and /bin on the path (9 passed; 0 failed; 11 min 7 s at 6 threads beside tile-signoff-11),-,-,-,-,-,-,-,a8929f7
tile-signoff-11,vce_tile,whole sign-off with --record on tile-route-11 (SIGNOFF PASS; 27 passed; setup +37.7 ps SS; hold +7.0 ps FF; 8.048 mW under expand; IR 0.262% VDD and VSS at 1.0x; mutants 29 of 30 with 30 surviving and 19 of 20; 10 min 37 s at 8 jobs),37.7,0.0,7.0,0,0,3479.1,20755,a8929f7
own-checks-17,unit,own checks on tile-route-11 and top-route-39 (flat timing failed: setup -2.1 ps SS from rd_data_valid[0] into tile 0; -1.5 and -0.8 ps into tiles 3 and 2; scan shift; reset and clock checks passed; spare distance not reached),-2.1,-,5.5,-,-,-,-,a8929f7
top-route-40,vce_top,flow at 8ea3f93 on tile-route-11: core_clk inputs repaired against 20 ps more input delay (31001 cells; global route 0/0 over; 0 router violations; views from the constraints: SS setup +26.1 ps; FF hold +2.4 ps; test_clk SS mean 447.6 ps),26.1,0.0,2.4,0,0,3499.5,31001,8ea3f93
top-slack-5,vce_top,sign-off --only slack and electrical on top-route-40 (pass; setup +21.6 ps SS rd_data_valid[1] into u_tile_1; hold +2.9 ps FF shift and +4.6 ps FF func rd_data_valid[2] into u_tile_2),21.6,0.0,2.9,0,0,3499.5,31913,8ea3f93
own-checks-18,unit,own checks on tile-route-11 and top-route-40 (pass: 36 chains; reset check; clocks with core_clk late 486.8 ps and skew 27.9 ps; test_clk late 533.7 ps; flat setup +14.3 and hold +8.4 ps; spare distance 12.6 and 24.3 um),14.3,0.0,8.4,-,-,-,197953,8ea3f93
own-faults-6,unit,planted faults of the own checks on tile-route-11 and top-route-40 (each fails its check),-,-,-,-,-,-,-,8ea3f93
top-signoff-11,vce_top,whole sign-off with --record on top-route-40 (SIGNOFF PASS; 30 passed; setup +21.6 ps; hold +2.9 ps; unit 82.927 mW; IR 1.482% VDD and 1.741% VSS at 1.0x; faults 12 of 12; mutants 29 of 30 and 17 of 20; 21 min 22 s at 12 jobs),21.6,0.0,2.9,0,0,3499.5,31913,8ea3f93
pictures-14,unit,make pictures on tile-route-11 and top-route-40 (layout; routed; small; units; clock),-,-,-,-,-,-,-,8ea3f93
depths-1,unit,make depths at 8ea3f93 (write_stall and group_stall pass at depths 2; 3 and 8),-,-,-,-,-,-,-,8ea3f93
tile-ir-7,vce_tile,IR maps at 1.25x from tile-signoff-11 (VDD 0.327%; VSS 0.327%),-,-,-,-,-,-,-,c6c4b7c
top-ir-12,vce_top,IR maps at 1.25x from top-signoff-11 (VDD 1.852%; VSS 2.176%),-,-,-,-,-,-,-,c6c4b7c
power-breakdown-2,unit,make power-breakdown on tile-signoff-11 and top-signoff-11 (tile 8.048 mW; top's own cells 18.544 mW; classes add up to both),-,-,-,-,-,-,-,c6c4b7c
make-signoff-9,unit,clean clone of c6c4b7c with an empty build folder: flow of both levels at 8 threads (DEFs equal to tile-route-11 and top-route-40) then make signoff at 12 jobs (tile SIGNOFF PASS 28 passed with record 18 of 18; top SIGNOFF PASS 31 passed with record 19 of 19; own checks pass; 33 min 20 s),21.6,0.0,2.9,0,0,-,197953,c6c4b7c
tile-release-6,vce_tile,sign-off --release at 05cbd28 on the clean clone of make-signoff-9 (pass; 28 passed; 8 min 10 s at 12 jobs; superseded: the bench gained a case after it),37.7,0.0,7.0,0,0,3479.1,20755,05cbd28
top-release-6,vce_top,sign-off --release at 05cbd28 (stopped by the kernel for memory after the levels and goals checks while bench builds ran beside it at 12 jobs; no verdict; superseded),-,-,-,-,-,-,-,05cbd28
bench-boundary-1,unit,bench with the mode-boundary case of write_stall: sign-off --only design and bench on the RTL (all runs pass; write_stall 2795 cycles against 1047) and write_stall on a copy with tile mutant 30 (fails at seeds 1 to 3; 4081 errors at seed 1),-,-,-,-,-,-,-,uncommitted
make-signoff-10,unit,clean clone of 425b800 with an empty build folder: flow at 8 threads (DEFs equal to tile-route-11 and top-route-40) then make signoff at 12 jobs (tile SIGNOFF PASS 28 passed with record 18 of 18 and mutants 30 of 30; top stopped by the kernel for memory in its fault check after every other check passed: twelve bench builds of about 2.8 GB each; own checks pass; failed),-,-,-,-,-,-,197953,425b800
make-signoff-11,unit,make signoff at 8 jobs on the clean clone and build of make-signoff-10 at 425b800 (layouts as built there; tile SIGNOFF PASS 28 passed with record 18 of 18 and mutants 30 of 30 and 19 of 20; top SIGNOFF PASS 31 passed with record 19 of 19; faults 12 of 12; own checks pass; 47 min 36 s),21.6,0.0,2.9,0,0,-,197953,425b800
tile-release-7,vce_tile,sign-off --release at 425b800 on the clean clone of make-signoff-10 (pass; 28 passed; record 18 of 18; tile-route-11; 11 min 41 s at 8 jobs),37.7,0.0,7.0,0,0,3479.1,20755,425b800
top-release-7,vce_top,sign-off --release at 425b800 (pass; 31 passed; record 19 of 19; faults 12 of 12; top-route-40; 33 min 14 s at 8 jobs),21.6,0.0,2.9,0,0,3499.5,31913,425b800
handoff-6,unit,make handoff at 425b800 (25 files with the top's shift models; MANIFEST names 425b800; kept as runs/release_1_4.manifest),-,-,-,-,-,-,-,425b800
ir-maps-release-6,unit,make ir-maps and make power-breakdown from tile-release-7 and top-release-7 (maps byte for byte those of tile-ir-7 and top-ir-12; unit 82.927 mW; tile 8.048 mW),-,-,-,-,-,-,-,425b800
