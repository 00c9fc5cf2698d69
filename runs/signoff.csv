name,figure,value
l2c_bank,bench_hit_cycles_per_line,2
l2c_bank,bench_hit_latency_cycles,9
l2c_bank,cell_area_um2,1618.12
l2c_bank,core_area_um2,35168.9
l2c_bank,die_area_um2,35991.5
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,2
l2c_bank,hold_slack_ns,0.014204
l2c_bank,period_ns,0.98
l2c_bank,power_mw,33.399
l2c_bank,setup_slack_ns,0.042206
l2c_bank,synth_cells,8767
l2c_bank,timed_endpoints,9890
l2c_bank,wire_length_um,248900
