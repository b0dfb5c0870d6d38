name,figure,value
emip,bench_echo_latency_cycles,75
emip,bench_gain_turnaround_cycles,22
emip,bench_predict_cycles,72
emip,bench_train_cycles,1216
emip,cell_area_um2,1.55502e+06
emip,core_area_um2,5.36155e+06
emip,die_area_um2,5.40121e+06
emip,excepted_endpoints,260
emip,exceptions,11
emip,hold_slack_ns,0.007666
emip,max_delays_ns,10.95
emip,period_ns,7.3
emip,power_mw,97.6565
emip,setup_slack_ns,0.026247
emip,synth_cells,138507
emip,timed_endpoints,37194
emip,wire_length_um,8.10784e+06
emip_revb,bench_echo_latency_cycles,75
emip_revb,bench_gain_turnaround_cycles,22
emip_revb,bench_predict_cycles,72
emip_revb,bench_train_cycles,1216
emip_revb,cell_area_um2,1.55502e+06
emip_revb,core_area_um2,5.36155e+06
emip_revb,die_area_um2,5.40121e+06
emip_revb,excepted_endpoints,262
emip_revb,exceptions,11
emip_revb,hold_slack_ns,0.008919
emip_revb,max_delays_ns,10.95
emip_revb,period_ns,7.3
emip_revb,power_mw,97.5364
emip_revb,setup_slack_ns,0.028798
emip_revb,synth_cells,131871
emip_revb,timed_endpoints,37196
emip_revb,wire_length_um,8.11177e+06
