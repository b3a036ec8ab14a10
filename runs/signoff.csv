name,figure,value
thirlmere_lag,bench_cycles,20467
thirlmere_lag,bench_deq_per_kcycle,1000
thirlmere_lag,bench_enq_per_kcycle,1000
thirlmere_lag,bench_idle_latency_cycles,8
thirlmere_lag,bench_steady_end_ns,17097
thirlmere_lag,bench_steady_start_ns,3765
thirlmere_lag,cell_area_um2,8734.75
thirlmere_lag,core_area_um2,26706.9
thirlmere_lag,die_area_um2,27432.2
thirlmere_lag,excepted_endpoints,320
thirlmere_lag,exceptions,13
thirlmere_lag,hold_slack_ns,0.004895
thirlmere_lag,max_delays_ns,1.111
thirlmere_lag,period_ns,1.111
thirlmere_lag,power_mw,157.316
thirlmere_lag,setup_slack_ns,0.022865
thirlmere_lag,synth_cells,49320
thirlmere_lag,timed_endpoints,51522
thirlmere_lag,wire_length_um,402714
thirlmere_lag_1ghz,bench_cycles,20899
thirlmere_lag_1ghz,bench_deq_per_kcycle,1000
thirlmere_lag_1ghz,bench_enq_per_kcycle,1000
thirlmere_lag_1ghz,bench_idle_latency_cycles,8
thirlmere_lag_1ghz,bench_steady_end_ns,15488
thirlmere_lag_1ghz,bench_steady_start_ns,3488
thirlmere_lag_1ghz,cell_area_um2,8714.74
thirlmere_lag_1ghz,core_area_um2,26804.3
thirlmere_lag_1ghz,die_area_um2,27530.9
thirlmere_lag_1ghz,excepted_endpoints,320
thirlmere_lag_1ghz,exceptions,13
thirlmere_lag_1ghz,hold_slack_ns,0.003276
thirlmere_lag_1ghz,max_delays_ns,1
thirlmere_lag_1ghz,period_ns,1
thirlmere_lag_1ghz,power_mw,174.077
thirlmere_lag_1ghz,setup_slack_ns,0.027897
thirlmere_lag_1ghz,synth_cells,50313
thirlmere_lag_1ghz,timed_endpoints,51522
thirlmere_lag_1ghz,wire_length_um,411033
thirlmere_lag_q64,bench_cycles,20296
thirlmere_lag_q64,bench_deq_per_kcycle,1000
thirlmere_lag_q64,bench_enq_per_kcycle,1000
thirlmere_lag_q64,bench_idle_latency_cycles,8
thirlmere_lag_q64,bench_steady_end_ns,16907
thirlmere_lag_q64,bench_steady_start_ns,3575
thirlmere_lag_q64,cell_area_um2,13175.3
thirlmere_lag_q64,core_area_um2,33694.7
thirlmere_lag_q64,die_area_um2,34508.7
thirlmere_lag_q64,excepted_endpoints,320
thirlmere_lag_q64,exceptions,13
thirlmere_lag_q64,hold_slack_ns,0.003243
thirlmere_lag_q64,max_delays_ns,1.111
thirlmere_lag_q64,period_ns,1.111
thirlmere_lag_q64,power_mw,160.919
thirlmere_lag_q64,setup_slack_ns,0.034931
thirlmere_lag_q64,synth_cells,74228
thirlmere_lag_q64,timed_endpoints,76656
thirlmere_lag_q64,wire_length_um,551657
thirlmere_lag_recovery,bench_cycles,20467
thirlmere_lag_recovery,bench_deq_per_kcycle,1000
thirlmere_lag_recovery,bench_enq_per_kcycle,1000
thirlmere_lag_recovery,bench_idle_latency_cycles,8
thirlmere_lag_recovery,bench_steady_end_ns,17097
thirlmere_lag_recovery,bench_steady_start_ns,3765
thirlmere_lag_recovery,cell_area_um2,8471.72
thirlmere_lag_recovery,core_area_um2,26706.9
thirlmere_lag_recovery,die_area_um2,27432.2
thirlmere_lag_recovery,excepted_endpoints,316
thirlmere_lag_recovery,exceptions,13
thirlmere_lag_recovery,hold_slack_ns,0.003919
thirlmere_lag_recovery,max_delays_ns,1.111
thirlmere_lag_recovery,period_ns,1.111
thirlmere_lag_recovery,power_mw,156.905
thirlmere_lag_recovery,setup_slack_ns,0.037542
thirlmere_lag_recovery,synth_cells,48122
thirlmere_lag_recovery,timed_endpoints,50728
thirlmere_lag_recovery,wire_length_um,398682
thirlmere_lag_status,bench_cycles,20467
thirlmere_lag_status,bench_deq_per_kcycle,1000
thirlmere_lag_status,bench_enq_per_kcycle,1000
thirlmere_lag_status,bench_idle_latency_cycles,8
thirlmere_lag_status,bench_steady_end_ns,17097
thirlmere_lag_status,bench_steady_start_ns,3765
thirlmere_lag_status,cell_area_um2,8483.55
thirlmere_lag_status,core_area_um2,26706.9
thirlmere_lag_status,die_area_um2,27432.2
thirlmere_lag_status,excepted_endpoints,316
thirlmere_lag_status,exceptions,13
thirlmere_lag_status,hold_slack_ns,0.00392
thirlmere_lag_status,max_delays_ns,1.111
thirlmere_lag_status,period_ns,1.111
thirlmere_lag_status,power_mw,156.913
thirlmere_lag_status,setup_slack_ns,0.037535
thirlmere_lag_status,synth_cells,47897
thirlmere_lag_status,timed_endpoints,50766
thirlmere_lag_status,wire_length_um,401203
