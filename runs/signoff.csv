name,figure,value
sawatch_pnc,bench_idle_end_ns,33333.6
sawatch_pnc,bench_idle_start_ns,28628.6
sawatch_pnc,bench_latency_cycles,32
sawatch_pnc,bench_load_end_ns,28474.2
sawatch_pnc,bench_load_start_ns,7578.37
sawatch_pnc,bench_throughput_res_per_cycle,2
sawatch_pnc,cell_area_um2,8933.53
sawatch_pnc,core_area_um2,34011.2
sawatch_pnc,die_area_um2,35669.6
sawatch_pnc,excepted_endpoints,712
sawatch_pnc,exceptions,16
sawatch_pnc,hold_slack_ns,0.007617
sawatch_pnc,max_delays_ns,0.941
sawatch_pnc,period_ns,0.941
sawatch_pnc,power_mw,36.187
sawatch_pnc,setup_slack_ns,0.02316
sawatch_pnc,synth_cells,51925
sawatch_pnc,timed_endpoints,44242
sawatch_pnc,wire_length_um,330842
sawatch_pnc_1200,bench_idle_end_ns,29695.4
sawatch_pnc_1200,bench_idle_start_ns,25530.4
sawatch_pnc_1200,bench_latency_cycles,32
sawatch_pnc_1200,bench_load_end_ns,25393.7
sawatch_pnc_1200,bench_load_start_ns,6896.07
sawatch_pnc_1200,bench_throughput_res_per_cycle,2
sawatch_pnc_1200,cell_area_um2,9115.26
sawatch_pnc_1200,core_area_um2,34011.2
sawatch_pnc_1200,die_area_um2,35669.6
sawatch_pnc_1200,excepted_endpoints,712
sawatch_pnc_1200,exceptions,16
sawatch_pnc_1200,hold_slack_ns,0.006547
sawatch_pnc_1200,max_delays_ns,0.833
sawatch_pnc_1200,period_ns,0.833
sawatch_pnc_1200,power_mw,41.435
sawatch_pnc_1200,setup_slack_ns,0.02548
sawatch_pnc_1200,synth_cells,53888
sawatch_pnc_1200,timed_endpoints,44242
sawatch_pnc_1200,wire_length_um,337907
sawatch_pnc_compact,bench_idle_end_ns,33333.6
sawatch_pnc_compact,bench_idle_start_ns,28628.6
sawatch_pnc_compact,bench_latency_cycles,32
sawatch_pnc_compact,bench_load_end_ns,28474.2
sawatch_pnc_compact,bench_load_start_ns,7578.37
sawatch_pnc_compact,bench_throughput_res_per_cycle,2
sawatch_pnc_compact,cell_area_um2,9225.76
sawatch_pnc_compact,core_area_um2,26649.3
sawatch_pnc_compact,die_area_um2,28119.7
sawatch_pnc_compact,excepted_endpoints,712
sawatch_pnc_compact,exceptions,16
sawatch_pnc_compact,hold_slack_ns,0.004986
sawatch_pnc_compact,max_delays_ns,0.941
sawatch_pnc_compact,period_ns,0.941
sawatch_pnc_compact,power_mw,36.3987
sawatch_pnc_compact,setup_slack_ns,0.025376
sawatch_pnc_compact,synth_cells,51774
sawatch_pnc_compact,timed_endpoints,44568
sawatch_pnc_compact,wire_length_um,316521
sawatch_pnc_eco1,bench_idle_end_ns,33333.6
sawatch_pnc_eco1,bench_idle_start_ns,28628.6
sawatch_pnc_eco1,bench_latency_cycles,32
sawatch_pnc_eco1,bench_load_end_ns,28474.2
sawatch_pnc_eco1,bench_load_start_ns,7578.37
sawatch_pnc_eco1,bench_throughput_res_per_cycle,2
sawatch_pnc_eco1,cell_area_um2,8935.7
sawatch_pnc_eco1,core_area_um2,34011.2
sawatch_pnc_eco1,die_area_um2,35669.6
sawatch_pnc_eco1,excepted_endpoints,712
sawatch_pnc_eco1,exceptions,16
sawatch_pnc_eco1,hold_slack_ns,0.007617
sawatch_pnc_eco1,max_delays_ns,0.941
sawatch_pnc_eco1,period_ns,0.941
sawatch_pnc_eco1,power_mw,36.1872
sawatch_pnc_eco1,setup_slack_ns,0.02316
sawatch_pnc_eco1,synth_cells,52061
sawatch_pnc_eco1,timed_endpoints,44242
sawatch_pnc_eco1,wire_length_um,331248
sawatch_pnc_eco2,bench_idle_end_ns,33333.6
sawatch_pnc_eco2,bench_idle_start_ns,28628.6
sawatch_pnc_eco2,bench_latency_cycles,32
sawatch_pnc_eco2,bench_load_end_ns,28474.2
sawatch_pnc_eco2,bench_load_start_ns,7578.37
sawatch_pnc_eco2,bench_throughput_res_per_cycle,2
sawatch_pnc_eco2,cell_area_um2,9368.71
sawatch_pnc_eco2,core_area_um2,34011.2
sawatch_pnc_eco2,die_area_um2,35669.6
sawatch_pnc_eco2,excepted_endpoints,712
sawatch_pnc_eco2,exceptions,16
sawatch_pnc_eco2,hold_slack_ns,0.005179
sawatch_pnc_eco2,max_delays_ns,0.941
sawatch_pnc_eco2,period_ns,0.941
sawatch_pnc_eco2,power_mw,36.9122
sawatch_pnc_eco2,setup_slack_ns,0.045106
sawatch_pnc_eco2,synth_cells,51774
sawatch_pnc_eco2,timed_endpoints,44638
sawatch_pnc_eco2,wire_length_um,370649
sawatch_pnc_lowpower,bench_idle_end_ns,33333.6
sawatch_pnc_lowpower,bench_idle_start_ns,28628.6
sawatch_pnc_lowpower,bench_latency_cycles,32
sawatch_pnc_lowpower,bench_load_end_ns,28474.2
sawatch_pnc_lowpower,bench_load_start_ns,7578.37
sawatch_pnc_lowpower,bench_throughput_res_per_cycle,2
sawatch_pnc_lowpower,cell_area_um2,9804.32
sawatch_pnc_lowpower,core_area_um2,26649.3
sawatch_pnc_lowpower,die_area_um2,28119.7
sawatch_pnc_lowpower,excepted_endpoints,712
sawatch_pnc_lowpower,exceptions,16
sawatch_pnc_lowpower,hold_slack_ns,0.009926
sawatch_pnc_lowpower,max_delays_ns,0.941
sawatch_pnc_lowpower,period_ns,0.941
sawatch_pnc_lowpower,power_mw,35.8456
sawatch_pnc_lowpower,setup_slack_ns,0.027525
sawatch_pnc_lowpower,synth_cells,55012
sawatch_pnc_lowpower,timed_endpoints,43855
sawatch_pnc_lowpower,wire_length_um,335588
sawatch_pnc_spare,bench_idle_end_ns,33333.6
sawatch_pnc_spare,bench_idle_start_ns,28628.6
sawatch_pnc_spare,bench_latency_cycles,32
sawatch_pnc_spare,bench_load_end_ns,28474.2
sawatch_pnc_spare,bench_load_start_ns,7578.37
sawatch_pnc_spare,bench_throughput_res_per_cycle,2
sawatch_pnc_spare,cell_area_um2,9368.71
sawatch_pnc_spare,core_area_um2,34011.2
sawatch_pnc_spare,die_area_um2,35669.6
sawatch_pnc_spare,excepted_endpoints,712
sawatch_pnc_spare,exceptions,16
sawatch_pnc_spare,hold_slack_ns,0.005179
sawatch_pnc_spare,max_delays_ns,0.941
sawatch_pnc_spare,period_ns,0.941
sawatch_pnc_spare,power_mw,36.9122
sawatch_pnc_spare,setup_slack_ns,0.045106
sawatch_pnc_spare,synth_cells,52061
sawatch_pnc_spare,timed_endpoints,44636
sawatch_pnc_spare,wire_length_um,370491
