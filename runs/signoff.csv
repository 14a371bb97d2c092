name,figure,value
nav_decoder,bench_ldpc_edges_per_cycle,3.6879
nav_decoder,bench_viterbi_cycles_per_bit,4
nav_decoder,cell_area_um2,743552
nav_decoder,core_area_um2,4.13579e+06
nav_decoder,die_area_um2,4.22708e+06
nav_decoder,excepted_endpoints,2542
nav_decoder,exceptions,12
nav_decoder,hold_slack_ns,0.050612
nav_decoder,max_delays_ns,47.142
nav_decoder,period_ns,7.142
nav_decoder,power_mw,22.0557
nav_decoder,setup_slack_ns,0.113374
nav_decoder,synth_cells,31533
nav_decoder,timed_endpoints,30733
nav_decoder,wire_length_um,2.80889e+06
