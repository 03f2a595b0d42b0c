name,figure,value
physalis_phy,bench_lane_payload_permille,964
physalis_phy,cell_area_um2,3420.98
physalis_phy,core_area_um2,5998.56
physalis_phy,die_area_um2,6158.59
physalis_phy,excepted_endpoints,136
physalis_phy,exceptions,20
physalis_phy,hold_slack_ns,0.003533
physalis_phy,max_delays_ns,1.664
physalis_phy,multicycles,-1
physalis_phy,period_ns,0.833
physalis_phy,power_mw,15.1589
physalis_phy,setup_slack_ns,0.007494
physalis_phy,synth_cells,22749
physalis_phy,timed_endpoints,17571
physalis_phy,wire_length_um,93814.2
physalis_top,bench_lane_payload_permille,964
physalis_top,cell_area_um2,4407.77
physalis_top,core_area_um2,45828.3
physalis_top,die_area_um2,48800.3
physalis_top,excepted_endpoints,432
physalis_top,exceptions,20
physalis_top,hold_slack_ns,0.003065
physalis_top,max_delays_ns,1.664
physalis_top,multicycles,-1
physalis_top,period_ns,0.833
physalis_top,power_mw,120.724
physalis_top,setup_slack_ns,0.009684
physalis_top,synth_cells,24728
physalis_top,timed_endpoints,29029
physalis_top,wire_length_um,208212
physalis_top_eco,bench_lane_payload_permille,964
physalis_top_eco,synth_cells,25550
