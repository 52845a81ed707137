name,figure,value
ulcomb_part,bench_vector_cycles,16
ulcomb_part,cell_area_um2,5658.34
ulcomb_part,core_area_um2,27376.1
ulcomb_part,die_area_um2,27376.1
ulcomb_part,excepted_endpoints,0
ulcomb_part,exceptions,1
ulcomb_part,hold_slack_ns,0.009868
ulcomb_part,period_ns,0.678168
ulcomb_part,power_mw,92.8734
ulcomb_part,setup_slack_ns,0.005386
ulcomb_part,synth_cells,33049
ulcomb_part,timed_endpoints,32229
ulcomb_part,wire_length_um,267935
ulcomb_part_eco,bench_vector_cycles,16
ulcomb_part_eco,cell_area_um2,5664.36
ulcomb_part_eco,core_area_um2,27376.1
ulcomb_part_eco,die_area_um2,27376.1
ulcomb_part_eco,excepted_endpoints,0
ulcomb_part_eco,exceptions,1
ulcomb_part_eco,hold_slack_ns,0.009868
ulcomb_part_eco,period_ns,0.678168
ulcomb_part_eco,power_mw,92.9196
ulcomb_part_eco,setup_slack_ns,0.005515
ulcomb_part_eco,synth_cells,33106
ulcomb_part_eco,timed_endpoints,32229
ulcomb_part_eco,wire_length_um,268445
ulcomb_part_lanes4,bench_vector_cycles,32
ulcomb_part_lanes4,cell_area_um2,3747.42
ulcomb_part_lanes4,core_area_um2,24254.2
ulcomb_part_lanes4,die_area_um2,24254.2
ulcomb_part_lanes4,excepted_endpoints,0
ulcomb_part_lanes4,exceptions,1
ulcomb_part_lanes4,hold_slack_ns,0.010108
ulcomb_part_lanes4,period_ns,0.678168
ulcomb_part_lanes4,power_mw,77.356
ulcomb_part_lanes4,setup_slack_ns,0.000372
ulcomb_part_lanes4,synth_cells,19070
ulcomb_part_lanes4,timed_endpoints,25919
ulcomb_part_lanes4,wire_length_um,219187
ulcomb_part_lp,bench_vector_cycles,16
ulcomb_part_lp,cell_area_um2,5616.35
ulcomb_part_lp,core_area_um2,27376.1
ulcomb_part_lp,die_area_um2,27376.1
ulcomb_part_lp,excepted_endpoints,0
ulcomb_part_lp,exceptions,1
ulcomb_part_lp,hold_slack_ns,0.002056
ulcomb_part_lp,logic_power_mw,27.97
ulcomb_part_lp,period_ns,0.678168
ulcomb_part_lp,power_mw,89.4776
ulcomb_part_lp,setup_slack_ns,0.001975
ulcomb_part_lp,synth_cells,33377
ulcomb_part_lp,timed_endpoints,32679
ulcomb_part_lp,wire_length_um,267194
ulcomb_top,bench_lanes,8
ulcomb_top,bench_vector_cycles,16
ulcomb_top,cell_area_um2,1560.83
ulcomb_top,core_area_um2,49898.6
ulcomb_top,die_area_um2,171552
ulcomb_top,excepted_endpoints,852
ulcomb_top,exceptions,16
ulcomb_top,hold_slack_ns,0.005321
ulcomb_top,max_delays_ns,10.678
ulcomb_top,period_ns,0.678168
ulcomb_top,power_mw,402.263
ulcomb_top,setup_slack_ns,0.033745
ulcomb_top,synth_cells,6617
ulcomb_top,throughput_mvectors_per_s,92.16
ulcomb_top,timed_endpoints,10234
ulcomb_top,vector_cycles_times_lanes,128
ulcomb_top,wire_length_um,260227
ulcomb_top_eco,bench_lanes,8
ulcomb_top_eco,bench_vector_cycles,16
ulcomb_top_eco,cell_area_um2,1560.83
ulcomb_top_eco,core_area_um2,49898.6
ulcomb_top_eco,die_area_um2,171552
ulcomb_top_eco,excepted_endpoints,852
ulcomb_top_eco,exceptions,16
ulcomb_top_eco,hold_slack_ns,0.005321
ulcomb_top_eco,max_delays_ns,10.678
ulcomb_top_eco,period_ns,0.678168
ulcomb_top_eco,power_mw,402.447
ulcomb_top_eco,setup_slack_ns,0.033745
ulcomb_top_eco,synth_cells,6617
ulcomb_top_eco,throughput_mvectors_per_s,92.16
ulcomb_top_eco,timed_endpoints,10234
ulcomb_top_eco,vector_cycles_times_lanes,128
ulcomb_top_eco,wire_length_um,260227
ulcomb_top_lanes4,bench_cfg_match_pclk_cycles,10
ulcomb_top_lanes4,bench_lanes,4
ulcomb_top_lanes4,bench_vector_cycles,32
ulcomb_top_lanes4,cell_area_um2,1545
ulcomb_top_lanes4,core_area_um2,47682.4
ulcomb_top_lanes4,die_area_um2,155347
ulcomb_top_lanes4,excepted_endpoints,856
ulcomb_top_lanes4,exceptions,16
ulcomb_top_lanes4,hold_slack_ns,0.013201
ulcomb_top_lanes4,max_delays_ns,10.678
ulcomb_top_lanes4,period_ns,0.678168
ulcomb_top_lanes4,power_mw,340.087
ulcomb_top_lanes4,setup_slack_ns,0.035207
ulcomb_top_lanes4,synth_cells,6635
ulcomb_top_lanes4,throughput_mvectors_per_s,46.08
ulcomb_top_lanes4,timed_endpoints,10242
ulcomb_top_lanes4,vector_cycles_times_lanes,128
ulcomb_top_lanes4,wire_length_um,250836
ulcomb_top_lp,bench_cfg_match_pclk_cycles,10
ulcomb_top_lp,bench_lanes,8
ulcomb_top_lp,bench_vector_cycles,16
ulcomb_top_lp,cell_area_um2,1962.76
ulcomb_top_lp,core_area_um2,49898.6
ulcomb_top_lp,die_area_um2,171552
ulcomb_top_lp,excepted_endpoints,1728
ulcomb_top_lp,exceptions,16
ulcomb_top_lp,hold_slack_ns,0.013551
ulcomb_top_lp,max_delays_ns,10.678
ulcomb_top_lp,period_ns,0.678168
ulcomb_top_lp,power_mw,389.655
ulcomb_top_lp,setup_slack_ns,0.003189
ulcomb_top_lp,synth_cells,8398
ulcomb_top_lp,throughput_mvectors_per_s,92.16
ulcomb_top_lp,timed_endpoints,12532
ulcomb_top_lp,vector_cycles_times_lanes,128
ulcomb_top_lp,wire_length_um,308133
ulcomb_top_scale,bench_cfg_match_pclk_cycles,10
ulcomb_top_scale,bench_lanes,8
ulcomb_top_scale,bench_vector_cycles,16
ulcomb_top_scale,cell_area_um2,1962.76
ulcomb_top_scale,core_area_um2,49898.6
ulcomb_top_scale,die_area_um2,171552
ulcomb_top_scale,excepted_endpoints,1728
ulcomb_top_scale,exceptions,16
ulcomb_top_scale,hold_slack_ns,0.013551
ulcomb_top_scale,max_delays_ns,10.678
ulcomb_top_scale,period_ns,0.678168
ulcomb_top_scale,power_mw,403.416
ulcomb_top_scale,setup_slack_ns,0.003189
ulcomb_top_scale,synth_cells,8398
ulcomb_top_scale,throughput_mvectors_per_s,92.16
ulcomb_top_scale,timed_endpoints,12532
ulcomb_top_scale,vector_cycles_times_lanes,128
ulcomb_top_scale,wire_length_um,308133
