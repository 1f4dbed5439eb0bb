name,figure,value
acq_chip,bench_bist_bank0_end_ns,1.53048e+06
acq_chip,bench_bist_bank0_start_ns,1.43449e+06
acq_chip,bench_bist_bank1_end_ns,1.62723e+06
acq_chip,bench_bist_bank1_start_ns,1.53124e+06
acq_chip,bench_bist_bank2_end_ns,1.72398e+06
acq_chip,bench_bist_bank2_start_ns,1.62799e+06
acq_chip,bench_bist_bank3_end_ns,1.82073e+06
acq_chip,bench_bist_bank3_start_ns,1.72474e+06
acq_chip,bench_bist_bank4_end_ns,1.91748e+06
acq_chip,bench_bist_bank4_start_ns,1.82149e+06
acq_chip,bench_bist_bank5_end_ns,2.01423e+06
acq_chip,bench_bist_bank5_start_ns,1.91824e+06
acq_chip,bench_bist_bank6_end_ns,2.11098e+06
acq_chip,bench_bist_bank6_start_ns,2.01499e+06
acq_chip,bench_bist_bank7_end_ns,2.20773e+06
acq_chip,bench_bist_bank7_start_ns,2.11174e+06
acq_chip,bench_bist_buf0_end_ns,1.19162e+06
acq_chip,bench_bist_buf0_start_ns,1.09563e+06
acq_chip,bench_bist_buf1_end_ns,1.28837e+06
acq_chip,bench_bist_buf1_start_ns,1.19238e+06
acq_chip,bench_bist_code_end_ns,1.43373e+06
acq_chip,bench_bist_code_start_ns,1.38604e+06
acq_chip,bench_bist_work0_end_ns,1.33682e+06
acq_chip,bench_bist_work0_start_ns,1.28913e+06
acq_chip,bench_bist_work1_end_ns,1.38528e+06
acq_chip,bench_bist_work1_start_ns,1.33758e+06
acq_chip,bench_combine_end_ns,2.12771e+07
acq_chip,bench_combine_start_ns,1.97365e+07
acq_chip,bench_doppler_outputs,8
acq_chip,bench_idle_end_ns,2.13446e+07
acq_chip,bench_idle_start_ns,2.13246e+07
acq_chip,bench_pass_b_end_ns,1.64715e+07
acq_chip,bench_pass_b_start_ns,1.63866e+07
acq_chip,bench_pass_d_end_ns,1.65883e+07
acq_chip,bench_pass_d_start_ns,1.64936e+07
acq_chip,bench_period_cycles,23736
acq_chip,bench_search_cycles,556072
acq_chip,cell_area_um2,848192
acq_chip,core_area_um2,5.16112e+06
acq_chip,die_area_um2,9.9225e+06
acq_chip,excepted_endpoints,4201
acq_chip,exceptions,21
acq_chip,hold_slack_ns,0.037074
acq_chip,max_delays_ns,49.433
acq_chip,period_ns,9.433
acq_chip,power_mw,24.2615
acq_chip,search_cycles_over_target,-23928
acq_chip,setup_slack_ns,0.053936
acq_chip,synth_cells,84464
acq_chip,timed_endpoints,42194
acq_chip,wire_length_um,4.12977e+06
acq_chip_eco,bench_bist_bank0_end_ns,1.53048e+06
acq_chip_eco,bench_bist_bank0_start_ns,1.43449e+06
acq_chip_eco,bench_bist_bank1_end_ns,1.62723e+06
acq_chip_eco,bench_bist_bank1_start_ns,1.53124e+06
acq_chip_eco,bench_bist_bank2_end_ns,1.72398e+06
acq_chip_eco,bench_bist_bank2_start_ns,1.62799e+06
acq_chip_eco,bench_bist_bank3_end_ns,1.82073e+06
acq_chip_eco,bench_bist_bank3_start_ns,1.72474e+06
acq_chip_eco,bench_bist_bank4_end_ns,1.91748e+06
acq_chip_eco,bench_bist_bank4_start_ns,1.82149e+06
acq_chip_eco,bench_bist_bank5_end_ns,2.01423e+06
acq_chip_eco,bench_bist_bank5_start_ns,1.91824e+06
acq_chip_eco,bench_bist_bank6_end_ns,2.11098e+06
acq_chip_eco,bench_bist_bank6_start_ns,2.01499e+06
acq_chip_eco,bench_bist_bank7_end_ns,2.20773e+06
acq_chip_eco,bench_bist_bank7_start_ns,2.11174e+06
acq_chip_eco,bench_bist_buf0_end_ns,1.19162e+06
acq_chip_eco,bench_bist_buf0_start_ns,1.09563e+06
acq_chip_eco,bench_bist_buf1_end_ns,1.28837e+06
acq_chip_eco,bench_bist_buf1_start_ns,1.19238e+06
acq_chip_eco,bench_bist_code_end_ns,1.43373e+06
acq_chip_eco,bench_bist_code_start_ns,1.38604e+06
acq_chip_eco,bench_bist_work0_end_ns,1.33682e+06
acq_chip_eco,bench_bist_work0_start_ns,1.28913e+06
acq_chip_eco,bench_bist_work1_end_ns,1.38528e+06
acq_chip_eco,bench_bist_work1_start_ns,1.33758e+06
acq_chip_eco,bench_combine_end_ns,2.12771e+07
acq_chip_eco,bench_combine_start_ns,1.97365e+07
acq_chip_eco,bench_doppler_outputs,8
acq_chip_eco,bench_idle_end_ns,2.13465e+07
acq_chip_eco,bench_idle_start_ns,2.13265e+07
acq_chip_eco,bench_pass_b_end_ns,1.64715e+07
acq_chip_eco,bench_pass_b_start_ns,1.63866e+07
acq_chip_eco,bench_pass_d_end_ns,1.65883e+07
acq_chip_eco,bench_pass_d_start_ns,1.64936e+07
acq_chip_eco,bench_period_cycles,23736
acq_chip_eco,bench_search_cycles,556072
acq_chip_eco,cell_area_um2,849117
acq_chip_eco,core_area_um2,5.16112e+06
acq_chip_eco,die_area_um2,9.9225e+06
acq_chip_eco,eco_cells_changed,285
acq_chip_eco,excepted_endpoints,4213
acq_chip_eco,exceptions,21
acq_chip_eco,hold_slack_ns,0.032658
acq_chip_eco,max_delays_ns,49.433
acq_chip_eco,period_ns,9.433
acq_chip_eco,power_mw,24.267
acq_chip_eco,search_cycles_over_target,-23928
acq_chip_eco,setup_slack_ns,0.052877
acq_chip_eco,synth_cells,84490
acq_chip_eco,timed_endpoints,42248
acq_chip_eco,wire_length_um,4.14988e+06
acq_chip_repairs,bench_bist_bank0_end_ns,1.53048e+06
acq_chip_repairs,bench_bist_bank0_start_ns,1.43449e+06
acq_chip_repairs,bench_bist_bank1_end_ns,1.62723e+06
acq_chip_repairs,bench_bist_bank1_start_ns,1.53124e+06
acq_chip_repairs,bench_bist_bank2_end_ns,1.72398e+06
acq_chip_repairs,bench_bist_bank2_start_ns,1.62799e+06
acq_chip_repairs,bench_bist_bank3_end_ns,1.82073e+06
acq_chip_repairs,bench_bist_bank3_start_ns,1.72474e+06
acq_chip_repairs,bench_bist_bank4_end_ns,1.91748e+06
acq_chip_repairs,bench_bist_bank4_start_ns,1.82149e+06
acq_chip_repairs,bench_bist_bank5_end_ns,2.01423e+06
acq_chip_repairs,bench_bist_bank5_start_ns,1.91824e+06
acq_chip_repairs,bench_bist_bank6_end_ns,2.11098e+06
acq_chip_repairs,bench_bist_bank6_start_ns,2.01499e+06
acq_chip_repairs,bench_bist_bank7_end_ns,2.20773e+06
acq_chip_repairs,bench_bist_bank7_start_ns,2.11174e+06
acq_chip_repairs,bench_bist_buf0_end_ns,1.19162e+06
acq_chip_repairs,bench_bist_buf0_start_ns,1.09563e+06
acq_chip_repairs,bench_bist_buf1_end_ns,1.28837e+06
acq_chip_repairs,bench_bist_buf1_start_ns,1.19238e+06
acq_chip_repairs,bench_bist_code_end_ns,1.43373e+06
acq_chip_repairs,bench_bist_code_start_ns,1.38604e+06
acq_chip_repairs,bench_bist_work0_end_ns,1.33682e+06
acq_chip_repairs,bench_bist_work0_start_ns,1.28913e+06
acq_chip_repairs,bench_bist_work1_end_ns,1.38528e+06
acq_chip_repairs,bench_bist_work1_start_ns,1.33758e+06
acq_chip_repairs,bench_combine_end_ns,2.12771e+07
acq_chip_repairs,bench_combine_start_ns,1.97365e+07
acq_chip_repairs,bench_doppler_outputs,8
acq_chip_repairs,bench_idle_end_ns,2.13465e+07
acq_chip_repairs,bench_idle_start_ns,2.13265e+07
acq_chip_repairs,bench_pass_b_end_ns,1.64715e+07
acq_chip_repairs,bench_pass_b_start_ns,1.63866e+07
acq_chip_repairs,bench_pass_d_end_ns,1.65883e+07
acq_chip_repairs,bench_pass_d_start_ns,1.64936e+07
acq_chip_repairs,bench_period_cycles,23736
acq_chip_repairs,bench_search_cycles,556073
acq_chip_repairs,cell_area_um2,853722
acq_chip_repairs,core_area_um2,5.16112e+06
acq_chip_repairs,die_area_um2,9.9225e+06
acq_chip_repairs,eco_cells_changed,318
acq_chip_repairs,excepted_endpoints,4245
acq_chip_repairs,exceptions,21
acq_chip_repairs,hold_slack_ns,0.066344
acq_chip_repairs,max_delays_ns,49.433
acq_chip_repairs,period_ns,9.433
acq_chip_repairs,power_mw,24.2862
acq_chip_repairs,search_cycles_over_target,-23927
acq_chip_repairs,setup_slack_ns,0.133312
acq_chip_repairs,synth_cells,84830
acq_chip_repairs,timed_endpoints,42338
acq_chip_repairs,wire_length_um,4.1593e+06
acq_chip_spare,bench_bist_bank0_end_ns,1.53048e+06
acq_chip_spare,bench_bist_bank0_start_ns,1.43449e+06
acq_chip_spare,bench_bist_bank1_end_ns,1.62723e+06
acq_chip_spare,bench_bist_bank1_start_ns,1.53124e+06
acq_chip_spare,bench_bist_bank2_end_ns,1.72398e+06
acq_chip_spare,bench_bist_bank2_start_ns,1.62799e+06
acq_chip_spare,bench_bist_bank3_end_ns,1.82073e+06
acq_chip_spare,bench_bist_bank3_start_ns,1.72474e+06
acq_chip_spare,bench_bist_bank4_end_ns,1.91748e+06
acq_chip_spare,bench_bist_bank4_start_ns,1.82149e+06
acq_chip_spare,bench_bist_bank5_end_ns,2.01423e+06
acq_chip_spare,bench_bist_bank5_start_ns,1.91824e+06
acq_chip_spare,bench_bist_bank6_end_ns,2.11098e+06
acq_chip_spare,bench_bist_bank6_start_ns,2.01499e+06
acq_chip_spare,bench_bist_bank7_end_ns,2.20773e+06
acq_chip_spare,bench_bist_bank7_start_ns,2.11174e+06
acq_chip_spare,bench_bist_buf0_end_ns,1.19162e+06
acq_chip_spare,bench_bist_buf0_start_ns,1.09563e+06
acq_chip_spare,bench_bist_buf1_end_ns,1.28837e+06
acq_chip_spare,bench_bist_buf1_start_ns,1.19238e+06
acq_chip_spare,bench_bist_code_end_ns,1.43373e+06
acq_chip_spare,bench_bist_code_start_ns,1.38604e+06
acq_chip_spare,bench_bist_work0_end_ns,1.33682e+06
acq_chip_spare,bench_bist_work0_start_ns,1.28913e+06
acq_chip_spare,bench_bist_work1_end_ns,1.38528e+06
acq_chip_spare,bench_bist_work1_start_ns,1.33758e+06
acq_chip_spare,bench_combine_end_ns,2.12771e+07
acq_chip_spare,bench_combine_start_ns,1.97365e+07
acq_chip_spare,bench_doppler_outputs,8
acq_chip_spare,bench_idle_end_ns,2.13465e+07
acq_chip_spare,bench_idle_start_ns,2.13265e+07
acq_chip_spare,bench_pass_b_end_ns,1.64715e+07
acq_chip_spare,bench_pass_b_start_ns,1.63866e+07
acq_chip_spare,bench_pass_d_end_ns,1.65883e+07
acq_chip_spare,bench_pass_d_start_ns,1.64936e+07
acq_chip_spare,bench_period_cycles,23736
acq_chip_spare,bench_search_cycles,556072
acq_chip_spare,cell_area_um2,853334
acq_chip_spare,core_area_um2,5.16112e+06
acq_chip_spare,die_area_um2,9.9225e+06
acq_chip_spare,eco_cells_changed,240
acq_chip_spare,excepted_endpoints,4213
acq_chip_spare,exceptions,21
acq_chip_spare,hold_slack_ns,0.032341
acq_chip_spare,max_delays_ns,49.433
acq_chip_spare,period_ns,9.433
acq_chip_spare,power_mw,24.2671
acq_chip_spare,search_cycles_over_target,-23928
acq_chip_spare,setup_slack_ns,0.052962
acq_chip_spare,synth_cells,84689
acq_chip_spare,timed_endpoints,42248
acq_chip_spare,wire_length_um,4.15661e+06
