name,figure,value
ulcomb_part,bench_vector_cycles,16
ulcomb_part,cell_area_um2,5812.38
ulcomb_part,core_area_um2,25217.3
ulcomb_part,die_area_um2,25217.3
ulcomb_part,excepted_endpoints,0
ulcomb_part,exceptions,1
ulcomb_part,hold_slack_ns,0.009509
ulcomb_part,period_ns,0.678168
ulcomb_part,power_mw,91.7262
ulcomb_part,setup_slack_ns,0.007088
ulcomb_part,synth_cells,33049
ulcomb_part,timed_endpoints,32229
ulcomb_part,wire_length_um,268324
