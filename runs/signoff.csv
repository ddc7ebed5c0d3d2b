name,figure,value
volans,bench_block_cycles,24778
volans,bench_channels,48
volans,cell_area_um2,1.28029e+06
volans,core_area_um2,3.78302e+06
volans,die_area_um2,7.22406e+06
volans,excepted_endpoints,4015
volans,exceptions,31
volans,hold_slack_ns,0.097046
volans,max_delays_ns,47.02
volans,period_ns,8.51
volans,power_mw,48.1491
volans,setup_slack_ns,0.856079
volans,synth_cells,61177
volans,timed_endpoints,86036
volans,wire_length_um,5.70189e+06
volans_eco1,bench_block_cycles,24778
volans_eco1,bench_channels,48
volans_eco1,cell_area_um2,1.29346e+06
volans_eco1,core_area_um2,3.78302e+06
volans_eco1,die_area_um2,7.22406e+06
volans_eco1,excepted_endpoints,4047
volans_eco1,exceptions,31
volans_eco1,hold_slack_ns,0.097046
volans_eco1,max_delays_ns,47.02
volans_eco1,period_ns,8.51
volans_eco1,power_mw,48.6618
volans_eco1,setup_slack_ns,0.182944
volans_eco1,synth_cells,61909
volans_eco1,timed_endpoints,86548
volans_eco1,wire_length_um,5.7723e+06
volans_eco2,bench_block_cycles,24778
volans_eco2,bench_channels,48
volans_eco2,cell_area_um2,1.30245e+06
volans_eco2,core_area_um2,3.78302e+06
volans_eco2,die_area_um2,7.22406e+06
volans_eco2,excepted_endpoints,3224
volans_eco2,exceptions,30
volans_eco2,hold_slack_ns,0.098203
volans_eco2,max_delays_ns,47.02
volans_eco2,period_ns,8.51
volans_eco2,power_mw,48.6766
volans_eco2,setup_slack_ns,0.174704
volans_eco2,synth_cells,62059
volans_eco2,timed_endpoints,84902
volans_eco2,wire_length_um,5.81053e+06
volans_eco3,bench_block_cycles,24778
volans_eco3,bench_channels,48
volans_eco3,cell_area_um2,1.30245e+06
volans_eco3,core_area_um2,3.78302e+06
volans_eco3,die_area_um2,7.22406e+06
volans_eco3,excepted_endpoints,3227
volans_eco3,exceptions,30
volans_eco3,hold_slack_ns,0.09622
volans_eco3,max_delays_ns,47.02
volans_eco3,period_ns,8.51
volans_eco3,power_mw,48.7127
volans_eco3,setup_slack_ns,0.157041
volans_eco3,synth_cells,62085
volans_eco3,timed_endpoints,84926
volans_eco3,wire_length_um,5.81775e+06
volans_eco4,bench_block_cycles,24778
volans_eco4,bench_channels,48
volans_eco4,cell_area_um2,1.31187e+06
volans_eco4,core_area_um2,3.78302e+06
volans_eco4,die_area_um2,7.22406e+06
volans_eco4,excepted_endpoints,3296
volans_eco4,exceptions,30
volans_eco4,hold_slack_ns,0.096201
volans_eco4,max_delays_ns,47.02
volans_eco4,period_ns,8.51
volans_eco4,power_mw,49.1707
volans_eco4,setup_slack_ns,0.063076
volans_eco4,synth_cells,62263
volans_eco4,timed_endpoints,85470
volans_eco4,wire_length_um,5.88476e+06
volans_eco5,bench_block_cycles,24778
volans_eco5,bench_channels,48
volans_eco5,cell_area_um2,1.33283e+06
volans_eco5,core_area_um2,3.78302e+06
volans_eco5,die_area_um2,7.22406e+06
volans_eco5,excepted_endpoints,3366
volans_eco5,exceptions,30
volans_eco5,hold_slack_ns,0.096206
volans_eco5,max_delays_ns,47.02
volans_eco5,period_ns,8.51
volans_eco5,power_mw,49.2088
volans_eco5,setup_slack_ns,0.040131
volans_eco5,synth_cells,62263
volans_eco5,timed_endpoints,85505
volans_eco5,wire_length_um,5.91727e+06
