name,figure,value
physalis_phy,bench_lane_payload_permille,964
physalis_phy,cell_area_um2,3417.1
physalis_phy,core_area_um2,5918.31
physalis_phy,die_area_um2,6158.59
physalis_phy,excepted_endpoints,136
physalis_phy,exceptions,20
physalis_phy,hold_slack_ns,0.004901
physalis_phy,max_delays_ns,1.664
physalis_phy,multicycles,-1
physalis_phy,period_ns,0.833
physalis_phy,power_mw,15.094
physalis_phy,setup_slack_ns,0.008516
physalis_phy,synth_cells,23045
physalis_phy,timed_endpoints,17567
physalis_phy,wire_length_um,92730.5
physalis_top,bench_lane_payload_permille,964
physalis_top,cell_area_um2,5019.85
physalis_top,core_area_um2,45828.3
physalis_top,die_area_um2,48800.3
physalis_top,excepted_endpoints,424
physalis_top,exceptions,20
physalis_top,hold_slack_ns,0.008271
physalis_top,max_delays_ns,1.664
physalis_top,multicycles,-1
physalis_top,period_ns,0.833
physalis_top,power_mw,120.487
physalis_top,setup_slack_ns,0.002728
physalis_top,synth_cells,24728
physalis_top,timed_endpoints,29029
physalis_top,wire_length_um,221958
physalis_top_eco,bench_lane_payload_permille,964
physalis_top_eco,synth_cells,25550
