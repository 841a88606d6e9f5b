name,figure,value
alvine_exp,bench_packer_lanes,16
alvine_exp,bench_param_export_cycles,16
alvine_exp,cell_area_um2,11246.3
alvine_exp,core_area_um2,51960.8
alvine_exp,die_area_um2,52970.9
alvine_exp,excepted_endpoints,310
alvine_exp,exceptions,12
alvine_exp,hold_slack_ns,0.006505
alvine_exp,max_delays_ns,6.8
alvine_exp,param_export_rate,1
alvine_exp,period_ns,1
alvine_exp,power_mw,91.5128
alvine_exp,setup_slack_ns,0.079234
alvine_exp,synth_cells,51522
alvine_exp,timed_endpoints,77013
alvine_exp,wire_length_um,764947
