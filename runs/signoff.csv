name,figure,value
emip,bench_echo_latency_cycles,75
emip,bench_gain_turnaround_cycles,22
emip,bench_predict_cycles,72
emip,bench_train_cycles,1216
emip,cell_area_um2,1.51293e+06
emip,core_area_um2,5.36155e+06
emip,die_area_um2,5.40121e+06
emip,excepted_endpoints,332
emip,exceptions,10
emip,hold_slack_ns,-2.2425
emip,max_delays_ns,10.95
emip,period_ns,7.3
emip,power_mw,98.8822
emip,setup_slack_ns,-6.5219
emip,synth_cells,138507
emip,timed_endpoints,38728
emip,wire_length_um,7.79877e+06
