name,figure,value
fcm_partition,bench_freeze_latency_cycles,7
fcm_partition,bench_power_end_ns,30376
fcm_partition,bench_power_start_ns,12948
fcm_partition,bench_record_rate_pct,100
fcm_partition,bench_unload_beats,4608
fcm_partition,bench_unload_cycles,4608
fcm_partition,cell_area_um2,361782
fcm_partition,core_area_um2,1.2096e+06
fcm_partition,die_area_um2,1.225e+06
fcm_partition,excepted_endpoints,0
fcm_partition,exceptions,2
fcm_partition,hold_slack_ns,0.064432
fcm_partition,period_ns,8.51
fcm_partition,power_mw,21.5949
fcm_partition,setup_slack_ns,0.684341
fcm_partition,synth_cells,11271
fcm_partition,timed_endpoints,24518
fcm_partition,wire_length_um,1.04408e+06
fcm_partition_125,bench_freeze_latency_cycles,7
fcm_partition_125,bench_power_end_ns,29148
fcm_partition_125,bench_power_start_ns,12764
fcm_partition_125,bench_record_rate_pct,100
fcm_partition_125,bench_unload_beats,4608
fcm_partition_125,bench_unload_cycles,4608
fcm_partition_125,cell_area_um2,360197
fcm_partition_125,core_area_um2,1.2096e+06
fcm_partition_125,die_area_um2,1.225e+06
fcm_partition_125,excepted_endpoints,0
fcm_partition_125,exceptions,2
fcm_partition_125,hold_slack_ns,0.047882
fcm_partition_125,period_ns,8
fcm_partition_125,power_mw,22.7384
fcm_partition_125,setup_slack_ns,0.406829
fcm_partition_125,synth_cells,11235
fcm_partition_125,timed_endpoints,24518
fcm_partition_125,wire_length_um,1.06375e+06
horst_fcm,bench_freeze_latency_cycles,7
horst_fcm,bench_power_end_ns,30376
horst_fcm,bench_power_start_ns,12948
horst_fcm,bench_record_rate_pct,100
horst_fcm,bench_unload_beats,4608
horst_fcm,bench_unload_cycles,4608
horst_fcm,cell_area_um2,281562
horst_fcm,core_area_um2,7.63794e+06
horst_fcm,die_area_um2,7.7112e+06
horst_fcm,excepted_endpoints,3462
horst_fcm,exceptions,16
horst_fcm,hold_slack_ns,0.05095
horst_fcm,max_delays_ns,78.51
horst_fcm,period_ns,8.51
horst_fcm,power_mw,97.1622
horst_fcm,setup_slack_ns,1.06991
horst_fcm,synth_cells,7563
horst_fcm,timed_endpoints,16808
horst_fcm,wire_length_um,2.09134e+06
horst_fcm_125,bench_freeze_latency_cycles,7
horst_fcm_125,bench_power_end_ns,29148
horst_fcm_125,bench_power_start_ns,12764
horst_fcm_125,bench_record_rate_pct,100
horst_fcm_125,bench_unload_beats,4608
horst_fcm_125,bench_unload_cycles,4608
horst_fcm_125,cell_area_um2,289629
horst_fcm_125,core_area_um2,7.63794e+06
horst_fcm_125,die_area_um2,7.7112e+06
horst_fcm_125,excepted_endpoints,3448
horst_fcm_125,exceptions,16
horst_fcm_125,hold_slack_ns,0.01328
horst_fcm_125,max_delays_ns,78
horst_fcm_125,period_ns,8
horst_fcm_125,power_mw,103.091
horst_fcm_125,setup_slack_ns,0.513096
horst_fcm_125,synth_cells,7556
horst_fcm_125,timed_endpoints,16812
horst_fcm_125,wire_length_um,2.24031e+06
horst_fcm_eco,bench_freeze_latency_cycles,7
horst_fcm_eco,bench_power_end_ns,30376
horst_fcm_eco,bench_power_start_ns,12948
horst_fcm_eco,bench_record_rate_pct,100
horst_fcm_eco,bench_unload_beats,4608
horst_fcm_eco,bench_unload_cycles,4608
horst_fcm_eco,cell_area_um2,285686
horst_fcm_eco,core_area_um2,7.63794e+06
horst_fcm_eco,die_area_um2,7.7112e+06
horst_fcm_eco,excepted_endpoints,3448
horst_fcm_eco,exceptions,16
horst_fcm_eco,hold_slack_ns,0.048863
horst_fcm_eco,max_delays_ns,78.51
horst_fcm_eco,period_ns,8.51
horst_fcm_eco,power_mw,97.107
horst_fcm_eco,setup_slack_ns,1.13806
horst_fcm_eco,synth_cells,7574
horst_fcm_eco,timed_endpoints,16812
horst_fcm_eco,wire_length_um,2.13373e+06
