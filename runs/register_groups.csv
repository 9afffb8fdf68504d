run,unit,group,flip_flops,clock,loads_per_clock,d_toggles_per_clock,flip_flops_mw,gate_mw,tree_mw,total_mw
base_arc_lane,Window and control,current_q,640,g_stage_gate[1].u_gate.u_cell g_stage_gate[2].u_gate.u_cell g_stage_gate[3].u_gate.u_cell g_stage_gate[4].u_gate.u_cell g_stage_gate[5].u_gate.u_cell g_stage_gate[6].u_gate.u_cell g_stage_gate[7].u_gate.u_cell g_stage_gate[8].u_gate.u_cell g_stage_gate[9].u_gate.u_cell g_stage_gate[10].u_gate.u_cell,1.0000,0.4901,5.259508,0.024116,0.980939,6.264563
base_arc_lane,Window and control,u_window.window,336,g_stage_gate[7].u_gate.u_cell,1.0000,0.4431,3.012387,0.004204,0.594505,3.611095
base_arc_lane,SAD bank,u_sad_bank.sums,357,g_stage_gate[9].u_gate.u_cell,1.0000,0.1952,2.229767,0.003794,0.591235,2.824797
base_arc_lane,Window and control,rotation,192,g_stage_gate[4].u_gate.u_cell,1.0000,0.4429,1.841333,0.003980,0.394833,2.240146
base_arc_lane,SAD bank,u_sad_bank.difference,189,g_stage_gate[8].u_gate.u_cell,1.0000,0.5186,1.692274,0.002606,0.329553,2.024433
base_arc_lane,Window and control,u_window.delay1,192,g_stage_gate[5].u_gate.u_cell,1.0000,0.4426,1.391196,0.003511,0.440566,1.835274
base_arc_lane,Window and control,u_window.hold,384,u_window.g_hold[0].u_gate.u_cell u_window.g_hold[1].u_gate.u_cell,0.0625,0.4426,1.115289,0.005116,0.066131,1.186536
base_arc_lane,Window and control,spare,106,clk,1.0000,0.0000,0.536006,0.000000,0.419944,0.955950
base_arc_lane,Window and control,out_data,64,g_stage_gate[12].u_gate.u_cell,1.0000,0.3922,0.654644,0.005035,0.146179,0.805857
base_arc_lane,Memories,u_memories.g_memory[1].u_sram.read_data,64,clk,1.0000,0.3683,0.654661,0.000000,0.125822,0.780483
base_arc_lane,Window and control,u_window.delay2,72,g_stage_gate[6].u_gate.u_cell,1.0000,0.4494,0.582090,0.003862,0.186956,0.772908
base_arc_lane,Interpolation,g_interpolator[1].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4424,0.630013,0.001011,0.131342,0.762367
base_arc_lane,Interpolation,g_interpolator[0].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4671,0.625074,0.000946,0.123237,0.749257
base_arc_lane,Interpolation,g_interpolator[2].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4180,0.596155,0.000946,0.128470,0.725571
base_arc_lane,Memories,u_memories.g_memory[2].u_sram.read_data,64,clk,1.0000,0.3454,0.554458,0.000000,0.171021,0.725479
base_arc_lane,Memories,u_memories.g_memory[3].u_sram.read_data,64,clk,1.0000,0.3208,0.586406,0.000000,0.126670,0.713075
base_arc_lane,Memories,u_memories.g_memory[0].u_sram.read_data,64,clk,1.0000,0.2945,0.579680,0.000000,0.113252,0.692933
base_arc_lane,Interpolation,g_interpolator[0].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4672,0.552986,0.000764,0.111574,0.665323
base_arc_lane,Interpolation,g_interpolator[2].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4177,0.525475,0.000858,0.126719,0.653052
base_arc_lane,Interpolation,g_interpolator[1].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4415,0.539862,0.000708,0.105543,0.646112
base_arc_lane,Median and threshold,median_q,64,g_stage_gate[10].u_gate.u_cell,1.0000,0.4425,0.527193,0.003042,0.114370,0.644604
base_arc_lane,Median and threshold,result_q,64,g_stage_gate[11].u_gate.u_cell,1.0000,0.3924,0.481989,0.005720,0.149664,0.637374
base_arc_lane,Offset estimator,u_estimator.group_sum,51,clk,1.0000,0.1802,0.300606,0.000000,0.103683,0.404290
base_arc_lane,SAD bank,u_sad_bank.snapshot,357,u_sad_bank.u_snapshot_gate.u_cell,0.0078,0.1952,0.370229,0.001853,0.014605,0.386688
base_arc_lane,Window and control,word_q,30,clk,1.0000,0.5833,0.264122,0.000000,0.077935,0.342057
base_arc_lane,Memories,memory_address,36,clk,1.0000,0.2200,0.243912,0.000000,0.061033,0.304944
base_arc_lane,Window and control,u_window.halo_s_out,72,u_window.u_south_out_gate.u_cell,0.1250,0.4496,0.217394,0.003281,0.022525,0.243200
base_arc_lane,Median and threshold,u_thresholds.cfg_rdata,32,clk,1.0000,0.0000,0.163086,0.000000,0.069754,0.232841
base_arc_lane,Window and control,u_window.halo_n_out,72,u_window.u_north_gate.u_cell,0.1251,0.4334,0.201932,0.001441,0.015591,0.218964
base_arc_lane,Median and threshold,u_thresholds.pending_data,32,clk,1.0000,0.0000,0.162511,0.000000,0.052248,0.214759
base_arc_lane,Window and control,ref_ok_q,24,clk,1.0000,0.0004,0.119687,0.000000,0.038385,0.158072
base_arc_lane,Offset estimator,u_estimator.best_pick,21,clk,1.0000,0.0022,0.106298,0.000000,0.051337,0.157635
base_arc_lane,Window and control,sample_q,21,clk,1.0000,0.0729,0.101952,0.000000,0.049780,0.151732
base_arc_lane,Offset estimator,offset,21,clk,1.0000,0.0002,0.103607,0.000000,0.036732,0.140339
base_arc_lane,Median and threshold,u_thresholds.threshold,512,u_thresholds.g_word[0].u_gate.u_cell u_thresholds.g_word[1].u_gate.u_cell u_thresholds.g_word[2].u_gate.u_cell u_thresholds.g_word[3].u_gate.u_cell u_thresholds.g_word[4].u_gate.u_cell u_thresholds.g_word[5].u_gate.u_cell u_thresholds.g_word[6].u_gate.u_cell u_thresholds.g_word[7].u_gate.u_cell u_thresholds.g_word[8].u_gate.u_cell u_thresholds.g_word[9].u_gate.u_cell u_thresholds.g_word[10].u_gate.u_cell u_thresholds.g_word[11].u_gate.u_cell u_thresholds.g_word[12].u_gate.u_cell u_thresholds.g_word[13].u_gate.u_cell u_thresholds.g_word[14].u_gate.u_cell u_thresholds.g_word[15].u_gate.u_cell,0.0000,0.0000,0.010418,0.028405,0.090431,0.129254
base_arc_lane,Offset estimator,u_estimator.best_sum,17,clk,1.0000,0.1139,0.095778,0.000000,0.032162,0.127940
base_arc_lane,Window and control,line_q,12,clk,1.0000,0.2500,0.081447,0.000000,0.032504,0.113951
base_arc_lane,Offset estimator,u_estimator.rise_low,17,clk,1.0000,0.1170,0.090544,0.000000,0.022842,0.113386
base_arc_lane,Offset estimator,u_estimator.rise_high,17,clk,1.0000,0.1163,0.089585,0.000000,0.023382,0.112967
base_arc_lane,Window and control,valid_q,12,clk,1.0000,0.0000,0.072975,0.000000,0.033360,0.106335
base_arc_lane,Window and control,u_window.halo_s_q,72,u_window.u_south_in_gate.u_cell,0.1251,0.0574,0.078746,0.003277,0.022141,0.104164
base_arc_lane,Window and control,sector_q,12,clk,1.0000,0.0156,0.065723,0.000000,0.021128,0.086851
base_arc_lane,Window and control,u_window.halo_n_q,72,u_window.u_north_gate.u_cell,0.1251,0.0000,0.054045,0.001786,0.018788,0.074620
base_arc_lane,Median and threshold,flags_q,8,g_stage_gate[11].u_gate.u_cell,1.0000,0.0027,0.042610,0.001211,0.028803,0.072624
base_arc_lane,SAD bank,u_sad_bank.word_count,10,clk,1.0000,0.2001,0.057902,0.000000,0.013803,0.071705
base_arc_lane,Window and control,arm_q,10,clk,1.0000,0.0004,0.046382,0.000000,0.019226,0.065607
base_arc_lane,Offset estimator,u_estimator.group_shift,9,clk,1.0000,0.0079,0.044782,0.000000,0.016208,0.060989
base_arc_lane,Offset estimator,u_estimator.final_shift,9,clk,1.0000,0.0000,0.045271,0.000000,0.013422,0.058694
base_arc_lane,Offset estimator,u_estimator.final_count,9,clk,1.0000,0.0007,0.041225,0.000000,0.016520,0.057745
base_arc_lane,Window and control,out_defects,4,g_stage_gate[12].u_gate.u_cell,1.0000,0.0043,0.021558,0.001362,0.024496,0.047416
base_arc_lane,Window and control,toggle_q,6,clk,1.0000,0.1250,0.031400,0.000000,0.014384,0.045784
base_arc_lane,Offset estimator,u_estimator.stage_reference,6,clk,1.0000,0.0156,0.030672,0.000000,0.008587,0.039259
base_arc_lane,Window and control,memory_q,6,clk,1.0000,0.0059,0.026061,0.000000,0.010443,0.036504
base_arc_lane,Interpolation,g_interpolator[0].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0000,0.015142,0.000171,0.014918,0.030232
base_arc_lane,Memories,memory_enable,4,clk,1.0000,0.0000,0.020914,0.000000,0.006691,0.027605
base_arc_lane,Memories,memory_write,4,clk,1.0000,0.0039,0.019427,0.000000,0.007437,0.026864
base_arc_lane,Median and threshold,u_thresholds.countdown,4,clk,1.0000,0.0000,0.020194,0.000000,0.006297,0.026491
base_arc_lane,Median and threshold,u_thresholds.pending_address,4,clk,1.0000,0.0000,0.020458,0.000000,0.005428,0.025887
base_arc_lane,Interpolation,g_interpolator[2].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0007,0.016083,0.000046,0.005763,0.021892
base_arc_lane,Offset estimator,u_estimator.best_shift,3,clk,1.0000,0.0000,0.015179,0.000000,0.006614,0.021793
base_arc_lane,SAD bank,u_sad_bank.saturated,3,clk,1.0000,0.0000,0.017412,0.000000,0.004242,0.021654
base_arc_lane,Interpolation,g_interpolator[1].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0009,0.015158,0.000053,0.005618,0.020830
base_arc_lane,Offset estimator,u_estimator.ready,3,clk,1.0000,0.0156,0.015772,0.000000,0.004984,0.020756
base_arc_lane,Offset estimator,u_estimator.rise_shift,3,clk,1.0000,0.0000,0.015149,0.000000,0.004433,0.019582
base_arc_lane,Offset estimator,u_estimator.stage_valid,3,clk,1.0000,0.0156,0.015064,0.000000,0.004317,0.019381
base_arc_lane,Offset estimator,u_estimator.stage_ok,3,clk,1.0000,0.0020,0.014623,0.000000,0.004361,0.018984
base_arc_lane,Offset estimator,u_estimator.final_negative,3,clk,1.0000,0.0005,0.014470,0.000000,0.004324,0.018794
base_arc_lane,Offset estimator,offset_valid,3,clk,1.0000,0.0004,0.013947,0.000000,0.004567,0.018515
base_arc_lane,SAD bank,u_sad_bank.dirty,3,clk,1.0000,0.0004,0.013950,0.000000,0.004506,0.018456
base_arc_lane,Offset estimator,u_estimator.final_ok,3,clk,1.0000,0.0004,0.013426,0.000000,0.004598,0.018024
base_arc_lane,Offset estimator,u_estimator.final_positive,3,clk,1.0000,0.0009,0.012866,0.000000,0.004065,0.016932
base_arc_lane,Offset estimator,u_estimator.launch,2,clk,1.0000,0.0156,0.010427,0.000000,0.005278,0.015705
base_arc_lane,Offset estimator,u_estimator.launch_ok,2,clk,1.0000,0.0004,0.008726,0.000000,0.002828,0.011555
base_arc_lane,Offset estimator,u_estimator.below_at_best,1,clk,1.0000,0.0000,0.005149,0.000000,0.003809,0.008958
base_arc_lane,Offset estimator,u_estimator.above_at_best,1,clk,1.0000,0.0000,0.005149,0.000000,0.003809,0.008958
base_arc_lane,Median and threshold,u_thresholds.pending,1,clk,1.0000,0.0000,0.005048,0.000000,0.001574,0.006623
base_arc_lane,Offset estimator,clear_pending,1,clk,1.0000,0.0000,0.005055,0.000000,0.001414,0.006469
base_arc_lane,Offset estimator,u_estimator.rise_less,1,clk,1.0000,0.0039,0.004458,0.000000,0.001361,0.005819
base_arc_lane,Offset estimator,u_estimator.rise_greater,1,clk,1.0000,0.0059,0.004173,0.000000,0.001361,0.005534
base_arc_lane_130mhz,Window and control,current_q,640,g_stage_gate[1].u_gate.u_cell g_stage_gate[2].u_gate.u_cell g_stage_gate[3].u_gate.u_cell g_stage_gate[4].u_gate.u_cell g_stage_gate[5].u_gate.u_cell g_stage_gate[6].u_gate.u_cell g_stage_gate[7].u_gate.u_cell g_stage_gate[8].u_gate.u_cell g_stage_gate[9].u_gate.u_cell g_stage_gate[10].u_gate.u_cell,1.0000,0.4901,5.792931,0.026562,1.080431,6.899923
base_arc_lane_130mhz,Window and control,u_window.window,336,g_stage_gate[7].u_gate.u_cell,1.0000,0.4431,3.317907,0.004630,0.654803,3.977340
base_arc_lane_130mhz,SAD bank,u_sad_bank.sums,357,g_stage_gate[9].u_gate.u_cell,1.0000,0.1952,2.455905,0.004179,0.651202,3.111285
base_arc_lane_130mhz,Window and control,rotation,192,g_stage_gate[4].u_gate.u_cell,1.0000,0.4429,2.028085,0.004384,0.434879,2.467348
base_arc_lane_130mhz,SAD bank,u_sad_bank.difference,189,g_stage_gate[8].u_gate.u_cell,1.0000,0.5186,1.863907,0.002870,0.362977,2.229754
base_arc_lane_130mhz,Window and control,u_window.delay1,192,g_stage_gate[5].u_gate.u_cell,1.0000,0.4426,1.532290,0.003867,0.485251,2.021408
base_arc_lane_130mhz,Window and control,u_window.hold,384,u_window.g_hold[0].u_gate.u_cell u_window.g_hold[1].u_gate.u_cell,0.0625,0.4426,1.228385,0.005635,0.072837,1.306856
base_arc_lane_130mhz,Window and control,spare,106,clk,1.0000,0.0000,0.590364,0.000000,0.462537,1.052901
base_arc_lane_130mhz,Window and control,out_data,64,g_stage_gate[12].u_gate.u_cell,1.0000,0.3922,0.721039,0.005545,0.161005,0.887589
base_arc_lane_130mhz,Memories,u_memories.g_memory[1].u_sram.read_data,64,clk,1.0000,0.3683,0.721058,0.000000,0.138584,0.859642
base_arc_lane_130mhz,Window and control,u_window.delay2,72,g_stage_gate[6].u_gate.u_cell,1.0000,0.4494,0.641125,0.004254,0.205918,0.851298
base_arc_lane_130mhz,Interpolation,g_interpolator[1].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4424,0.693910,0.001114,0.144664,0.839687
base_arc_lane_130mhz,Interpolation,g_interpolator[0].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4671,0.688470,0.001042,0.135736,0.825248
base_arc_lane_130mhz,Interpolation,g_interpolator[2].u_interpolator.selected,72,g_stage_gate[8].u_gate.u_cell,1.0000,0.4180,0.656617,0.001042,0.141500,0.799159
base_arc_lane_130mhz,Memories,u_memories.g_memory[2].u_sram.read_data,64,clk,1.0000,0.3454,0.610691,0.000000,0.188367,0.799058
base_arc_lane_130mhz,Memories,u_memories.g_memory[3].u_sram.read_data,64,clk,1.0000,0.3208,0.645880,0.000000,0.139517,0.785397
base_arc_lane_130mhz,Memories,u_memories.g_memory[0].u_sram.read_data,64,clk,1.0000,0.2945,0.638472,0.000000,0.124739,0.763212
base_arc_lane_130mhz,Interpolation,g_interpolator[0].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4672,0.609070,0.000841,0.122890,0.732802
base_arc_lane_130mhz,Interpolation,g_interpolator[2].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4177,0.578769,0.000945,0.139571,0.719285
base_arc_lane_130mhz,Interpolation,g_interpolator[1].u_interpolator.aligned,64,g_stage_gate[9].u_gate.u_cell,1.0000,0.4415,0.594615,0.000779,0.116248,0.711642
base_arc_lane_130mhz,Median and threshold,median_q,64,g_stage_gate[10].u_gate.u_cell,1.0000,0.4425,0.580661,0.003350,0.125970,0.709981
base_arc_lane_130mhz,Median and threshold,result_q,64,g_stage_gate[11].u_gate.u_cell,1.0000,0.3924,0.530872,0.006300,0.164844,0.702017
base_arc_lane_130mhz,Offset estimator,u_estimator.group_sum,51,clk,1.0000,0.1802,0.331093,0.000000,0.114199,0.445292
base_arc_lane_130mhz,SAD bank,u_sad_bank.snapshot,357,u_sad_bank.u_snapshot_gate.u_cell,0.0078,0.1952,0.407756,0.002041,0.016084,0.425882
base_arc_lane_130mhz,Window and control,word_q,30,clk,1.0000,0.5833,0.290910,0.000000,0.085839,0.376749
base_arc_lane_130mhz,Memories,memory_address,36,clk,1.0000,0.2200,0.268649,0.000000,0.067223,0.335872
base_arc_lane_130mhz,Window and control,u_window.halo_s_out,72,u_window.u_south_out_gate.u_cell,0.1250,0.4496,0.239440,0.003614,0.024809,0.267863
base_arc_lane_130mhz,Median and threshold,u_thresholds.cfg_rdata,32,clk,1.0000,0.0000,0.179626,0.000000,0.076829,0.256455
base_arc_lane_130mhz,Window and control,u_window.halo_n_out,72,u_window.u_north_gate.u_cell,0.1251,0.4334,0.222409,0.001587,0.017172,0.241168
base_arc_lane_130mhz,Median and threshold,u_thresholds.pending_data,32,clk,1.0000,0.0000,0.178992,0.000000,0.057548,0.236540
base_arc_lane_130mhz,Window and control,ref_ok_q,24,clk,1.0000,0.0004,0.131824,0.000000,0.042279,0.174103
base_arc_lane_130mhz,Offset estimator,u_estimator.best_pick,21,clk,1.0000,0.0022,0.117079,0.000000,0.056544,0.173622
base_arc_lane_130mhz,Window and control,sample_q,21,clk,1.0000,0.0729,0.112291,0.000000,0.054829,0.167120
base_arc_lane_130mhz,Offset estimator,offset,21,clk,1.0000,0.0002,0.114114,0.000000,0.040458,0.154572
base_arc_lane_130mhz,Median and threshold,u_thresholds.threshold,512,u_thresholds.g_word[0].u_gate.u_cell u_thresholds.g_word[1].u_gate.u_cell u_thresholds.g_word[2].u_gate.u_cell u_thresholds.g_word[3].u_gate.u_cell u_thresholds.g_word[4].u_gate.u_cell u_thresholds.g_word[5].u_gate.u_cell u_thresholds.g_word[6].u_gate.u_cell u_thresholds.g_word[7].u_gate.u_cell u_thresholds.g_word[8].u_gate.u_cell u_thresholds.g_word[9].u_gate.u_cell u_thresholds.g_word[10].u_gate.u_cell u_thresholds.g_word[11].u_gate.u_cell u_thresholds.g_word[12].u_gate.u_cell u_thresholds.g_word[13].u_gate.u_cell u_thresholds.g_word[14].u_gate.u_cell u_thresholds.g_word[15].u_gate.u_cell,0.0000,0.0000,0.011437,0.031286,0.099598,0.142321
base_arc_lane_130mhz,Offset estimator,u_estimator.best_sum,17,clk,1.0000,0.1139,0.105491,0.000000,0.035424,0.140915
base_arc_lane_130mhz,Window and control,line_q,12,clk,1.0000,0.2500,0.089707,0.000000,0.035801,0.125508
base_arc_lane_130mhz,Offset estimator,u_estimator.rise_low,17,clk,1.0000,0.1170,0.099726,0.000000,0.025159,0.124885
base_arc_lane_130mhz,Offset estimator,u_estimator.rise_high,17,clk,1.0000,0.1163,0.098671,0.000000,0.025753,0.124424
base_arc_lane_130mhz,Window and control,valid_q,12,clk,1.0000,0.0000,0.080376,0.000000,0.036743,0.117119
base_arc_lane_130mhz,Window and control,u_window.halo_s_q,72,u_window.u_south_in_gate.u_cell,0.1251,0.0574,0.086728,0.003609,0.024386,0.114723
base_arc_lane_130mhz,Window and control,sector_q,12,clk,1.0000,0.0156,0.072388,0.000000,0.023271,0.095659
base_arc_lane_130mhz,Window and control,u_window.halo_n_q,72,u_window.u_north_gate.u_cell,0.1251,0.0000,0.059522,0.001968,0.020694,0.082183
base_arc_lane_130mhz,Median and threshold,flags_q,8,g_stage_gate[11].u_gate.u_cell,1.0000,0.0027,0.046931,0.001334,0.031725,0.079990
base_arc_lane_130mhz,SAD bank,u_sad_bank.word_count,10,clk,1.0000,0.2001,0.063774,0.000000,0.015203,0.078977
base_arc_lane_130mhz,Window and control,arm_q,10,clk,1.0000,0.0004,0.051086,0.000000,0.021176,0.072261
base_arc_lane_130mhz,Offset estimator,u_estimator.group_shift,9,clk,1.0000,0.0079,0.049323,0.000000,0.017851,0.067175
base_arc_lane_130mhz,Offset estimator,u_estimator.final_shift,9,clk,1.0000,0.0000,0.049863,0.000000,0.014784,0.064646
base_arc_lane_130mhz,Offset estimator,u_estimator.final_count,9,clk,1.0000,0.0007,0.045406,0.000000,0.018195,0.063601
base_arc_lane_130mhz,Window and control,out_defects,4,g_stage_gate[12].u_gate.u_cell,1.0000,0.0043,0.023744,0.001500,0.026981,0.052225
base_arc_lane_130mhz,Window and control,toggle_q,6,clk,1.0000,0.1250,0.034585,0.000000,0.015843,0.050428
base_arc_lane_130mhz,Offset estimator,u_estimator.stage_reference,6,clk,1.0000,0.0156,0.033782,0.000000,0.009458,0.043241
base_arc_lane_130mhz,Window and control,memory_q,6,clk,1.0000,0.0059,0.028704,0.000000,0.011502,0.040206
base_arc_lane_130mhz,Interpolation,g_interpolator[0].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0000,0.016678,0.000189,0.016431,0.033298
base_arc_lane_130mhz,Memories,memory_enable,4,clk,1.0000,0.0000,0.023035,0.000000,0.007370,0.030405
base_arc_lane_130mhz,Memories,memory_write,4,clk,1.0000,0.0039,0.021397,0.000000,0.008191,0.029589
base_arc_lane_130mhz,Median and threshold,u_thresholds.countdown,4,clk,1.0000,0.0000,0.022242,0.000000,0.006935,0.029177
base_arc_lane_130mhz,Median and threshold,u_thresholds.pending_address,4,clk,1.0000,0.0000,0.022533,0.000000,0.005979,0.028512
base_arc_lane_130mhz,Interpolation,g_interpolator[2].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0007,0.017714,0.000051,0.006348,0.024113
base_arc_lane_130mhz,Offset estimator,u_estimator.best_shift,3,clk,1.0000,0.0000,0.016718,0.000000,0.007285,0.024003
base_arc_lane_130mhz,SAD bank,u_sad_bank.saturated,3,clk,1.0000,0.0000,0.019178,0.000000,0.004673,0.023850
base_arc_lane_130mhz,Interpolation,g_interpolator[1].u_interpolator.fraction,3,g_stage_gate[8].u_gate.u_cell,1.0000,0.0009,0.016696,0.000058,0.006188,0.022942
base_arc_lane_130mhz,Offset estimator,u_estimator.ready,3,clk,1.0000,0.0156,0.017372,0.000000,0.005489,0.022861
base_arc_lane_130mhz,Offset estimator,u_estimator.rise_shift,3,clk,1.0000,0.0000,0.016685,0.000000,0.004883,0.021568
base_arc_lane_130mhz,Offset estimator,u_estimator.stage_valid,3,clk,1.0000,0.0156,0.016592,0.000000,0.004755,0.021347
base_arc_lane_130mhz,Offset estimator,u_estimator.stage_ok,3,clk,1.0000,0.0020,0.016106,0.000000,0.004803,0.020909
base_arc_lane_130mhz,Offset estimator,u_estimator.final_negative,3,clk,1.0000,0.0005,0.015938,0.000000,0.004763,0.020700
base_arc_lane_130mhz,Offset estimator,offset_valid,3,clk,1.0000,0.0004,0.015362,0.000000,0.005031,0.020392
base_arc_lane_130mhz,SAD bank,u_sad_bank.dirty,3,clk,1.0000,0.0004,0.015365,0.000000,0.004963,0.020328
base_arc_lane_130mhz,Offset estimator,u_estimator.final_ok,3,clk,1.0000,0.0004,0.014787,0.000000,0.005064,0.019852
base_arc_lane_130mhz,Offset estimator,u_estimator.final_positive,3,clk,1.0000,0.0009,0.014171,0.000000,0.004478,0.018649
base_arc_lane_130mhz,Offset estimator,u_estimator.launch,2,clk,1.0000,0.0156,0.011484,0.000000,0.005814,0.017298
base_arc_lane_130mhz,Offset estimator,u_estimator.launch_ok,2,clk,1.0000,0.0004,0.009611,0.000000,0.003115,0.012727
base_arc_lane_130mhz,Offset estimator,u_estimator.below_at_best,1,clk,1.0000,0.0000,0.005671,0.000000,0.004196,0.009867
base_arc_lane_130mhz,Offset estimator,u_estimator.above_at_best,1,clk,1.0000,0.0000,0.005671,0.000000,0.004196,0.009867
base_arc_lane_130mhz,Median and threshold,u_thresholds.pending,1,clk,1.0000,0.0000,0.005560,0.000000,0.001734,0.007294
base_arc_lane_130mhz,Offset estimator,clear_pending,1,clk,1.0000,0.0000,0.005568,0.000000,0.001558,0.007125
base_arc_lane_130mhz,Offset estimator,u_estimator.rise_less,1,clk,1.0000,0.0039,0.004910,0.000000,0.001499,0.006409
base_arc_lane_130mhz,Offset estimator,u_estimator.rise_greater,1,clk,1.0000,0.0059,0.004596,0.000000,0.001499,0.006095
base_mekong_arc_130mhz,u_band_split,u_band_split.in_data,256,u_band_split.u_data_gate.u_cell,1.0000,0.4894,2.419306,0.007364,0.470489,2.897159
base_mekong_arc_130mhz,u_result_merge,u_result_merge.res_data,256,u_result_merge.u_data_gate.u_cell,1.0000,0.3942,2.228035,0.007156,0.450632,2.685823
base_mekong_arc_130mhz,u_summary,u_summary.running,128,u_summary.u_running_gate.u_cell,0.9998,0.0028,0.666600,0.005775,0.269453,0.941827
base_mekong_arc_130mhz,u_result_merge,u_result_merge.id_delay,44,pix_clk,1.0000,0.0586,0.208861,0.000000,0.094645,0.303506
base_mekong_arc_130mhz,u_summary,u_summary.stage_peak,28,pix_clk,1.0000,0.0064,0.161179,0.000000,0.115791,0.276970
base_mekong_arc_130mhz,u_sequencer,u_sequencer.count,28,pix_clk,1.0000,0.0859,0.151425,0.000000,0.050544,0.201969
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.pixel_rdata_held,32,hclk,0.9998,0.0000,0.135467,0.000000,0.059702,0.195169
base_mekong_arc_130mhz,u_summary,u_summary.sector,15,pix_clk,1.0000,0.0010,0.076557,0.000000,0.075103,0.151661
base_mekong_arc_130mhz,u_result_merge,u_result_merge.res_defects,16,pix_clk,1.0000,0.0034,0.089784,0.000000,0.042505,0.132289
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.miss_count,16,pix_clk,1.0000,0.0000,0.089260,0.000000,0.039725,0.128985
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.east_address,7,pix_clk,1.0000,0.0000,0.039271,0.000000,0.088366,0.127637
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.line_count,16,pix_clk,1.0000,0.0000,0.088095,0.000000,0.039506,0.127602
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.drop_count,16,pix_clk,1.0000,0.0000,0.088024,0.000000,0.039371,0.127395
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.framing_count,16,pix_clk,1.0000,0.0000,0.088156,0.000000,0.038239,0.126395
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.align_count,16,pix_clk,1.0000,0.0000,0.088196,0.000000,0.036554,0.124751
base_mekong_arc_130mhz,u_band_split,u_band_split.broken,16,pix_clk,1.0000,0.0316,0.092336,0.000000,0.027801,0.120137
base_mekong_arc_130mhz,u_summary,u_summary.stage_defects,16,pix_clk,1.0000,0.0034,0.088380,0.000000,0.031530,0.119909
base_mekong_arc_130mhz,u_summary,u_summary.stage_place,12,pix_clk,1.0000,0.0065,0.067187,0.000000,0.052079,0.119266
base_mekong_arc_130mhz,u_summary,u_summary.captured,128,u_summary.u_capture_gate.u_cell,0.0076,0.0028,0.011202,0.001663,0.063358,0.076223
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.write_binary,5,pix_clk,1.0000,0.0115,0.024033,0.000000,0.029139,0.053172
base_mekong_arc_130mhz,u_sequencer,u_sequencer.index,7,pix_clk,1.0000,0.1004,0.037303,0.000000,0.015564,0.052867
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.rdata,32,u_pix_regs.u_read_gate.u_cell,0.0000,0.0000,0.002276,0.001968,0.047940,0.052184
base_mekong_arc_130mhz,u_sequencer,u_sequencer.period,7,pix_clk,1.0000,0.0683,0.040085,0.000000,0.011671,0.051756
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.read_data,49,u_summary_fifo.u_head_gate.u_cell,0.0386,0.0086,0.010599,0.001877,0.034476,0.046952
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.write_gray,5,pix_clk,1.0000,0.0060,0.022575,0.000000,0.022012,0.044587
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.access_address,7,hclk,0.9998,0.0000,0.030101,0.000000,0.010836,0.040938
base_mekong_arc_130mhz,u_summary,u_summary.line_index,6,pix_clk,1.0000,0.0390,0.029809,0.000000,0.010727,0.040536
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.cfg_write,4,pix_clk,1.0000,0.0000,0.023304,0.000000,0.013503,0.036807
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.offset_read,124,u_pix_regs.u_group_gate.u_cell,0.0000,0.0007,0.009026,0.001921,0.024198,0.035145
base_mekong_arc_130mhz,u_summary,u_summary.word_index,3,pix_clk,1.0000,0.5832,0.029099,0.000000,0.005918,0.035017
base_mekong_arc_130mhz,u_band_split,u_band_split.in_word,3,pix_clk,1.0000,0.5835,0.025055,0.000000,0.006427,0.031481
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.east_word,32,u_pix_regs.u_east_gate.u_cell,0.0000,0.0000,0.002417,0.001923,0.024194,0.028533
base_mekong_arc_130mhz,u_summary,u_summary.drops,3,pix_clk,1.0000,0.0000,0.016546,0.000000,0.011927,0.028473
base_mekong_arc_130mhz,u_sequencer,u_sequencer.complete,3,pix_clk,1.0000,0.4030,0.020873,0.000000,0.007579,0.028453
base_mekong_arc_130mhz,u_host_reset_pix,u_host_reset_pix.first_stage,1,pix_clk,1.0000,0.0000,0.005704,0.000000,0.021971,0.027675
base_mekong_arc_130mhz,u_host_reset_pix,u_host_reset_pix.second_stage,1,pix_clk,1.0000,0.0000,0.005710,0.000000,0.021913,0.027623
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.address,7,u_pix_regs.u_copy_gate.u_cell,0.0000,0.0000,0.000005,0.001032,0.026195,0.027233
base_mekong_arc_130mhz,u_band_split,u_band_split.line_id,4,pix_clk,1.0000,0.1758,0.020550,0.000000,0.006509,0.027059
base_mekong_arc_130mhz,u_sequencer,u_sequencer.in_ref_ok,3,pix_clk,1.0000,0.4529,0.019990,0.000000,0.006949,0.026938
base_mekong_arc_130mhz,u_lane0_reset,u_lane0_reset.second_stage,1,pix_clk,1.0000,0.0000,0.005687,0.000000,0.020128,0.025816
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.read_binary,5,hclk,0.9998,0.0148,0.018392,0.000000,0.007351,0.025743
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.state,3,pix_clk,1.0000,0.0000,0.016464,0.000000,0.008887,0.025350
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.cfg_wdata,32,u_pix_regs.u_copy_gate.u_cell,0.0000,0.0000,0.001331,0.000907,0.023027,0.025265
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.read_gray,5,hclk,0.9998,0.0077,0.017165,0.000000,0.007336,0.024501
base_mekong_arc_130mhz,u_pix_reset_east,u_pix_reset_east.second_stage,1,pix_clk,1.0000,0.0000,0.005564,0.000000,0.016645,0.022209
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.east_load,1,pix_clk,1.0000,0.0000,0.005465,0.000000,0.016645,0.022109
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[11].value,49,u_summary_fifo.g_entry[11].u_entry_gate.u_cell,0.0020,0.0067,0.002310,0.001988,0.017614,0.021912
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[13].value,49,u_summary_fifo.g_entry[13].u_entry_gate.u_cell,0.0016,0.0067,0.002189,0.001983,0.017535,0.021707
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.select,3,hclk,0.9998,0.1811,0.015730,0.000000,0.004334,0.020064
base_mekong_arc_130mhz,u_summary,u_summary.abandoned,2,pix_clk,1.0000,0.0000,0.011061,0.000000,0.008566,0.019627
base_mekong_arc_130mhz,u_summary,u_summary.push_lane,2,pix_clk,1.0000,0.0225,0.011276,0.000000,0.007066,0.018342
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.state,3,hclk,0.9998,0.0000,0.012685,0.000000,0.005399,0.018084
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.u_request_sync.first_stage,1,pix_clk,1.0000,0.0000,0.005631,0.000000,0.011464,0.017095
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.u_request_sync.data_out,1,pix_clk,1.0000,0.0000,0.005632,0.000000,0.011423,0.017055
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.west_word,32,u_pix_regs.u_west_gate.u_cell,0.0000,0.0000,0.000678,0.001008,0.014207,0.015894
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[4].value,49,u_summary_fifo.g_entry[4].u_entry_gate.u_cell,0.0020,0.0067,0.002310,0.001985,0.011115,0.015410
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[1].value,49,u_summary_fifo.g_entry[1].u_entry_gate.u_cell,0.0020,0.0067,0.002312,0.001984,0.010978,0.015273
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[6].value,49,u_summary_fifo.g_entry[6].u_entry_gate.u_cell,0.0020,0.0067,0.002306,0.001984,0.010982,0.015271
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[10].value,49,u_summary_fifo.g_entry[10].u_entry_gate.u_cell,0.0020,0.0067,0.002298,0.001983,0.010880,0.015161
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[0].value,49,u_summary_fifo.g_entry[0].u_entry_gate.u_cell,0.0020,0.0067,0.002312,0.001984,0.010847,0.015142
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[9].value,49,u_summary_fifo.g_entry[9].u_entry_gate.u_cell,0.0020,0.0067,0.002294,0.001983,0.010857,0.015133
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[5].value,49,u_summary_fifo.g_entry[5].u_entry_gate.u_cell,0.0020,0.0067,0.002287,0.001983,0.010857,0.015127
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[8].value,49,u_summary_fifo.g_entry[8].u_entry_gate.u_cell,0.0020,0.0067,0.002279,0.001983,0.010862,0.015124
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[2].value,49,u_summary_fifo.g_entry[2].u_entry_gate.u_cell,0.0020,0.0067,0.002309,0.001984,0.010823,0.015115
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[3].value,49,u_summary_fifo.g_entry[3].u_entry_gate.u_cell,0.0020,0.0067,0.002306,0.001983,0.010822,0.015111
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[7].value,49,u_summary_fifo.g_entry[7].u_entry_gate.u_cell,0.0020,0.0067,0.002289,0.001984,0.010829,0.015102
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[14].value,49,u_summary_fifo.g_entry[14].u_entry_gate.u_cell,0.0016,0.0067,0.002212,0.001978,0.010799,0.014989
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[15].value,49,u_summary_fifo.g_entry[15].u_entry_gate.u_cell,0.0016,0.0067,0.002208,0.001978,0.010798,0.014985
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_entry[12].value,49,u_summary_fifo.g_entry[12].u_entry_gate.u_cell,0.0016,0.0067,0.002208,0.001979,0.010789,0.014977
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.threshold_word,32,u_pix_regs.u_west_gate.u_cell,0.0000,0.0000,0.000023,0.000937,0.013198,0.014158
base_mekong_arc_130mhz,u_summary,u_summary.captured_sector,15,u_summary.u_capture_gate.u_cell,0.0076,0.0010,0.000754,0.000332,0.012844,0.013930
base_mekong_arc_130mhz,u_sequencer,u_sequencer.memory,2,pix_clk,1.0000,0.0176,0.008631,0.000000,0.003402,0.012033
base_mekong_arc_130mhz,u_lane3_reset,u_lane3_reset.second_stage,1,pix_clk,1.0000,0.0000,0.006688,0.000000,0.004943,0.011631
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.request_wdata,32,u_ahb_slave.u_hold_gate.u_cell,0.0000,0.0000,0.000022,0.001047,0.010259,0.011328
base_mekong_arc_130mhz,u_band_split,u_band_split.inside_line,1,pix_clk,1.0000,0.2499,0.008430,0.000000,0.002582,0.011011
base_mekong_arc_130mhz,u_sequencer,u_sequencer.epoch,1,pix_clk,1.0000,0.4846,0.008402,0.000000,0.002526,0.010928
base_mekong_arc_130mhz,u_sequencer,u_sequencer.in_clear,1,pix_clk,1.0000,0.5002,0.008433,0.000000,0.002316,0.010749
base_mekong_arc_130mhz,u_lane1_reset,u_lane1_reset.second_stage,1,pix_clk,1.0000,0.0000,0.005579,0.000000,0.005044,0.010623
base_mekong_arc_130mhz,u_band_split,u_band_split.in_line,1,pix_clk,1.0000,0.2499,0.008821,0.000000,0.001794,0.010616
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.read_load,1,pix_clk,1.0000,0.0000,0.005499,0.000000,0.005044,0.010543
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[0].u_read_to_write.first_stage,1,pix_clk,1.0000,0.0148,0.005414,0.000000,0.004359,0.009773
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[0].u_read_to_write.data_out,1,pix_clk,1.0000,0.0148,0.005401,0.000000,0.004359,0.009760
base_mekong_arc_130mhz,u_band_split,u_band_split.line_error,1,pix_clk,1.0000,0.5002,0.007097,0.000000,0.002526,0.009624
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.u_read_reset.second_stage,1,hclk,0.9998,0.0000,0.004297,0.000000,0.005290,0.009587
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.u_read_reset.first_stage,1,hclk,0.9998,0.0000,0.004297,0.000000,0.005290,0.009587
base_mekong_arc_130mhz,u_pix_ready,u_pix_ready.first_stage,1,hclk,0.9998,0.0000,0.004297,0.000000,0.005290,0.009587
base_mekong_arc_130mhz,u_pix_ready,u_pix_ready.second_stage,1,hclk,0.9998,0.0000,0.004297,0.000000,0.005290,0.009587
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.u_acknowledge_sync.first_stage,1,hclk,0.9998,0.0000,0.004231,0.000000,0.005290,0.009521
base_mekong_arc_130mhz,u_sequencer,u_sequencer.in_store,1,pix_clk,1.0000,0.4846,0.007177,0.000000,0.002316,0.009493
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[2].u_read_to_write.first_stage,1,pix_clk,1.0000,0.0039,0.004267,0.000000,0.005071,0.009338
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[4].u_read_to_write.data_out,1,pix_clk,1.0000,0.0016,0.004267,0.000000,0.005071,0.009338
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[4].u_read_to_write.first_stage,1,pix_clk,1.0000,0.0016,0.004263,0.000000,0.005071,0.009334
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[3].u_read_to_write.data_out,1,pix_clk,1.0000,0.0020,0.004236,0.000000,0.005071,0.009307
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[3].u_read_to_write.first_stage,1,pix_clk,1.0000,0.0020,0.004229,0.000000,0.005071,0.009300
base_mekong_arc_130mhz,u_sequencer,u_sequencer.history_miss,1,pix_clk,1.0000,0.0000,0.006613,0.000000,0.002526,0.009139
base_mekong_arc_130mhz,u_summary,u_summary.started,1,pix_clk,1.0000,0.0000,0.005592,0.000000,0.003533,0.009125
base_mekong_arc_130mhz,u_summary,u_summary.pushing,1,pix_clk,1.0000,0.0152,0.005502,0.000000,0.003533,0.009035
base_mekong_arc_130mhz,u_result_merge,u_result_merge.res_line,1,pix_clk,1.0000,0.2499,0.007075,0.000000,0.001894,0.008969
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[1].u_read_to_write.data_out,1,pix_clk,1.0000,0.0074,0.004281,0.000000,0.004359,0.008640
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[1].u_read_to_write.first_stage,1,pix_clk,1.0000,0.0074,0.004262,0.000000,0.004359,0.008621
base_mekong_arc_130mhz,u_sequencer,u_sequencer.armed,1,pix_clk,1.0000,0.4014,0.006089,0.000000,0.002526,0.008615
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[2].u_read_to_write.data_out,1,pix_clk,1.0000,0.0039,0.004223,0.000000,0.004359,0.008582
base_mekong_arc_130mhz,u_pix_reset_west,u_pix_reset_west.second_stage,1,pix_clk,1.0000,0.0000,0.005568,0.000000,0.002962,0.008530
base_mekong_arc_130mhz,u_pix_reset_north,u_pix_reset_north.second_stage,1,pix_clk,1.0000,0.0000,0.005568,0.000000,0.002962,0.008530
base_mekong_arc_130mhz,u_summary,u_summary.stage_line,1,pix_clk,1.0000,0.2499,0.006730,0.000000,0.001735,0.008465
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.clear_request,1,pix_clk,1.0000,0.0000,0.005488,0.000000,0.002962,0.008450
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.acknowledge,1,pix_clk,1.0000,0.0000,0.005488,0.000000,0.002962,0.008450
base_mekong_arc_130mhz,u_sequencer,u_sequencer.in_arm,1,pix_clk,1.0000,0.4014,0.006116,0.000000,0.002316,0.008433
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.framing_clear,1,pix_clk,1.0000,0.0000,0.005493,0.000000,0.002935,0.008428
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.line_clear,1,pix_clk,1.0000,0.0000,0.005493,0.000000,0.002935,0.008428
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.miss_clear,1,pix_clk,1.0000,0.0000,0.005493,0.000000,0.002935,0.008428
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.align_clear,1,pix_clk,1.0000,0.0000,0.005493,0.000000,0.002935,0.008428
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.drop_clear,1,pix_clk,1.0000,0.0000,0.005493,0.000000,0.002935,0.008428
base_mekong_arc_130mhz,u_band_split,u_band_split.in_sector,1,pix_clk,1.0000,0.0156,0.006064,0.000000,0.002316,0.008380
base_mekong_arc_130mhz,u_band_split,u_band_split.orphan,1,pix_clk,1.0000,0.2503,0.006399,0.000000,0.001794,0.008193
base_mekong_arc_130mhz,u_lane0_reset,u_lane0_reset.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008153
base_mekong_arc_130mhz,u_lane1_reset,u_lane1_reset.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008153
base_mekong_arc_130mhz,u_lane2_reset,u_lane2_reset.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008153
base_mekong_arc_130mhz,u_lane3_reset,u_lane3_reset.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008153
base_mekong_arc_130mhz,u_pix_reset_east,u_pix_reset_east.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008153
base_mekong_arc_130mhz,u_pix_reset_north,u_pix_reset_north.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008152
base_mekong_arc_130mhz,u_pix_reset_west,u_pix_reset_west.first_stage,1,pix_clk,1.0000,0.0000,0.005571,0.000000,0.002582,0.008152
base_mekong_arc_130mhz,u_band_split,u_band_split.in_valid,1,pix_clk,1.0000,0.0000,0.005555,0.000000,0.002526,0.008081
base_mekong_arc_130mhz,u_summary,u_summary.stage_sector,1,pix_clk,1.0000,0.0156,0.005573,0.000000,0.002449,0.008022
base_mekong_arc_130mhz,u_result_merge,u_result_merge.res_valid,1,pix_clk,1.0000,0.0000,0.005566,0.000000,0.002449,0.008014
base_mekong_arc_130mhz,u_summary,u_summary.stage_valid,1,pix_clk,1.0000,0.0000,0.005564,0.000000,0.002449,0.008012
base_mekong_arc_130mhz,u_result_merge,u_result_merge.res_sector,1,pix_clk,1.0000,0.0156,0.005557,0.000000,0.002449,0.008005
base_mekong_arc_130mhz,u_lane2_reset,u_lane2_reset.second_stage,1,pix_clk,1.0000,0.0000,0.005625,0.000000,0.002316,0.007941
base_mekong_arc_130mhz,u_result_merge,u_result_merge.align_error,1,pix_clk,1.0000,0.0000,0.005478,0.000000,0.002449,0.007926
base_mekong_arc_130mhz,u_summary,u_summary.drop_taken,1,pix_clk,1.0000,0.0000,0.005478,0.000000,0.002411,0.007888
base_mekong_arc_130mhz,u_sequencer,u_sequencer.framing_error,1,pix_clk,1.0000,0.0000,0.005497,0.000000,0.002361,0.007858
base_mekong_arc_130mhz,u_result_merge,u_result_merge.force_low,1,pix_clk,1.0000,0.0000,0.005678,0.000000,0.001764,0.007442
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.hresp,1,hclk,0.9998,0.0000,0.004228,0.000000,0.001800,0.006028
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.fifo_alive,1,hclk,0.9998,0.0000,0.004286,0.000000,0.001525,0.005811
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.access_write,1,hclk,0.9998,0.0000,0.004235,0.000000,0.001525,0.005760
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.u_acknowledge_sync.data_out,1,hclk,0.9998,0.0000,0.004239,0.000000,0.001517,0.005756
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.hreadyout,1,hclk,0.9998,0.0000,0.004225,0.000000,0.001525,0.005750
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[0].u_write_to_read.first_stage,1,hclk,0.9998,0.0193,0.004283,0.000000,0.001464,0.005747
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.pix_alive,1,hclk,0.9998,0.0000,0.004242,0.000000,0.001501,0.005743
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.request,1,hclk,0.9998,0.0000,0.004242,0.000000,0.001501,0.005743
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.hold_load,1,hclk,0.9998,0.0000,0.004242,0.000000,0.001501,0.005743
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[0].u_write_to_read.data_out,1,hclk,0.9998,0.0193,0.004275,0.000000,0.001464,0.005739
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.read_empty,1,hclk,0.9998,0.0193,0.003846,0.000000,0.001514,0.005359
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[4].u_write_to_read.first_stage,1,hclk,0.9998,0.0020,0.003396,0.000000,0.001514,0.004910
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[1].u_write_to_read.data_out,1,hclk,0.9998,0.0096,0.003294,0.000000,0.001464,0.004758
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[1].u_write_to_read.first_stage,1,hclk,0.9998,0.0096,0.003293,0.000000,0.001445,0.004738
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[2].u_write_to_read.data_out,1,hclk,0.9998,0.0051,0.003247,0.000000,0.001464,0.004711
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[4].u_write_to_read.data_out,1,hclk,0.9998,0.0020,0.003260,0.000000,0.001445,0.004705
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[3].u_write_to_read.data_out,1,hclk,0.9998,0.0025,0.003234,0.000000,0.001464,0.004698
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[2].u_write_to_read.first_stage,1,hclk,0.9998,0.0051,0.003233,0.000000,0.001445,0.004678
base_mekong_arc_130mhz,u_summary_fifo,u_summary_fifo.g_pointer_sync[3].u_write_to_read.first_stage,1,hclk,0.9998,0.0025,0.003227,0.000000,0.001445,0.004672
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.request_address,7,u_ahb_slave.u_hold_gate.u_cell,0.0000,0.0000,0.000005,0.000377,0.003690,0.004071
base_mekong_arc_130mhz,u_ahb_slave,u_ahb_slave.request_write,1,u_ahb_slave.u_hold_gate.u_cell,0.0000,0.0000,0.000001,0.000074,0.000730,0.000805
base_mekong_arc_130mhz,u_pix_regs,u_pix_regs.write,1,u_pix_regs.u_copy_gate.u_cell,0.0000,0.0000,0.000001,0.000027,0.000696,0.000724
