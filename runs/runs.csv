run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells
band_engine_first_placement,band_engine,synthesis,128.4,0.0,-12.0,,,15418.8,83119
band_engine_first_placement,band_engine,placement with repair,1.9,0.0,13.1,,,16858.8,87312
rtsa_first_placement_8_bands,rtsa,placement with repair,-281.5,-2621.1,13.9,,,252620.6,41235
rtsa_first_placement_6_bands,rtsa,placement with repair,0.4,0.0,13.9,,,189822.3,32704
rtsa_first_placement_6_bands_corrected,rtsa,placement with repair,-23.9,-81.1,13.8,,,189811.5,32653
band_engine_route_pilot,band_engine,clock tree and repair,-25.1,-25.1,7.1,,,,93071
band_engine_route_pilot,band_engine,global route,-26.8,-534.6,-14.1,0,,,93071
rtsa_tree_interim_views,rtsa,tree and repair,-293.9,-991.3,5.3,,,191201.5,46085
rtsa_grt_m7_top_interim_views,rtsa,global route,-626.6,-13577.6,-97.1,54447,,191201.5,46085
rtsa_grt_m9_top_interim_views,rtsa,global route,-259.1,-3487.7,-13.2,0,,191201.5,46085
band_engine_route,band_engine,routed and extracted,-18.4,-131.3,-26.9,0,0,13153.0,93083
band_engine_closure,band_engine,placement with repair,0.6,0.0,,,,,
band_engine_closure,band_engine,clock tree and repair,6.3,0.0,9.2,,,,
band_engine_closure,band_engine,global route,-37.1,-776.6,-18.6,0,,,
band_engine_closure,band_engine,routed and extracted before the repair round,-7.5,-21.2,-7.4,0,0,,
band_engine_closure,band_engine,repair round routed and extracted,-64.6,-1372.6,-4.3,0,0,13242.5,94342
rtsa_route,rtsa,placement with repair,0.7,0.0,13.8,,,190344.3,
rtsa_route,rtsa,tree and repair,-40.6,-258.6,7.6,,,,
rtsa_route,rtsa,global route,-68.3,-3000.4,-5.6,0,,,
rtsa_route,rtsa,detailed route stopped at 40% of the first pass,,,,,23866,,
rtsa_route_square_30,rtsa,global route,-75.8,-3070.5,-13.2,0,,,
rtsa_route_seams,rtsa,global route with every track,-107.5,-3014.8,-9.4,0,,,
rtsa_route_seams,rtsa,global route with half of M2,-148.1,-3319.8,-15.9,0,,,
rtsa_route_seams,rtsa,detailed route stopped at 50% of the first pass,,,,,32058,,
rtsa_route_density_30,rtsa,placement with repair,-6.2,-10.9,,,,,
rtsa_route_density_30,rtsa,global route with half of M2,-74.9,-1693.0,-9.5,0,,,
rtsa_route_square_rank,rtsa,placement with repair,-8.2,-19.2,,,,,
rtsa_route_square_rank,rtsa,tree and repair,-29.4,-317.5,7.1,,,,
rtsa_route_square_rank,rtsa,global route with half of M2,-75.4,-2353.0,-15.4,0,,,
rtsa_route_square_rank,rtsa,detailed route stopped at 50% of the first pass (6 threads),,,,,4242,,
band_engine_closure,band_engine,second repair round routed and extracted (474 router violations),5.5,0.0,-6.8,0,474,13267.4,94595
band_engine_reroute,band_engine,global route after the repair round,-27.7,-452.1,-11.3,0,,,
band_engine_reroute,band_engine,full detailed route after the repair round (6 threads),0.9,0.0,-11.7,0,0,13267.4,94595
rtsa_route_full,rtsa,detailed route on the 30% placement (12 threads) and extraction,-93.7,-1873.6,-40.6,0,0,,
rtsa_first_signoff,rtsa,routed top before repair: first sign-off run (stopped in drc),-93.7,-1874.0,-40.6,0,,,
rtsa_eco,rtsa,repair round on the routed top: changed nets routed on the kept wires (12 threads) and extracted,-50.2,-458.5,-9.9,0,0,6743.3,46258
rtsa_second_signoff,rtsa,after the repair round: second sign-off run (drc on 792 of 3960 windows: no judged marker),-50.2,-458.5,-9.9,0,0,6743.3,46258
band_engine_last_round,band_engine,last repair round routed on the kept wires (7_7_eco) and its final database (flow reports),4.4,0.0,-7.1,,0,13362.3,95773
band_engine_fourth_signoff,band_engine,fourth sign-off run on the final database from 7_7_eco,4.4,0.0,-7.1,,0,13362.3,95773
band_engine_hold_round,band_engine,second round with the tree kept (7_9_eco): routing ended with 57 violations,,,,,57,,
rtsa_replace_placement,rtsa,placement repair with the port registers anchored (5_3_repair),0.6,0.0,,,,,
rtsa_replace_grt,rtsa,global route with the port registers anchored (6_3_grt; setup and hold on global-route parasitics),-62.8,-2166.1,-2.9,0,,6717.1,45757
band_engine_route_fix,band_engine,route fix of the second round (7_10_fix) and its final database (flow reports),5.1,0.0,8.0,,0,13373.8,95928
band_engine_fifth_signoff,band_engine,fifth sign-off run on the final database from 7_10_fix,5.1,0.0,8.0,,0,13373.8,95928
rtsa_grt_repaired,rtsa,repair round on the global routes (6_3_grt; setup and hold on global-route parasitics),-2.3,-5.1,6.7,0,,6862.0,46870
rtsa_replace_routed,rtsa,detailed routing of the repaired global route (6_4_route; extracted parasitics with the tree views),-21.5,-56.0,-16.7,0,0,6862.0,46870
rebuild,band_engine,synthesis with the small modules flattened (keep size 5000),110.2,0.0,-12.0,,,14107.8,71742
rebuild,band_engine,placement with repair (5_4_place),-0.0,-0.0,13.6,,,15450.1,75356
rebuild,band_engine,tree and repair (6_2_repair),5.2,0.0,10.0,,,,
rebuild,band_engine,global route (7_1_grt),-44.5,-812.8,-9.3,0,,,
rebuild,band_engine,detailed route (7_2_route) and its extraction before the first repair round,-12.1,-25.6,-4.9,0,0,,
rebuild,band_engine,route fix of the second repair round (7_10_fix): final database,,,,0,0,,
rebuild_band_signoff,band_engine,sign-off run on the final database from 7_10_fix (clock-pin slew 68.5 ps at TT on 5 pins),8.5,0.0,8.7,,0,11898.0,82811
rebuild,rtsa,placement with repair (5_4_place) on the new partition's placed views,-0.7,-1.2,13.8,,,5662.7,35121
rebuild,rtsa,repair on the global routes (6_3_grt; global-route parasitics),-2.1,-2.5,6.3,0,,,
rebuild,rtsa,detailed route (6_4_route) and its extraction before the repair round on the routed top,-12.4,-14.0,-29.1,0,0,,
rebuild,rtsa,repair round on the routed top with the port balance (6_4_eco): routing ended with violations,,,,0,316,,
rebuild_top_signoff,rtsa,third top sign-off run on the final database (partial: drc and levels not reported at the time of writing),-9.1,-9.1,,,316,,
clock_leaf_v1_band_signoff,band_engine,sign-off run on the final database from the first clock leaf stage (4be6e51; clock-pin slew 81.1 ps at TT on 3 pins; hold -15.4 ps at FF on 2 endpoints),8.5,0.0,-15.4,,0,11898.9,
third_build,band_engine,clock leaf stage split by place (7_11_clock): final database,,,,0,0,,
third_build_band_signoff,band_engine,sign-off run on the final database from 7_11_clock (SIGNOFF PASS on the second run; clock-pin slew 49.9 ps at TT),8.5,0.0,8.6,,0,11898.5,
third_build,rtsa,final stage after 6_4_last and fill (6_final; extracted; flow report),5.9,0.0,6.4,0,0,6995.1,48983
third_build_top_signoff,rtsa,top sign-off run on the final database (SIGNOFF OPEN: 27 passed; power and ir open on the locked macro powers),5.9,0.0,9.9,,0,6995.1,
third_build_flat,rtsa,flat timing on the final netlists at SS (hold -76.2 ps on input ports; -0.5 ps across the boundary; +1.2 ps across it at FF),5.9,0.0,-76.2,,,,
clean_checkout_make_signoff,rtsa,make signoff from a clean checkout of bff2fba stopped after an hour (partition at 7_4_grt; top 6_3_grt hold +2.86 ps against +6.30 ps on the third build),,,2.9,0,,,
make_signoff_built_tree,rtsa,make signoff on the built tree in 2 h 3 min (partition SIGNOFF PASS; top SIGNOFF OPEN on power and ir; measure fails on flat hold),5.9,0.0,9.9,,0,6995.1,
mended_rtl_band_engine,band_engine,partition rebuilt from an empty build folder and signed off (SIGNOFF PASS: 28 passed; scan_en timed in shift mode; stages repeated the third build),8.5,0.0,8.6,,0,11898.5,71742
mended_rtl_top_route,rtsa,top with the mended RTL through 6_4_route (0 violations); first repair round stopped on the port register balance over 6771 scan flops,-2.6,,7.3,0,0,,35385
mended_rtl_second_build,rtsa,both levels rebuilt from an empty build folder; partition stages repeated the first mended build; top through its first repair round on the routed top (6_4_eco: 0 violations; slack columns from its extraction before the repair); last repair round not reached,-16.3,,-35.0,0,0,,35385
mended_rtl_second_build_final,rtsa,second build final database (6_4_last: 0 violations) and top sign-off run: SIGNOFF FAIL with 25 passed (rtl on renamed quiet counts; levels run while the partition run was in progress; power and ir on their pending rows only),3.9,,10.0,0,0,7039.4,49332
mended_rtl_rebuild_939975a,rtsa,top built again from synthesis on 939975a (quiet counts in own blocks): sign-off rtl slack power pass; electrical fails on clkbuf_split_4/A 127.9 ps; ir fails on the lumped partition current (tool); slack columns from the flow report on the final database,7.0,0.0,1.6,0,0,7207.8,51117
mended_rtl_last_repair_4bcb400,rtsa,last repair stage again at 4bcb400 (clock buffer moved halfway to its driver) and top sign-off run: SIGNOFF OPEN with 28 passed (open: ir on its tool row only); slack columns from the sign-off run,7.0,0.0,7.6,0,0,7207.8,51117
