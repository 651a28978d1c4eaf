name,figure,value
nwl,bench_search_cycles,29199
nwl,bench_search_end_ns,150472
nwl,bench_search_start_ns,25469
nwl,cell_area_um2,16271.3
nwl,core_area_um2,95091.5
nwl,die_area_um2,97827.4
nwl,excepted_endpoints,2254
nwl,exceptions,16
nwl,hold_slack_ns,0.01138
nwl,max_delays_ns,11
nwl,period_ns,1
nwl,power_mw,88.1016
nwl,setup_slack_ns,0.03882
nwl,synth_cells,92622
nwl,timed_endpoints,86172
nwl,wire_length_um,618565
nwl_1100,bench_search_cycles,29199
nwl_1100,bench_search_end_ns,137021
nwl_1100,bench_search_start_ns,23392
nwl_1100,cell_area_um2,16396.4
nwl_1100,core_area_um2,95091.5
nwl_1100,die_area_um2,97827.4
nwl_1100,excepted_endpoints,2254
nwl_1100,exceptions,16
nwl_1100,hold_slack_ns,0.011859
nwl_1100,max_delays_ns,10.909
nwl_1100,period_ns,0.909
nwl_1100,power_mw,94.9979
nwl_1100,setup_slack_ns,0.033239
nwl_1100,synth_cells,94294
nwl_1100,timed_endpoints,86172
nwl_1100,wire_length_um,650458
nwl_eco,bench_search_cycles,29199
nwl_eco,bench_search_end_ns,148689
nwl_eco,bench_search_start_ns,25469
nwl_eco,cell_area_um2,16272.6
nwl_eco,core_area_um2,95091.5
nwl_eco,die_area_um2,97827.4
nwl_eco,eco_cells,64
nwl_eco,excepted_endpoints,2254
nwl_eco,exceptions,16
nwl_eco,hold_slack_ns,0.011383
nwl_eco,max_delays_ns,11
nwl_eco,period_ns,1
nwl_eco,power_mw,88.0802
nwl_eco,setup_slack_ns,0.03882
nwl_eco,synth_cells,96108
nwl_eco,timed_endpoints,86172
nwl_eco,wire_length_um,620345
