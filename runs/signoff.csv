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
