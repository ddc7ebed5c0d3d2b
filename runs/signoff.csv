name,figure,value
volans,bench_block_cycles,24778
volans,bench_channels,48
volans,cell_area_um2,1.28884e+06
volans,core_area_um2,3.89189e+06
volans,die_area_um2,7.37652e+06
volans,excepted_endpoints,8343
volans,exceptions,36
volans,hold_slack_ns,0.077742
volans,max_delays_ns,47.02
volans,period_ns,8.51
volans,power_mw,48.2938
volans,setup_slack_ns,0.270519
volans,synth_cells,61177
volans,timed_endpoints,86037
volans,wire_length_um,6.0405e+06
