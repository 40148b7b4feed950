run,level,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,cells,utilization_pct,record
place_1,kva_slice,3_place,-254.3,-1694.4,-11.5,not run,not run,6695,45844,53.7,place_1.rst
place_1,kva_merge,3_place,-220.4,-2059.3,-12.8,not run,not run,2537,19478,51.3,place_1.rst
place_2,kva_slice,3_place,-22.7,-548.6,-10.7,not run,not run,6696,45851,53.7,place_2.rst
place_2,kva_merge,3_place,-79.0,-2317.0,-13.0,not run,not run,2533,19428,51.0,place_2.rst
place_3,kva_slice,3_place repaired,-7.3,-61.1,-10.6,not run,not run,6696,45852,53.7,place_2.rst
place_3,kva_merge,3_place repaired,-16.2,-123.7,-12.9,not run,not run,2533,,51.0,place_2.rst
place_4,kva_slice,3_place repaired,-2.2,-5.1,-9.4,not run,not run,6674,45706,53.5,place_engine_1.rst
place_engine_1,kva_engine,2_2_floorplan_macro failed,,,,not run,not run,,,,place_engine_1.rst
place_engine_2,kva_engine,3_5_place_dp failed,,,,not run,not run,,,,place_engine_1.rst
place_engine_3,kva_engine,3_place repaired,-194.3,-18060.4,-6.8,not run,not run,2998,20283,,place_engine_1.rst
place_5,kva_slice,3_place repaired,-3.7,-3.7,-11.3,not run,not run,5784,37854,53.6,place_5.rst
place_5,kva_merge,3_place repaired,3.7,0.0,-13.7,not run,not run,2661,20082,52.6,place_5.rst
place_engine_4,kva_engine,3_place repaired,1.2,0.0,-6.5,not run,not run,3014,20308,,place_engine_4.rst
cts_1,kva_slice,4_1_cts failed (RSZ-0060),,,,not run,not run,,,,cts_1.rst
cts_2,kva_slice,4_1_cts repaired,-100.8,,-131.4,not run,not run,,,,cts_2.rst
cts_2,kva_merge,4_1_cts repaired,-90.1,,-88.7,not run,not run,,,,cts_2.rst
engine_route_1,kva_engine,5_1_grt failed (DRT-0073),-309.3,,11.4,not run,not run,,,,engine_route_1.rst
route_1,kva_slice,6_final,-18.2,-71.2,10.1,0,0,6732,44650,61.2,route_1.rst
route_1,kva_merge,6_final,-25.0,-103.1,8.6,0,0,3098,23666,58.4,route_1.rst
trial_v4,kva_slice,6_final (trial variant),-14.5,,,0,2 shorts,,,,route_1.rst
engine_trial_2,kva_engine,4_cts trial (route_1 views),-56.5,,,6601 (M3/M5 at 5_1_grt),not run,,,,engine_trial_2.rst
route_2a,kva_slice,6_final,17.0,0,10.3,0,0,6738,44744,60.7,route_2.rst
route_2,kva_slice,6_final (rerun from the tree; not kept),-8.3,,,0,0,,,,route_2.rst
route_2,kva_merge,6_final,-32.4,-40.5,8.4,0,0,3102,23733,58.1,route_2.rst
engine_route_2,kva_engine,6_final,-89.0,-1392,-22.4,0,2 shorts,4231,30190,,engine_route_2.rst
full_1,kva_slice,6_final (make signoff),19.2,0,9.6,0,0,6731,44721,60.7,full_1.rst
full_1,kva_merge,6_final (make signoff),-23.6,-24.3,8.7,0,0,3096,23667,58.0,full_1.rst
full_1,kva_engine,6_final (make signoff),-63.9,-5945,1.7,0,5 M6 in keep-out strips,3823,27021,,full_1.rst
engine_route_3,kva_engine,6_final,-36.8,-423.3,5.9,0,0,3694,25965,,engine_route_3.rst
engine_ir_1,kva_engine,6_final of engine_route_3 with the grid rebuilt (ir only),not run,not run,not run,not run,not run,,,,engine_ir_1.rst
engine_ir_1,kva_merge,6_final of full_1 with the grid rebuilt (ir only),not run,not run,not run,not run,not run,,,,engine_ir_1.rst
route_3,kva_merge,6_final,9.0,0,9.1,0,0,3095,23660,58.4,route_3.rst
engine_route_4,kva_engine,5_1_grt (stopped; 5-iteration probe),-81.5 (flow after the tree; scan_in of u_slice3),,15.0 (flow after the tree),24656,not run,,,,engine_route_4.rst
a1_1,kva_merge,6_final of variant a1 (eco-a1 on route_3),-50.1,,3.3,0,8313 minimum-area and 2977 corner-spacing (sign-off routing),3118,,,route_repair_1.rst
route_4,kva_merge,6_final (tree of commit 13bcac3 on route_3's placement; repair after routing in two passes),2.4,0,15.0,0,0,3107,23775,58.5,route_4.rst
route_4,kva_slice,6_final (full_1's routed database; repair after routing in two passes),21.7,0,11.7,0,0,6754,44950,61.3,route_4.rst
engine_route_5,kva_engine,5_2_route (stopped at detailed routing iteration 9; 938 violations),,,,628,not run,,,,engine_route_5.rst
a1_2,kva_merge,6_final of variant a1 (eco-a1 on route_4; two passes),0.4 (flow),,4.6 (flow),0,not run,,,,route_4.rst
engine_route_8,kva_engine,6_final of variant r8 (repair after routing in two passes; every net routed again),-0.5,-0.5,9.8,0,7 (M8.S.5),3662,25317,81.0,engine_route_8.rst
engine_route_8,kva_engine,6_final of variant r8b (a third repair pass on r8),-7.7,-9.2,12.8,0,2 (M8.S.5),3688,25378,81.0,engine_route_8.rst
a1_6,kva_merge,6_final of variant a1 (eco-a1 on route_4; four passes and the Vt step),5.6,0,7.2,0,0,3126,,,a1_6.rst
engine_route_9,kva_engine,6_final of variant r9b (repair after routing again from r8's detailed route: port clock balanced; two passes; every net routed again in sessions of their own),6.9,0,9.0,0,0,3688,25561,81.0,engine_route_9.rst
engine_route_9,kva_engine,6_final of variant r9c (a third repair pass on r9b; not the engine's result),3.0,0,12.3,0,3 router shorts against u_merge (M4 to M6 at its west edge),3697,25586,81.0,engine_route_9.rst
engine_route_9,kva_engine,6_final of variant a1 (eco-a1 on r9b; one pass and the Vt step; A1 constraints),18.0,0,2.4,0,0,3717,25617,81.0,engine_route_9.rst
engine_route_10,kva_engine,6_final of variant r9d (r9b with the repair's closing Vt swap alone; not the engine's result),6.9,0,9.0,0,0,3688,25561,81.0,engine_route_10.rst
engine_route_10,kva_engine,6_final of variant r10 (synthesis to GDS in one sequence of the committed make targets; two repair passes and the Vt swap),9.8,0,7.1,0,0,3597,24925,80.9,engine_route_10.rst
a1_7,kva_merge,6_final of variant a1 (eco-a1 on route_4 with the current ECO; two passes and the Vt step),2.6,0,8.4,0,0,3111,23795,58.5,a1_7.rst
engine_route_10,kva_engine,6_final of variant a1 (eco-a1 on r10; one pass and the Vt step; A1 constraints),4.2,0,-0.5,0,0,3623,24980,81.0,engine_route_10.rst
engine_route_11,kva_engine,6_final of variant r12 (r10 with one closing pass of the repair; not the engine's result),12.0,0,5.8,0,0,3602,24930,80.9,engine_route_11.rst
engine_route_11,kva_engine,6_final of variant r13 (r12 with two more closing passes and slice 0's clock-pin buffer at RVT; not the engine's result),13.1,0,7.2,0,2,3604,24931,80.9,engine_route_11.rst
engine_route_11,kva_engine,6_final of variant r14 (r13 with a fourth closing pass; the engine's A0 result; SIGNOFF PASS; 2 router shorts against the removed keep-out strips),12.9,0,7.4,0,2,3604,24933,80.9,engine_route_11.rst
engine_route_11,kva_engine,6_final of variant a1 (eco-a1 on r13; one incremental pass and the Vt step; A1 constraints; three router shorts),10.0,0,5.3,0,5,3622,24984,81.0,engine_route_11.rst
engine_route_12,kva_engine,6_final of variant a1 (eco-a1 on r14; one incremental pass and one closing pass and the Vt step; A1 constraints; SIGNOFF OPEN; three router shorts at slice 1's west edge),5.4,0,3.6,0,5,3665,25067,81.0,engine_route_12.rst
engine_route_13,kva_engine,6_final of variant a1_e13a (eco-a1 on r14; second try: cells given only another Vt keep their wires; one pass and one closing pass at the stage's layer adjustment and the Vt step; A1 constraints; flow figures; not signed off),3.1 (flow),,8.7 (flow),0,12 (router report),,,,engine_route_13.rst
engine_route_13,kva_engine,6_0_a1_pass of variant a1 (eco-a1 on r14 with the three fixes; first pass only; the run was stopped before its end),13.2 (flow),,5.7 (flow),0,4 (router report),,,,engine_route_13.rst
route_5,kva_merge,6_final (clean-checkout rebuild; repair with RSZ-0074 caught; SIGNOFF PASS),4.5,0,14.1,0,0,3104,23737,58.5,route_5.rst
route_5,kva_merge,6_final of variant a1 (eco-a1 on route_5; four passes and the Vt swap; A1 constraints; SIGNOFF FAIL on one port register's skew),7.1,0,7.8,0,0,3111,23774,58.5,route_5.rst
route_5,kva_slice,6_final (clean-checkout rebuild; two repair passes checking clock pins in the first only; SIGNOFF OPEN on one clock pin at TT),28.2,0,12.2,0,0,6759,45029,,route_5.rst
engine_route_14,kva_engine,3_3_place_gp (mended RTL on route_5's partitions; GPL-0305 in four tries),,,,not run,not run,,,,engine_route_14.rst
route_5,kva_slice,6_final of variant a1 (eco-a1 on route_5; four passes and the Vt swap; A1 constraints; SIGNOFF FAIL on A0's clock pin at TT),29.4,0,7.3,0,0,6766,45059,61.4,route_5.rst
engine_route_15,kva_engine,5_2_route in progress (mended RTL; no timing-driven step; density 0.25; clock nets' wide-spacing rule off before global routing; 113 router violations after 43 of 64 iterations when stopped; setup in the flow's mode at global routing),-116.0 (flow),-6608 (flow),,320,113 (router),,,,engine_route_15.rst
engine_route_16,kva_engine,5_1_grt of try e8 (e7's tree database; layer adjustment 0.15; its detailed routing stopped at 6211 violations after 10 iterations; setup in the flow's mode at global routing),-33.9 (flow),-405 (flow),,0,6211 (router; stopped),,,,engine_route_16.rst
engine_route_16,kva_engine,5_2_route of try e13 (e7's resized placement legalized with two sites of padding; 0.15; stopped after 18 iterations; setup in the flow's mode at global routing),-51.1 (flow),-2143 (flow),,0,10920 (router; stopped),,,,engine_route_16.rst
engine_route_16,kva_engine,5_2_route in progress of try e17 (committed settings: region corridor 12 um; padding two sites but the region's registers; 0.15; setup in the flow's mode at global routing),-73.2 (flow),-5383 (flow),,0,104 (router; after 19 iterations),,,,engine_route_16.rst
engine_route_17,kva_engine,5_2_route of try e17 (committed settings; detailed routing ended after 30 iterations; 77 minutes at 8 threads),,,,0,9 (router),,,,engine_route_17.rst
engine_route_17,kva_engine,5_2_route after repair pass 1 (every net routed again; flow's figures with the repair's margins; -28.4 ps in func; second pass routing when this round ended),-51.3 (flow),-736 (flow),-8.6 (flow),,125 (router),,,,engine_route_17.rst
engine_route_17,kva_merge,6_final of variant a1 (ECO keeping the frozen tree's wires on route_5's merge; three passes and the Vt swap; A1 constraints; SIGNOFF OPEN on the tool row alone),7.3,0,8.5,0,0,3111,,,engine_route_17.rst
engine_route_17,kva_slice,6_final (route_5's placement laid out again from the tree step with SRAM clock buffers; one repair pass; SIGNOFF PASS),22.3,0,12.6,0,0,6756,,,engine_route_17.rst
engine_route_17,kva_engine,5_2_route after repair pass 2 (every net routed again; flow's figures with the repair's margins; -31.1 ps in func; closing pass 1 routing when this round ended),-59.7 (flow),-543 (flow),-7.2 (flow),,41 (router),,,,engine_route_17.rst
engine_route_18,kva_engine,6_final (engine_route_17's pass-2 database; setup Vt swap; one closing pass; tie-off ECO; flow's figures with the repair's margins),-8.9 (flow func),-201 (flow),-13.3 (flow),,25 (router),,,,engine_route_18.rst
engine_route_18,kva_slice-a1,6_final (A1 on engine_route_17's slice A0; signoff FAIL on a stale row then removed; electrical tool row),24.5,0,6.2,0,0,,,,engine_route_18.rst
