run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,record
lane_run1,mee_lane,placed,15.9,0.0,-9.5,,,7900,47.9,34706,7.3,lane_run1_first_place.rst
lane_run1,mee_lane,cts,-33.8,-706.8,9.7,,,8384,50.9,39758,6.7,lane_run1_first_place.rst
lane_run2,mee_lane,placed,-9.0,-10.7,-2.7,,,7898,47.9,34699,7.3,lane_run2_reset_budget.rst
lane_run2,mee_lane,cts,0.4,0.0,9.7,,,8176,49.6,36930,7.2,lane_run2_reset_budget.rst
lane_run2,mee_lane,grt,0.2,0.0,10.0,0,,8181,49.6,37000,7.2,lane_run2_reset_budget.rst
engine_run1,mee_engine,placed,-2838.6,-416249.7,-9.3,,,5743,75.9,43833,,engine_run1_fences.rst
engine_run2,mee_engine,placed,-14.7,-30.6,-9.7,,,5555,75.8,38992,12.3,engine_run2_placed.rst
engine_run3,mee_engine,placed,-0.9,-0.9,-11.1,,,5400,75.7,37812,12.7,engine_run3_lane_view.rst
lane_run3,mee_lane,placed,24.6,0.0,-3.6,,,7896,50.3,34704,7.3,lane_run3_outline.rst
lane_run3,mee_lane,cts,0.4,0.0,9.9,,,8169,52.1,36866,7.1,lane_run3_outline.rst
lane_run3,mee_lane,grt,2.5,0.0,10.0,0,,8177,52.1,36968,7.2,lane_run3_outline.rst
engine_run4,mee_engine,placed,-812.5,-847022.8,-4.8,,,7778,77.0,47318,12.9,engine_run4_spread.rst
engine_run5,mee_engine,placed,-120.1,-2219.1,-5.4,,,5449,75.7,39303,13.1,engine_run6_fences_by_area.rst
engine_run6,mee_engine,placed,9.1,0.0,-5.5,,,5397,75.7,39043,12.2,engine_run6_fences_by_area.rst
engine_run7,mee_engine,placed,-6.3,-35.7,-5.2,,,6425,75.8,42717,12.2,engine_run7_lane_outline.rst
lane_run4a,mee_lane,placed,73.2,0.0,-8.2,,,7587,50.0,32362,9.4,lane_run4_routed.rst
lane_run4a,mee_lane,cts,70.4,0.0,9.9,,,7880,51.9,34751,9.1,lane_run4_routed.rst
lane_run4a,mee_lane,grt,41.7,0.0,10.0,0,,7886,52.0,34824,9.1,lane_run4_routed.rst
lane_run4a,mee_lane,routed,24.8,0.0,5.0,0,0,7886,52.0,34824,9.1,lane_run4_routed.rst
lane_run4a,mee_lane,signoff,24.8,0.0,5.0,0,0,7886,52.0,34824,9.1,lane_run4_routed.rst
engine_run8,mee_engine,placed,-6.3,-35.7,-5.2,,,6425,75.8,42717,12.2,engine_run7_lane_outline.rst
engine_run9,mee_engine,placed,-40.7,-58.7,-39.2,,,5348,75.0,37474,13.1,engine_run9_routed_lane_view.rst
lane_run4b,mee_lane,placed,78.9,0.0,-8.2,,,7588,50.0,32368,9.4,lane_run4_routed.rst
lane_run4b,mee_lane,cts,61.4,0.0,9.9,,,7880,51.9,34783,9.1,lane_run4_routed.rst
lane_run4b,mee_lane,grt,42.4,0.0,10.0,0,,7891,52.0,34918,9.1,lane_run4_routed.rst
lane_run4b,mee_lane,routed,24.7,0.0,4.8,0,0,7891,52.0,34918,9.1,lane_run4_routed.rst
lane_run4b,mee_lane,signoff,24.7,0.0,4.8,0,0,7891,52.0,34918,9.1,lane_run4_routed.rst
engine_run10,mee_engine,placed,-207.5,-80700.0,,,,,,,,engine_run10_scan_clock.rst
engine_run10,mee_engine,cts,-199.3,-67600.0,10.0,,,,,,,engine_run10_scan_clock.rst
engine_run11,mee_engine,placed,-355.7,-271300.0,,,,,,,,engine_run13_global_route.rst
engine_run11,mee_engine,cts,-310.0,,-108.8,,,,,,,engine_run13_global_route.rst
engine_run12,mee_engine,placed,-125.7,-56500.0,,,,,,,,engine_run13_global_route.rst
engine_run12,mee_engine,cts,-192.1,,9.8,,,,,,,engine_run13_global_route.rst
engine_run13,mee_engine,cts,-115.1,-51900.0,8.4,,,,,,,engine_run13_global_route.rst
engine_run13,mee_engine,grt,,,,520473,,,,,,engine_run13_global_route.rst
engine_run14,mee_engine,placed,-2.9,-9.9,,,,,,,,engine_run14_square_zone.rst
engine_run14,mee_engine,cts,-0.1,,-18.0,,,,,,,engine_run14_square_zone.rst
engine_run14,mee_engine,grt,,,,110820,,,,,,engine_run14_square_zone.rst
engine_run14,mee_engine,droute_round0,,,,110820,345555,,,,,engine_run14_square_zone.rst
engine_run15,mee_engine,placed,-2.9,-9.9,,,,,,,,engine_run15_abstract_m6.rst
engine_run15,mee_engine,cts,-0.1,,-17.9,,,,,,,engine_run15_abstract_m6.rst
engine_run15,mee_engine,grt,,,,25753,,,,,,engine_run15_abstract_m6.rst
engine_run15,mee_engine,droute_round0,,,,25753,30090,,,,,engine_run15_abstract_m6.rst
engine_run16,mee_engine,placed,-4.5,-48.2,,,,,,,,engine_run16_tall_spine.rst
engine_run16,mee_engine,cts,-31.0,-946.7,9.8,,,,,,,engine_run16_tall_spine.rst
engine_run16,mee_engine,grt,,,,0,,,,,,engine_run16_tall_spine.rst
engine_run16,mee_engine,routed_rcx,-98.3,-15803.0,-27.9,0,1,,,,,engine_run16_tall_spine.rst
engine_run17,mee_engine,grt_repaired,-68.6,-2690.5,10.0,0,,,,,,engine_run17_routed.rst
engine_run17,mee_engine,routed,,,,0,0,7444,59.6,49917,7.8,engine_run17_routed.rst
engine_run17,mee_engine,signoff,-15.4,-308.7,-6.5,0,0,7444,59.6,49917,7.8,engine_run17_routed.rst
engine_run18,mee_engine,eco_routed_rcx,-39.8,-1252.5,-1.9,0,2,,,,,engine_run18_routed_eco.rst
engine_run19,mee_engine,eco_routed_rcx,-16.6,-38.7,3.2,0,0,,,,,engine_run19_eco_kept_guides.rst
engine_run20,mee_engine,grt,-54.2,-212.0,10.0,0,,,,,,engine_run20_grid_resets_eco.rst
engine_run20,mee_engine,eco_routed_rcx,-8.4,-15.8,-3.5,0,3,,,,,engine_run20_grid_resets_eco.rst
engine_run20,mee_engine,signoff,-8.4,-15.8,-2.2,0,3,8076,59.9,57268,7.0,engine_run20_grid_resets_eco.rst
engine_run21,mee_engine,placed,-77.9,-12197.0,-29.5,,,8015,,49199,,engine_run21_lane_input_slew.rst
engine_run21,mee_engine,cts,-152.6,-39105.3,9.9,,,,,,,engine_run21_lane_input_slew.rst
engine_run21,mee_engine,grt,,,,37,,,,,,engine_run21_lane_input_slew.rst
engine_run22,mee_engine,placed,-3.7,-4.2,,,,,,,,engine_run22_clean_rebuild.rst
engine_run22,mee_engine,cts,-1.1,-1.1,9.9,,,,,,,engine_run22_clean_rebuild.rst
engine_run22,mee_engine,grt,-18.0,-18.0,10.0,0,,,,,,engine_run22_clean_rebuild.rst
engine_run22,mee_engine,routed_rcx,-45.7,-550.7,-5.9,0,3,,,,,engine_run22_clean_rebuild.rst
engine_run22,mee_engine,eco_routed_rcx,-2.2,-2.3,9.8,0,5,,,,,engine_run22_clean_rebuild.rst
engine_run22,mee_engine,signoff,-2.2,-2.3,10.3,0,5,8060,59.9,56135,7.2,engine_run22_clean_rebuild.rst
engine_run23,mee_engine,placed,6.6,0.0,,,,,,,,engine_run23_boundary_grt.rst
engine_run23,mee_engine,cts,0.8,0.0,9.7,,,,,,,engine_run23_boundary_grt.rst
engine_run23,mee_engine,grt,20.1,0.0,10.0,0,,,,,,engine_run23_boundary_grt.rst
lane_run5,mee_lane,grt,0.7,0.0,,0,,,,,,lane_run6_budgets.rst
lane_run5,mee_lane,signoff,-9.6,-43.4,1.2,0,,4829,52.0,,,lane_run6_budgets.rst
lane_run6,mee_lane,grt,37.3,0.0,,0,,,,,,lane_run6_budgets.rst
lane_run6,mee_lane,signoff,43.7,0.0,1.7,0,,4829,52.0,,,lane_run6_budgets.rst
engine_run24,mee_engine,placed,13.3,0.0,,,,,,,,engine_run24_make_signoff.rst
engine_run24,mee_engine,cts,1.3,0.0,9.9,,,,,,,engine_run24_make_signoff.rst
engine_run24,mee_engine,grt,,,,congestion,,,,,,engine_run24_make_signoff.rst
engine_run25,mee_engine,grt,20.1,0.0,5.4,0,,,,,,engine_run25_routed.rst
engine_run25,mee_engine,routed_rcx,-22.8,-299.0,-5.3,0,7,,,,,engine_run25_routed.rst
engine_run25,mee_engine,eco_routed_rcx,-2.1,-2.1,5.4,0,1,,,,,engine_run25_routed.rst
engine_run25,mee_engine,signoff,-376.1,-1856.0,,0,1,8638,60.2,57973,6.5,engine_run25_routed.rst
lane_run7,mee_lane,signoff,43.7,0.0,1.7,0,,4829,52.0,,,engine_run26_release.rst
engine_run26,mee_engine,placed,-232.6,-232.6,,,,,,,,engine_run26_release.rst
engine_run26,mee_engine,cts,-306.0,-322.2,9.9,,,,,,,engine_run26_release.rst
engine_run26,mee_engine,grt,-324.9,,,0,,,,,,engine_run26_release.rst
engine_run26,mee_engine,routed_rcx,-242.2,-1190.3,-10.9,0,3,,,,,engine_run26_release.rst
engine_run26,mee_engine,eco_routed_rcx,-241.6,-241.9,7.9,0,3,,,,,engine_run26_release.rst
engine_run26,mee_engine,signoff,-245.1,-245.4,5.8,0,1,8834,60.3,60232,6.6,engine_run26_release.rst
engine_run27,mee_engine,placed,-1.4,-4.6,,,,,,,,engine_run27_chain_heads.rst
engine_run27,mee_engine,cts,0.8,0.0,9.8,,,,,,,engine_run27_chain_heads.rst
engine_run27,mee_engine,grt,19.4,,,0,,,,,,engine_run27_chain_heads.rst
lane_run8,mee_lane,signoff,40.4,0.0,14.8,0,,5106,53.5,38105,8.3,engine_run28_make_signoff.rst
engine_run28,mee_engine,placed,1.6,0.0,,,,,,,,engine_run28_make_signoff.rst
engine_run28,mee_engine,cts,0.8,0.0,9.8,,,,,,,engine_run28_make_signoff.rst
engine_run28,mee_engine,grt,20.4,,10.0,0,,,,,,engine_run28_make_signoff.rst
engine_run28,mee_engine,routed_rcx,-19.4,-324.3,-11.7,0,17,,,,,engine_run28_make_signoff.rst
engine_run28,mee_engine,eco_routed_rcx,-2.8,-2.8,8.6,0,12,,,,,engine_run28_make_signoff.rst
engine_run28,mee_engine,signoff,-2.8,-2.8,10.2,0,1,8898,60.3,61472,6.3,engine_run28_make_signoff.rst
lane_run9,mee_lane,signoff,40.4,0.0,14.8,0,,5106,53.5,38105,8.3,engine_run29_make_signoff.rst
engine_run29,mee_engine,placed,1.6,0.0,,,,,,,,engine_run29_make_signoff.rst
engine_run29,mee_engine,cts,0.6,0.0,9.8,,,,,,,engine_run29_make_signoff.rst
engine_run29,mee_engine,grt,20.5,,10.0,0,,,,,,engine_run29_make_signoff.rst
engine_run29,mee_engine,routed_rcx,-30.2,-275.5,-12.9,0,21,,,,,engine_run29_make_signoff.rst
engine_run29,mee_engine,eco_routed_rcx,15.6,0.0,8.5,,1,,,,,engine_run29_make_signoff.rst
engine_run29,mee_engine,signoff,15.6,0.0,9.4,0,0,8879,60.3,61149,6.3,engine_run29_make_signoff.rst
lane_run10,mee_lane,signoff,40.4,0.0,14.8,0,,5106,53.5,38105,8.3,engine_run30_make_signoff.rst
engine_run30,mee_engine,placed,1.6,0.0,,,,,,,,engine_run30_make_signoff.rst
engine_run30,mee_engine,cts,0.6,0.0,9.8,,,,,,,engine_run30_make_signoff.rst
engine_run30,mee_engine,grt,20.5,,10.0,0,,,,,,engine_run30_make_signoff.rst
engine_run30,mee_engine,routed_rcx,-30.2,-275.5,-12.9,0,21,,,,,engine_run30_make_signoff.rst
engine_run30,mee_engine,eco_routed_rcx,5.4,0.0,2.6,1,2,,,,,engine_run30_make_signoff.rst
engine_run30,mee_engine,signoff,5.4,0.0,2.9,0,0,8879,60.3,61152,6.3,engine_run30_make_signoff.rst
engine_run31,mee_engine,cts_baseline,147.1,,14.2,,,,,65447,,engine_run31_tree_trials.rst
engine_run32,mee_engine,cts_merged_trial6,0.03,,9.9,,,,,,,engine_run32_tree_trials.rst
engine_run32,mee_engine,grt_merged_trial8,,,,0,,,,61708,,engine_run32_tree_trials.rst
engine_run32,mee_engine,signoff_trial8,9.6,0.0,9.9,0,0,8449,,53514,,engine_run32_tree_trials.rst
engine_run33,mee_engine,placed_trial_a,-212.9,-1778.4,,,,,,,,engine_run33_lane_queues.rst
engine_run33,mee_engine,placed_trial_b,-7.8,-174.8,,,,13515,,79307,,engine_run33_lane_queues.rst
engine_run33,mee_engine,placed_trial_c,-7.3,-18.5,,,,12693,,67070,,engine_run33_lane_queues.rst
engine_run34,mee_engine,cts_trial_d,-32.3,-469.3,9.8,,,,,74940,,engine_run34_port_gates.rst
engine_run34,mee_engine,grt_trial_d,,,,555,,,,,,engine_run34_port_gates.rst
engine_run34,mee_engine,cts_8c9f3d2,-8.9,,9.9,,,,,,,engine_run34_port_gates.rst
engine_run34,mee_engine,grt_8c9f3d2,,,,11,,,,,,engine_run34_port_gates.rst
engine_run34,mee_engine,cts_trial_e_shared,-117.8,-13765.3,5.6,,,,,,,engine_run34_port_gates.rst
lane_run11,mee_lane,signoff,40.4,0.0,14.8,,,5106,,,,engine_run35_make_signoff.rst
engine_run35,mee_engine,placed,-6.7,-102.1,,,,,,,,engine_run35_make_signoff.rst
engine_run35,mee_engine,cts,-8.9,-149.3,9.9,,,,,,,engine_run35_make_signoff.rst
engine_run35,mee_engine,grt,-28.3,,,0,,,,,,engine_run35_make_signoff.rst
engine_run35,mee_engine,routed_killed,,,,0,63,,,,,engine_run35_make_signoff.rst
engine_run36,mee_engine,routed,-289.7,-63013.7,-12.2,,63,,,,,engine_run36_route_memory.rst
engine_run36,mee_engine,eco_repaired,-80.7,-18190.5,-8.2,,,,,,,engine_run36_route_memory.rst
engine_run37,mee_engine,placed,-2.7,-23.6,,,,,,,,engine_run37_write_stage.rst
engine_run37,mee_engine,cts,-3.3,-21.2,8.1,,,,,,,engine_run37_write_stage.rst
engine_run37,mee_engine,grt,11.7,,3.8,0,,,,,,engine_run37_write_stage.rst
lane_run12,mee_lane,final,,,,,0,,,,,engine_run38_placement_order.rst
engine_run38,mee_engine,placed_1fd768d,-201.0,-228646.7,,,,,,,,engine_run38_placement_order.rst
engine_run38,mee_engine,placed_6e4e8ea,-2.7,-23.6,,,,,,,,engine_run38_placement_order.rst
engine_run38,mee_engine,cts_6e4e8ea,-3.3,-21.2,8.1,,,,,,,engine_run38_placement_order.rst
engine_run38,mee_engine,grt_setup_repair_6e4e8ea,11.7,,,0,,,,,,engine_run38_placement_order.rst
