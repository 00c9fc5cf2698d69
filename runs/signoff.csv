name,figure,value
calvert_l2c,bench_hit_cycles_per_line,2
calvert_l2c,bench_hit_latency_cycles,9
calvert_l2c,cell_area_um2,7114.66
calvert_l2c,core_area_um2,69466.1
calvert_l2c,die_area_um2,226047
calvert_l2c,excepted_endpoints,244
calvert_l2c,exceptions,14
calvert_l2c,hold_slack_ns,0.013372
calvert_l2c,max_delays_ns,0.98
calvert_l2c,period_ns,0.98
calvert_l2c,power_mw,165.533
calvert_l2c,setup_slack_ns,0.026066
calvert_l2c,synth_cells,26257
calvert_l2c,timed_endpoints,27838
calvert_l2c,wire_length_um,1.20593e+06
l2c_bank,bench_hit_cycles_per_line,2
l2c_bank,bench_hit_latency_cycles,9
l2c_bank,cell_area_um2,1618.12
l2c_bank,core_area_um2,35168.9
l2c_bank,die_area_um2,35991.5
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.014204
l2c_bank,period_ns,0.98
l2c_bank,power_mw,33.4091
l2c_bank,setup_slack_ns,0.042206
l2c_bank,synth_cells,8767
l2c_bank,timed_endpoints,9890
l2c_bank,wire_length_um,248900
