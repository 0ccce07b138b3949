name,figure,value
fcm_partition,cell_area_um2,360900
fcm_partition,core_area_um2,1.2096e+06
fcm_partition,die_area_um2,1.225e+06
fcm_partition,excepted_endpoints,0
fcm_partition,exceptions,2
fcm_partition,hold_slack_ns,0.051031
fcm_partition,period_ns,8.51
fcm_partition,setup_slack_ns,0.678857
fcm_partition,synth_cells,11271
fcm_partition,timed_endpoints,24518
fcm_partition,wire_length_um,1.02073e+06
