run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_first_placement,3_place,-4.321,-669.7,-0.300,,,3023589
02_placement_repair,3_place,-2.337,-309.5,-0.258,,,3020943
03_current_rtl,3_place,-2.792,-284.5,-0.360,,,2890074
04_mrc_chest_seq_timing,3_place,-2.46,-104.5,,,,2819505
05_lane_accumulators,3_place,-3.46,-148.9,,,,2803449
06_mrc_stage_split,3_place,-0.88,-5.19,-0.36,,,2818253
07_ci_configuration,3_place,-0.16,-0.88,-0.28,,,2809722
08_clock_tree_trial,4_cts,-1.259,-30.0,-6.155,,,
09_first_global_route,5_1_grt,-0.127,-0.468,0.049,6100,,
10_lower_adjustments,5_1_grt,-0.147,-0.609,0.049,4283,,
11_edge_channels,4_cts,0.001,0.000,0.049,3654,,
12_ci_configuration,3_place,-1.02,-1.28,,,,2824707
13_detour_repeaters,6_final,-1.914,-296.5,-0.076,0,0,3054800
14_ci_trial,3_place,-0.249,-1.44,,,,2849228
15_eco_round,6_final,-0.879,-5.27,-0.047,0,0,
16_calibrated_parasitics,5_2_route,-2.106,-129.4,0.050,5,0,3099222
17_search_pipeline,6_final,-0.988,-21.29,-0.050,26,0,3097203
18_clock_layer_trial,5_1_grt,-1.415,-39.9,0.051,25,,
17eco_eco_round,6_final,-3.192,-145.1,,,0,
19_stack_halo,6_final,-1.249,-76.54,-0.050,43,0,3116860
20_bank_blocks,4_cts,-1.411,-20.9,0.088,0,,
21_test_hold,6_final,-1.234,-15.78,-0.248,0,0,3215235
23a_carry_save,5_1_grt,-1.646,-77.2,,24,,
23b_mbist_keep0,3_place,-3.203,-1392.7,,,,
24_reset_delay,6_final,-1.814,-45.05,-0.209,4,0,3251862
25_stage_reset,4_cts,-0.833,-5.03,0.073,,,
25u_outline_2466,6_final,-0.441,-6.594,-0.749,0,0,3273729
25vs_outline_2480,6_final,-0.669,-2.854,-0.134,0,0,3260110
25vs_eco_round,6_final,-0.664,-4.288,,,0,
26_clock_taps,6_final,-0.644,-13.59,-0.334,8,0,3277548
26_eco_round,6_final,-0.322,-4.247,,,0,
27_sram_outputs,6_final,-0.371,-3.361,-0.036,0,0,3275284
27_eco_round,6_final,-0.242,-1.686,0.033,,0,3277374
27_eco2_round,6_final,-0.151,-0.736,0.033,,0,3277510
27_eco3_round,6_final,-0.239,-1.572,0.033,,0,3277581
28_read_transport,3_place,-0.949,-11.74,,,,
28_read_transport,4_cts,-0.232,-3.53,0.092,,,
28_read_transport,5_1_grt,-0.300,-11.9,,0,,
29_refinement,3_place,-1.091,-44.39,,,,3097173
30_refinement,3_place,-1.325,-32.53,,,,3103660
30_refinement,4_cts,-0.915,-27.26,0.075,,,
31_refinement,3_place,-1.555,-18.56,,,,
31_refinement,4_cts,-0.669,-8.134,0.098,,,
32_carry_save_llr,3_place,-1.128,-7.429,,,,3069520
32_carry_save_llr,4_cts,-0.444,-4.543,0.100,,,
32_carry_save_llr,5_1_grt,-0.963,,-0.059,0,,
33_adder_blocks,3_place,0.007,0.000,,,,3060537
33_adder_blocks,4_cts,-0.349,-1.521,0.094,,,
33_adder_blocks,5_1_grt,,,,128,,
32_carry_save_llr,5_2_route,,,,,0,
32_carry_save_llr,signoff_timing,-1.065,-20.43,-0.839,,,
34_defect_repair,3_place,-0.089,-0.263,,,,3062154
34_defect_repair,4_cts,-0.583,-15.73,0.093,,,
34_defect_repair,5_1_grt,-0.623,-50.5,,40,,
35_kept_fft_adders,3_place,-2.020,-47.3,,,,3062419
35_kept_fft_adders,4_cts,-2.042,-53.5,0.099,,,
36_cell_adders,3_place,-0.099,-0.623,,,,3084725
36_cell_adders,4_cts,-0.495,-7.29,0.080,,,
37_butterfly_adders,3_place,-0.706,-2.44,,,,3091516
37_butterfly_adders,4_cts,-0.106,-0.127,0.092,,,
37_butterfly_adders,5_1_grt,-0.397,-8.1,-0.329,10,,
37_butterfly_adders,5_1_grt_end,-1.498,-20.1,-0.219,10,,
37_butterfly_adders,5_2_route,,,,,0,
37_butterfly_adders,signoff_timing,-1.321,-12.98,-0.332,,,
37_eco_round,signoff_timing,-0.512,-2.143,,,0,
37_eco2_round,5_route,,,,,0,
37_eco2_round,signoff_timing,-0.153,-0.226,0.032,,0,
37_eco3_clock_step,signoff_timing,-0.216,-0.389,0.032,,0,
38_booth_mend,3_place,-0.207,-0.378,,,,3092090
38_booth_mend,4_cts,-0.217,-1.369,0.072,,,
38_booth_mend,5_1_grt_repair,-1.703,-76.9,-0.304,8,,
39_flag_kept,3_place,-0.207,-0.378,,,,
39_flag_kept,4_cts,-0.217,-1.369,0.072,,,
39_flag_kept,5_1_grt_repair,-1.703,-76.9,-0.304,8,,
39_flag_kept,5_1_grt_end,-2.300,,-0.279,8,,
40_no_grt_repair,3_place,-0.207,-0.378,,,,
40_no_grt_repair,4_cts,-0.217,-1.369,0.072,,,
40_no_grt_repair,5_1_grt_end,-5.472,-425.5,-0.800,8,,
40_no_grt_repair,5_route,,,,,0,
40_no_grt_repair,signoff_timing,-5.676,-216.6,-0.447,,0,
