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
