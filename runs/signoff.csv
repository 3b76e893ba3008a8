name,figure,value
caulk_zf,bench_idle_latency_cycles,220
caulk_zf,bench_track_interval_cycles,136
caulk_zf,cell_area_um2,947514
caulk_zf,core_area_um2,2.17811e+06
caulk_zf,die_area_um2,2.26316e+06
caulk_zf,excepted_endpoints,15516
caulk_zf,exceptions,10
caulk_zf,hold_slack_ns,0.046437
caulk_zf,max_delays_ns,7.3
caulk_zf,period_ns,7.3
caulk_zf,power_mw,49.4385
caulk_zf,setup_slack_ns,0.746888
caulk_zf,synth_cells,44446
caulk_zf,timed_endpoints,47086
caulk_zf,wire_length_um,3.16585e+06
caulk_zf_150,bench_idle_latency_cycles,220
caulk_zf_150,bench_track_interval_cycles,136
caulk_zf_150,cell_area_um2,956296
caulk_zf_150,core_area_um2,2.17811e+06
caulk_zf_150,die_area_um2,2.26316e+06
caulk_zf_150,excepted_endpoints,15526
caulk_zf_150,exceptions,10
caulk_zf_150,hold_slack_ns,0.063251
caulk_zf_150,max_delays_ns,6.66
caulk_zf_150,period_ns,6.66
caulk_zf_150,power_mw,55.5087
caulk_zf_150,setup_slack_ns,0.42783
caulk_zf_150,synth_cells,44627
caulk_zf_150,timed_endpoints,47113
caulk_zf_150,wire_length_um,3.2877e+06
caulk_zf_compact,bench_idle_latency_cycles,220
caulk_zf_compact,bench_track_interval_cycles,136
caulk_zf_compact,cell_area_um2,942481
caulk_zf_compact,core_area_um2,1.92709e+06
caulk_zf_compact,die_area_um2,2.0164e+06
caulk_zf_compact,excepted_endpoints,15520
caulk_zf_compact,exceptions,10
caulk_zf_compact,hold_slack_ns,0.035622
caulk_zf_compact,max_delays_ns,7.3
caulk_zf_compact,period_ns,7.3
caulk_zf_compact,power_mw,49.4848
caulk_zf_compact,setup_slack_ns,0.248142
caulk_zf_compact,synth_cells,44480
caulk_zf_compact,timed_endpoints,47110
caulk_zf_compact,wire_length_um,2.91724e+06
caulk_zf_eco,bench_idle_latency_cycles,220
caulk_zf_eco,bench_track_interval_cycles,136
caulk_zf_eco,cell_area_um2,948726
caulk_zf_eco,core_area_um2,2.17811e+06
caulk_zf_eco,die_area_um2,2.26316e+06
caulk_zf_eco,excepted_endpoints,15524
caulk_zf_eco,exceptions,10
caulk_zf_eco,hold_slack_ns,0.046437
caulk_zf_eco,max_delays_ns,7.3
caulk_zf_eco,period_ns,7.3
caulk_zf_eco,power_mw,49.4739
caulk_zf_eco,setup_slack_ns,0.752059
caulk_zf_eco,synth_cells,44480
caulk_zf_eco,timed_endpoints,47112
caulk_zf_eco,wire_length_um,3.1851e+06
caulk_zf_lp,bench_idle_latency_cycles,220
caulk_zf_lp,bench_track_interval_cycles,136
caulk_zf_lp,cell_area_um2,956947
caulk_zf_lp,core_area_um2,2.17811e+06
caulk_zf_lp,die_area_um2,2.26316e+06
caulk_zf_lp,excepted_endpoints,15686
caulk_zf_lp,exceptions,10
caulk_zf_lp,hold_slack_ns,0.019999
caulk_zf_lp,max_delays_ns,7.3
caulk_zf_lp,period_ns,7.3
caulk_zf_lp,power_mw,35.823
caulk_zf_lp,setup_slack_ns,0.361689
caulk_zf_lp,synth_cells,45317
caulk_zf_lp,timed_endpoints,47622
caulk_zf_lp,wire_length_um,3.20228e+06
caulk_zf_mbist,bench_idle_latency_cycles,220
caulk_zf_mbist,bench_mbist_test_cycles,5129
caulk_zf_mbist,bench_track_interval_cycles,136
caulk_zf_mbist,cell_area_um2,1.06259e+06
caulk_zf_mbist,core_area_um2,2.17811e+06
caulk_zf_mbist,die_area_um2,2.26316e+06
caulk_zf_mbist,excepted_endpoints,17736
caulk_zf_mbist,exceptions,10
caulk_zf_mbist,hold_slack_ns,0.034285
caulk_zf_mbist,max_delays_ns,7.3
caulk_zf_mbist,period_ns,7.3
caulk_zf_mbist,power_mw,37.0659
caulk_zf_mbist,setup_slack_ns,0.63945
caulk_zf_mbist,synth_cells,49583
caulk_zf_mbist,timed_endpoints,54408
caulk_zf_mbist,wire_length_um,3.67939e+06
