name,figure,value
acq_chip,bench_combine_end_ns,2.12771e+07
acq_chip,bench_combine_start_ns,1.97365e+07
acq_chip,bench_doppler_outputs,8
acq_chip,bench_idle_end_ns,2.13446e+07
acq_chip,bench_idle_start_ns,2.13246e+07
acq_chip,bench_period_cycles,23736
acq_chip,bench_search_cycles,556072
acq_chip,cell_area_um2,825539
acq_chip,core_area_um2,5.16112e+06
acq_chip,die_area_um2,9.9225e+06
acq_chip,excepted_endpoints,4205
acq_chip,exceptions,21
acq_chip,hold_slack_ns,-0.312633
acq_chip,max_delays_ns,49.433
acq_chip,period_ns,9.433
acq_chip,power_mw,24.5266
acq_chip,search_cycles_over_target,-23928
acq_chip,setup_slack_ns,-3.87861
acq_chip,synth_cells,84464
acq_chip,timed_endpoints,42196
acq_chip,wire_length_um,4.2769e+06
