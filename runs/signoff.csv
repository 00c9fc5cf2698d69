name,figure,value
calvert_l2c,bench_hit_cycles_per_line,2
calvert_l2c,bench_hit_latency_cycles,9
calvert_l2c,bench_standby_fill_response_cycles,15
calvert_l2c,cell_area_um2,7115.17
calvert_l2c,core_area_um2,69466.1
calvert_l2c,die_area_um2,212867
calvert_l2c,excepted_endpoints,244
calvert_l2c,exceptions,14
calvert_l2c,hold_slack_ns,0.014865
calvert_l2c,max_delays_ns,0.98
calvert_l2c,period_ns,0.98
calvert_l2c,power_mw,166.853
calvert_l2c,setup_slack_ns,0.027052
calvert_l2c,synth_cells,27359
calvert_l2c,timed_endpoints,28642
calvert_l2c,wire_length_um,1.15994e+06
calvert_l2c_eco,bench_hit_cycles_per_line,2
calvert_l2c_eco,bench_hit_latency_cycles,9
calvert_l2c_eco,bench_standby_fill_response_cycles,15
calvert_l2c_eco,cell_area_um2,7115.19
calvert_l2c_eco,core_area_um2,69466.1
calvert_l2c_eco,die_area_um2,212867
calvert_l2c_eco,excepted_endpoints,244
calvert_l2c_eco,exceptions,14
calvert_l2c_eco,hold_slack_ns,0.01483
calvert_l2c_eco,max_delays_ns,0.943
calvert_l2c_eco,period_ns,0.943
calvert_l2c_eco,power_mw,168.746
calvert_l2c_eco,setup_slack_ns,0.016818
calvert_l2c_eco,synth_cells,27359
calvert_l2c_eco,timed_endpoints,28642
calvert_l2c_eco,wire_length_um,1.15977e+06
calvert_l2c_wake,bench_hit_cycles_per_line,2
calvert_l2c_wake,bench_hit_latency_cycles,9
calvert_l2c_wake,bench_standby_fill_response_cycles,9
calvert_l2c_wake,cell_area_um2,7237.21
calvert_l2c_wake,core_area_um2,69466.1
calvert_l2c_wake,die_area_um2,212867
calvert_l2c_wake,excepted_endpoints,244
calvert_l2c_wake,exceptions,14
calvert_l2c_wake,hold_slack_ns,0.014997
calvert_l2c_wake,max_delays_ns,0.943
calvert_l2c_wake,period_ns,0.943
calvert_l2c_wake,power_mw,168.803
calvert_l2c_wake,setup_slack_ns,0.016123
calvert_l2c_wake,synth_cells,27571
calvert_l2c_wake,timed_endpoints,28642
calvert_l2c_wake,wire_length_um,1.1657e+06
l2c_bank,bench_hit_cycles_per_line,2
l2c_bank,bench_hit_latency_cycles,9
l2c_bank,bench_standby_fill_response_cycles,15
l2c_bank,cell_area_um2,1645.22
l2c_bank,core_area_um2,32088
l2c_bank,die_area_um2,32879.6
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.008424
l2c_bank,period_ns,0.98
l2c_bank,power_mw,33.5222
l2c_bank,setup_slack_ns,0.072672
l2c_bank,synth_cells,8767
l2c_bank,timed_endpoints,9890
l2c_bank,wire_length_um,270269
l2c_bank_eco,bench_hit_cycles_per_line,2
l2c_bank_eco,bench_hit_latency_cycles,9
l2c_bank_eco,bench_standby_fill_response_cycles,15
l2c_bank_eco,cell_area_um2,1652
l2c_bank_eco,core_area_um2,32088
l2c_bank_eco,die_area_um2,32879.6
l2c_bank_eco,excepted_endpoints,0
l2c_bank_eco,exceptions,2
l2c_bank_eco,hold_slack_ns,0.019241
l2c_bank_eco,period_ns,0.943
l2c_bank_eco,power_mw,33.6986
l2c_bank_eco,setup_slack_ns,0.048016
l2c_bank_eco,synth_cells,8767
l2c_bank_eco,timed_endpoints,9890
l2c_bank_eco,wire_length_um,270354
l2c_bank_wake,bench_hit_cycles_per_line,2
l2c_bank_wake,bench_hit_latency_cycles,9
l2c_bank_wake,bench_standby_fill_response_cycles,15
l2c_bank_wake,cell_area_um2,1685.68
l2c_bank_wake,core_area_um2,32088
l2c_bank_wake,die_area_um2,32879.6
l2c_bank_wake,excepted_endpoints,0
l2c_bank_wake,exceptions,2
l2c_bank_wake,hold_slack_ns,0.019241
l2c_bank_wake,period_ns,0.943
l2c_bank_wake,power_mw,33.6987
l2c_bank_wake,setup_slack_ns,0.047999
l2c_bank_wake,synth_cells,8767
l2c_bank_wake,timed_endpoints,9890
l2c_bank_wake,wire_length_um,270466
