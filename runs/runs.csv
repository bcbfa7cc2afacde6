run,level,stage reached,netlist cells,placed cells,utilization %,WNS ps,TNS ps,hold ps,overflow,DRC,die um2,record
part_synth_1,mfsr_part,synthesis,77861,,,,,,,,,part_synth_1.rst
top_synth_1,mfsr_top,synthesis,14593,,,,,,,,,part_synth_1.rst
part_place_1,mfsr_part,detailed placement,71266,82455,59.26,-204.9,-36876.0,12.4,,,37226,part_place_1.rst
part_place_1 setup repair,mfsr_part,detailed placement,71266,82450,,-4.1,-41.0,,,,,part_place_1.rst
part_synth_2,mfsr_part,synthesis,64496,,,,,,,,,part_place_2.rst
part_place_2,mfsr_part,detailed placement,59088,67214,59.02,-60.9,-426.1,13.3,,,34799,part_place_2.rst
part_synth_3,mfsr_part,synthesis,64561,,,,,,,,,part_place_3.rst
part_place_3,mfsr_part,detailed placement,58934,64300,57.42,0.3,0.0,12.5,0,,34341,part_place_3.rst
part_sizing_1,mfsr_part,synthesis at CANDIDATES 4/5/6,64914,,,,,,,,,part_sizing_1.rst
part_place_4,mfsr_part,detailed placement,64869,64692,58.03,0.2,0.0,12.6,,,34333,part_place_4.rst
mutants_1,both,mutants,,,,,,,,,,mutants_1.rst
part_cts_1,mfsr_part,clock tree (slow and fast),64869,,,-5.4,-5.6,5.4,,,34333,part_cts_1.rst
part_grt_1,mfsr_part,global route and two repairs,64869,,,-21.7,-41.0,10.0,0,,34333,part_route_1.rst
mutants_2,mfsr_top,mutants,,,,,,,,,,mutants_2.rst
top_place_1,mfsr_top,detailed placement,14467,16098,91.95,0.2,0.0,21.1,,,306878,top_route_1.rst
top_grt_1,mfsr_top,global route and repair,14467,,,-217.1,-2259.0,6.8,0,,306878,top_route_1.rst
part_route_1,mfsr_part,detailed route (stopped after 3 passes),64869,,,,,,0,9484,34333,part_route_1.rst
part_route_2 placement,mfsr_part,detailed placement,64914,64567,57.92,0.0,0.0,12.5,,,34333,part_route_2.rst
part_route_2 clock tree,mfsr_part,clock tree (slow and fast),,,,-3.3,-7.3,7.4,,,34333,part_route_2.rst
part_route_2 global route,mfsr_part,global route and two repairs,,,,-16.4,-23.4,9.1,0,,34333,part_route_2.rst
part_route_2 final,mfsr_part,detailed route (4 passes) and extraction,,,,-72.1,-3179.5,1.4,0,659,34333,part_route_2.rst
top_route_2 placement,mfsr_top,detailed placement,,16063,91.95,3.5,0.0,39.6,,,306878,top_route_2.rst
top_route_2 global route,mfsr_top,global route and repair,,,,-31.9,-50.3,8.0,0,,306878,top_route_2.rst
top_route_2 final,mfsr_top,detailed route (4 passes) and extraction,,,,-27.1,-44.5,-4.9,0,18,306878,top_route_2.rst
part_route_3 placement,mfsr_part,detailed placement,64914,64805,57.98,-1.1,-1.8,13.0,,,34333,part_route_3.rst
part_route_3 clock tree,mfsr_part,clock tree (slow and fast),,,,0.1,0.0,7.5,,,34333,part_route_3.rst
part_route_3 global route,mfsr_part,global route and two repairs with margins,,,,-9.7,-9.7,9.9,0,,34333,part_route_3.rst
part_route_3 route,mfsr_part,detailed route (10 passes) and extraction,,,,-65.9,-1138.1,3.9,0,0,34333,part_route_3.rst
part_route_3 final,mfsr_part,threshold swaps on the extracted route and extraction,,,,6.0,0.0,3.9,0,0,34333,part_route_3.rst
part_route_4 placement,mfsr_part,detailed placement,64919,68292,59.48,-0.9,-0.9,12.9,,,34333,part_route_4.rst
part_route_4 clock tree,mfsr_part,clock tree (slow and fast),,,,0.1,0.0,7.1,,,34333,part_route_4.rst
part_route_4 global route,mfsr_part,global route and two repairs with margins,,76902,,2.7,0.0,8.7,0,,34333,part_route_4.rst
part_route_4 route,mfsr_part,detailed route stopped in pass 6,,,,,,,0,3946,34333,part_route_4.rst
part_route_5 placement,mfsr_part,detailed placement,64919,65664,58.39,1.3,0.0,12.9,,,34333,part_route_5.rst
part_route_5 clock tree,mfsr_part,clock tree (slow and fast),,,,-1.0,-1.8,5.9,,,34333,part_route_5.rst
part_route_5 global route,mfsr_part,global route and two repairs with margins,,72750,,2.6,0.0,-1.3,0,,34333,part_route_5.rst
top_route_3 placement,mfsr_top,detailed placement,,17903,92.06,-42.4,-79.9,20.1,,,306878,top_route_3.rst
top_route_3 global route,mfsr_top,global route and repair,,,,-26.8,-53.2,8.5,0,,306878,top_route_3.rst
top_route_3 final,mfsr_top,detailed route (7 passes) and extraction,,,,-35.3,-840.3,1.8,0,0,306878,top_route_3.rst
part_route_5 detailed route,mfsr_part,detailed route (stopped in pass 11),,,,,,,,79,34333,part_route_5.rst
top_route_4 placement,mfsr_top,detailed placement,,17837,92.05,-33.9,-63.9,17.9,,,306878,top_route_4.rst
top_route_4 global route,mfsr_top,global route and repair,,,,-23.7,-52.7,10.0,0,,306878,top_route_4.rst
top_route_4 final,mfsr_top,detailed route (7 passes) and extraction,,,,0.2,0.0,-2.7,0,0,306878,top_route_4.rst
top_route_5 placement,mfsr_top,detailed placement,,17790,92.04,-18.6,-44.9,21.2,,,306878,top_route_5.rst
top_route_5 global route,mfsr_top,global route and repair,,,,-18.9,-18.9,4.0,0,,306878,top_route_5.rst
part_route_5 detailed route (third),mfsr_part,detailed route (9 passes),,,,,,,,79,34333,part_route_5.rst
part_route_6 global route,mfsr_part,global route and repair,,,,8.6,0.0,-2.7,0,,34333,part_route_6.rst
part_route_6 final,mfsr_part,detailed route (8 passes) and extraction,,,,6.1,0.0,3.6,0,39,34333,part_route_6.rst
top_route_6 global route,mfsr_top,global route and repair,,17792,92.05,-29.6,-33.5,10.0,0,,306878,top_route_6.rst
top_route_7 global route,mfsr_top,global route and repair,,,,-51.6,-102.8,10.0,0,,306878,top_route_7.rst
part_route_7 placement,mfsr_part,detailed placement,64874,65664,58.39,1.3,0.0,12.9,,,34333,part_route_7.rst
part_route_7 global route,mfsr_part,global route and repair,,,,-7.1,-19.8,2.8,0,,34333,part_route_7.rst
part_route_7 final,mfsr_part,detailed route (8 passes) and extraction,,,,0.2,0.0,1.7,0,74,34333,part_route_7.rst
top_route_8 global route,mfsr_top,global route and repair,,17773,92.04,-107.6,-242.6,10.0,0,,306878,top_route_8.rst
top_route_9 global route,mfsr_top,global route and repair,,17731,92.04,21.9,0.0,10.0,0,,306878,top_route_9.rst
top_route_10 global route,mfsr_top,global route and repair,,17774,92.04,26.7,0.0,10.0,0,,306878,top_route_10.rst
top_route_10 final,mfsr_top,detailed route (7 passes) and extraction,,20295,,8.5,0.0,-17.3,0,0,306878,top_route_10.rst
top_route_11 final,mfsr_top,route repair and extraction again,,20295,,8.5,0.0,-7.7,0,0,306878,top_route_11.rst
top_route_12 global route,mfsr_top,global route and repair,,19328,92.09,7.0,0.0,10.3,0,,306878,top_route_12.rst
top_route_13 global route,mfsr_top,global route and repair,,19028,92.06,22.7,0.0,10.3,0,,306878,top_route_13.rst
top_route_13 final,mfsr_top,detailed route (7 passes) and hold ECO,,21072,,5.5,0.0,10.1,0,0,306878,top_route_13.rst
top_route_14 global route,mfsr_top,global route and repair,,19028,92.06,20.0,0.0,10.5,0,,306878,top_route_14.rst
top_route_14 final,mfsr_top,detailed route (7 passes) and hold ECO,,20794,,7.6,0.0,9.8,0,1,306878,top_route_14.rst
part_route_9 band trial,mfsr_part,detailed route pass 0 on part_route_7's placement (killed in pass 1),64874,,,,,,0,29221,34333,part_route_9.rst
part_route_9 routability trial,mfsr_part,global placement (routability driven),64874,,,-168.7,,,,,34333,part_route_9.rst
part_route_9 placement,mfsr_part,detailed placement,65545,67046,58.06,1.7,0.0,13.0,,,34333,part_route_9.rst
part_route_9 clock tree,mfsr_part,clock tree (slow and fast),,,,1.8,0.0,8.8,,,34333,part_route_9.rst
part_route_9 global route,mfsr_part,global route and two repairs with margins,,,,-14.7,-16.2,-1.7,0,,34333,part_route_9.rst
part_route_9 final,mfsr_part,detailed route (17 passes) and threshold swaps,,,,10.6,0.0,4.4,0,0,34333,part_route_9.rst
top_route_15 final,mfsr_top,route repair and final on part_route_9's views,,,,25.4,0.0,3.8,0,1,306878,top_route_15.rst
part_route_9 sign-off,mfsr_part,whole sign-off (SIGNOFF FAIL; clocks open),65500,75582,61.06,10.6,0.0,4.4,0,0,34333,signoff_4.rst
top_route_15 sign-off,mfsr_top,whole sign-off (SIGNOFF FAIL; routing and clocks; levels open),14778,20794,92.12,8.1,0.0,3.8,0,1,306878,signoff_4.rst
part_route_10 clock ECO trial at 66 ps,mfsr_part,clock ECO (10 pins) and route repair on part_route_9,,,,10.5,0.0,-5.5,0,0,34333,part_route_10.rst
part_route_10 final,mfsr_part,clock ECO (3 pins) and route repair on part_route_9,,,,10.5,0.0,4.2,0,0,34333,part_route_10.rst
top_route_16 final,mfsr_top,clock tree to GDS on top_route_15's placement,,,,21.7,0.0,10.2,0,0,306878,top_route_16.rst
part_route_10 sign-off,mfsr_part,whole sign-off (SIGNOFF PASS),65500,75582,61.06,10.5,0.0,4.2,0,0,34333,signoff_5.rst
top_route_16 sign-off,mfsr_top,whole sign-off (SIGNOFF OPEN; ir under its tool row),14778,20697,92.12,24.0,0.0,10.2,0,0,306878,signoff_5.rst
flat_timing_3,both,make flat-timing on part_route_10 and top_route_16 (pass),,,,11.0,0.0,4.5,,,,flat_timing_3.rst
release_1,mfsr_part,detailed route stopped at pass 49 (clean rebuild of commit 96896e4),65500,,,,,,,4,34333,release_1.rst
mutants_4,mfsr_part,mutants (top-level bench alone 27 of 30),,,,,,,,,,mutants_4.rst
release_3,mfsr_part,whole sign-off at commit 759a7b3 (SIGNOFF FAIL; hold -9.7 ps at the fast corner),65500,75645,61.05,10.3,0.0,-9.7,,0,34333,release_3.rst
release_3,mfsr_top,clock tree stopped on the scan reorder (commit 759a7b3),,,,,,,,,306878,release_3.rst
release_3,mfsr_part,whole sign-off at commit e74375f with stage 5_6_hold (SIGNOFF PASS),65500,75769,61.08,10.3,0.0,7.8,,0,34333,release_3.rst
release_3,mfsr_top,whole sign-off at commit e74375f (SIGNOFF OPEN; ir under its tool row),14778,20723,92.12,22.8,0.0,10.6,0,0,306878,release_3.rst
release_3,both,make flat-timing and make top-ir at commit e74375f (pass; top-ir 1.88% and 1.88%),,,,10.3,0.0,7.8,,,,release_3.rst
mutants_5,mfsr_top,mutants with the clock gate check in an extra bench (30 of 30; 29 of 30 by the top-level bench alone),,,,,,,,,,mutants_5.rst
release_4,mfsr_part,main route at its bound of 40 passes (clean clone of 5e1697a),65545,,,,,,,3,34333,release_4.rst
release_4,mfsr_part,route ECO held 1 violation from pass 5 to pass 43 and was stopped,,,,,,,,1,34333,release_4.rst
release_4 eco trial 1,mfsr_part,route ECO on the run's 5_2_route.odb with 284 nets near the markers unrouted (531 violations at pass 7; stopped),,,,,,,,531,34333,release_4.rst
release_4 eco trial 2,mfsr_part,route ECO on the run's 5_2_route.odb with 59 short nets near the markers unrouted (1 violation after pass 17; stopped),,,,,,,,1,34333,release_4.rst
release_5,mfsr_part,main route converged to no violation in pass 21 (clean clone of 2eadc2b),65545,67046,58.06,,,,0,0,34333,release_5.rst
release_5,mfsr_part,whole sign-off at commit 2eadc2b (SIGNOFF FAIL; clock-pin slew 61.8 ps at the typical corner),65500,76079,61.15,10.5,0.0,7.7,,0,34333,release_5.rst
release_5,mfsr_top,whole sign-off at commit 2eadc2b (SIGNOFF FAIL; routing 1 violation; drc 12418 M4.W.3 markers; levels; ir under its tool row),14778,20786,92.12,47.6,0.0,10.2,0,12418,306878,release_5.rst
release_5,both,make flat-timing in function mode at commit 2eadc2b (pass; shift mode not finished at the record),,,,10.5,0.0,7.7,,,,release_5.rst
release_5 clock eco trial,mfsr_part,stage 5_4_clock with the leaf copy on the run's 5_3_eco.odb (113 violations at pass 0; unfinished at the record),,,,,,,,113,34333,release_5.rst
release_6,mfsr_part,main route 1 violation at its 40-pass bound (clone of 6cb3c03; macro-rail vias cut to 0.024 um),65545,67046,58.06,,,,0,1,34333,release_6.rst
release_6,mfsr_part,stage 5_3_eco (4 violations at its 20-pass bound),,,,,,,,4,34333,release_6.rst
release_6 5_4_clock,mfsr_part,stage 5_4_clock at ffd9f1e (moved cells put back by the legalizer; stopped at pass 10 with 4 violations),,,,,,,,4,34333,release_6.rst
release_6,mfsr_part,stage 5_4_clock at c36c888 (leaf copy and cell moves; 10 violations at its 20-pass bound),,,,,,,,10,34333,release_6.rst
release_6,mfsr_part,stage 5_5_repair (65 threshold swaps; flow estimate after the swaps),,,,10.3,,5.0,,,34333,release_6.rst
release_6,mfsr_part,stage 5_6_hold (87 buffers; route converged to 0 in pass 7),,,,,,,,0,34333,release_6.rst
release_6,mfsr_part,whole sign-off at commit 10c38ca (SIGNOFF PASS),65500,75888,61.12,10.1,0.0,6.8,,0,34333,release_6.rst
release_6,mfsr_top,main route converged to no violation in pass 6 (frame_seq with per-partition band counts),15288,,,,,,,0,306878,release_6.rst
release_6,mfsr_top,whole sign-off at commit 10c38ca (stopped during drc; clocks failed on one clock pin at 68.1 ps at the typical corner),15280,,,,,,,,306878,release_7.rst
run_7,mfsr_top,main route from 4_cts at commit bfa05da (far clock pins on buffer copies; 1 violation at its 8-pass bound),,,,,,,,1,306878,release_7.rst
run_7,mfsr_top,hold ECO (187 buffers; route converged to 0 in pass 7),,,,20.4,0.0,8.4,,0,306878,release_7.rst
run_7,mfsr_top,whole sign-off at commit cebb588 (SIGNOFF OPEN; ir under its tool row),15280,21606,92.15,30.1,0.0,10.1,0,0,306878,release_7.rst
run_7,both,make flat-timing at commit cebb588 (pass in both modes),,,,10.5,0.0,7.6,,,,release_7.rst
