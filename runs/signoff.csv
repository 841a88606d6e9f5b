name,figure,value
alvine_exp,bench_packer_lanes,16
alvine_exp,bench_param_export_cycles,16
alvine_exp,cell_area_um2,11084.5
alvine_exp,core_area_um2,50464.2
alvine_exp,die_area_um2,51459.7
alvine_exp,excepted_endpoints,310
alvine_exp,exceptions,12
alvine_exp,hold_slack_ns,0.007608
alvine_exp,max_delays_ns,6.8
alvine_exp,param_export_rate,1
alvine_exp,period_ns,1
alvine_exp,power_mw,90.7989
alvine_exp,setup_slack_ns,0.102848
alvine_exp,synth_cells,51383
alvine_exp,timed_endpoints,77013
alvine_exp,wire_length_um,806125
alvine_exp_eco,bench_packer_lanes,16
alvine_exp_eco,bench_param_export_cycles,16
alvine_exp_eco,cell_area_um2,11085
alvine_exp_eco,core_area_um2,50464.2
alvine_exp_eco,die_area_um2,51459.7
alvine_exp_eco,eco_changed_pct,0.0239816
alvine_exp_eco,excepted_endpoints,310
alvine_exp_eco,exceptions,12
alvine_exp_eco,hold_slack_ns,0.007608
alvine_exp_eco,max_delays_ns,6.8
alvine_exp_eco,param_export_rate,1
alvine_exp_eco,period_ns,1
alvine_exp_eco,power_mw,90.8221
alvine_exp_eco,setup_slack_ns,0.074912
alvine_exp_eco,synth_cells,51383
alvine_exp_eco,timed_endpoints,77013
alvine_exp_eco,wire_length_um,838398
alvine_exp_eco_v11,bench_packer_lanes,16
alvine_exp_eco_v11,bench_param_export_cycles,16
alvine_exp_eco_v11,cell_area_um2,11085.4
alvine_exp_eco_v11,core_area_um2,50464.2
alvine_exp_eco_v11,die_area_um2,51459.7
alvine_exp_eco_v11,excepted_endpoints,310
alvine_exp_eco_v11,exceptions,12
alvine_exp_eco_v11,hold_slack_ns,0.007608
alvine_exp_eco_v11,max_delays_ns,6.8
alvine_exp_eco_v11,param_export_rate,1
alvine_exp_eco_v11,period_ns,1
alvine_exp_eco_v11,power_mw,90.8223
alvine_exp_eco_v11,setup_slack_ns,0.073893
alvine_exp_eco_v11,synth_cells,51528
alvine_exp_eco_v11,timed_endpoints,77013
alvine_exp_eco_v11,wire_length_um,838645
alvine_exp_eco_v20,bench_packer_lanes,16
alvine_exp_eco_v20,bench_param_export_cycles,16
alvine_exp_eco_v20,cell_area_um2,11287.2
alvine_exp_eco_v20,core_area_um2,50464.2
alvine_exp_eco_v20,die_area_um2,51459.7
alvine_exp_eco_v20,eco_changed_pct,0.00633884
alvine_exp_eco_v20,excepted_endpoints,310
alvine_exp_eco_v20,exceptions,12
alvine_exp_eco_v20,hold_slack_ns,0.005794
alvine_exp_eco_v20,max_delays_ns,6.8
alvine_exp_eco_v20,param_export_rate,1
alvine_exp_eco_v20,period_ns,1
alvine_exp_eco_v20,power_mw,91.6207
alvine_exp_eco_v20,setup_slack_ns,0.038917
alvine_exp_eco_v20,synth_cells,51528
alvine_exp_eco_v20,timed_endpoints,77173
alvine_exp_eco_v20,wire_length_um,828230
alvine_exp_eco_v21,bench_packer_lanes,16
alvine_exp_eco_v21,bench_param_export_cycles,16
alvine_exp_eco_v21,cell_area_um2,11287.2
alvine_exp_eco_v21,core_area_um2,50464.2
alvine_exp_eco_v21,die_area_um2,51459.7
alvine_exp_eco_v21,excepted_endpoints,342
alvine_exp_eco_v21,exceptions,12
alvine_exp_eco_v21,hold_slack_ns,0.005798
alvine_exp_eco_v21,max_delays_ns,6.8
alvine_exp_eco_v21,param_export_rate,1
alvine_exp_eco_v21,period_ns,1
alvine_exp_eco_v21,power_mw,91.6224
alvine_exp_eco_v21,setup_slack_ns,0.038917
alvine_exp_eco_v21,synth_cells,51552
alvine_exp_eco_v21,timed_endpoints,77177
alvine_exp_eco_v21,wire_length_um,828967
alvine_exp_fast,bench_packer_lanes,16
alvine_exp_fast,bench_param_export_cycles,16
alvine_exp_fast,cell_area_um2,11271.4
alvine_exp_fast,core_area_um2,50464.2
alvine_exp_fast,die_area_um2,51459.7
alvine_exp_fast,excepted_endpoints,422
alvine_exp_fast,exceptions,14
alvine_exp_fast,hold_slack_ns,0.00452
alvine_exp_fast,max_delays_ns,7.4815
alvine_exp_fast,param_export_rate,1
alvine_exp_fast,period_ns,0.909
alvine_exp_fast,power_mw,100.159
alvine_exp_fast,setup_slack_ns,0.053511
alvine_exp_fast,synth_cells,51789
alvine_exp_fast,timed_endpoints,77181
alvine_exp_fast,wire_length_um,800320
alvine_exp_fast_eco,bench_packer_lanes,16
alvine_exp_fast_eco,bench_param_export_cycles,16
alvine_exp_fast_eco,cell_area_um2,11273
alvine_exp_fast_eco,core_area_um2,50464.2
alvine_exp_fast_eco,die_area_um2,51459.7
alvine_exp_fast_eco,eco_changed_pct,0.0374614
alvine_exp_fast_eco,excepted_endpoints,422
alvine_exp_fast_eco,exceptions,14
alvine_exp_fast_eco,hold_slack_ns,0.00556
alvine_exp_fast_eco,max_delays_ns,7.4815
alvine_exp_fast_eco,param_export_rate,1
alvine_exp_fast_eco,period_ns,0.909
alvine_exp_fast_eco,power_mw,100.187
alvine_exp_fast_eco,setup_slack_ns,0.027738
alvine_exp_fast_eco,synth_cells,51789
alvine_exp_fast_eco,timed_endpoints,77181
alvine_exp_fast_eco,wire_length_um,832416
alvine_exp_v11,bench_packer_lanes,16
alvine_exp_v11,bench_param_export_cycles,16
alvine_exp_v11,cell_area_um2,11084.9
alvine_exp_v11,core_area_um2,50464.2
alvine_exp_v11,die_area_um2,51459.7
alvine_exp_v11,excepted_endpoints,310
alvine_exp_v11,exceptions,12
alvine_exp_v11,hold_slack_ns,0.007608
alvine_exp_v11,max_delays_ns,6.8
alvine_exp_v11,param_export_rate,1
alvine_exp_v11,period_ns,1
alvine_exp_v11,power_mw,90.799
alvine_exp_v11,setup_slack_ns,0.102854
alvine_exp_v11,synth_cells,51528
alvine_exp_v11,timed_endpoints,77013
alvine_exp_v11,wire_length_um,806376
alvine_exp_v20,bench_packer_lanes,16
alvine_exp_v20,bench_param_export_cycles,16
alvine_exp_v20,cell_area_um2,11286.9
alvine_exp_v20,core_area_um2,50464.2
alvine_exp_v20,die_area_um2,51459.7
alvine_exp_v20,excepted_endpoints,310
alvine_exp_v20,exceptions,12
alvine_exp_v20,hold_slack_ns,0.005794
alvine_exp_v20,max_delays_ns,6.8
alvine_exp_v20,param_export_rate,1
alvine_exp_v20,period_ns,1
alvine_exp_v20,power_mw,91.5978
alvine_exp_v20,setup_slack_ns,0.038917
alvine_exp_v20,synth_cells,51528
alvine_exp_v20,timed_endpoints,77173
alvine_exp_v20,wire_length_um,796692
alvine_exp_v21,bench_packer_lanes,16
alvine_exp_v21,bench_param_export_cycles,16
alvine_exp_v21,cell_area_um2,11286.9
alvine_exp_v21,core_area_um2,50464.2
alvine_exp_v21,die_area_um2,51459.7
alvine_exp_v21,excepted_endpoints,342
alvine_exp_v21,exceptions,12
alvine_exp_v21,hold_slack_ns,0.005798
alvine_exp_v21,max_delays_ns,6.8
alvine_exp_v21,param_export_rate,1
alvine_exp_v21,period_ns,1
alvine_exp_v21,power_mw,91.5995
alvine_exp_v21,setup_slack_ns,0.038917
alvine_exp_v21,synth_cells,51552
alvine_exp_v21,timed_endpoints,77177
alvine_exp_v21,wire_length_um,797428
