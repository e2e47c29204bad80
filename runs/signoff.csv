name,figure,value
icc,bench_codeword_cycles,1024
icc,bench_gapped_codeword_cycles,1062
icc,bench_solo_codeword_cycles,1024
icc,bench_traffic_end_ns,12257
icc,bench_traffic_start_ns,8396
icc,cell_area_um2,7521.31
icc,core_area_um2,46389.9
icc,die_area_um2,47344.6
icc,excepted_endpoints,247
icc,exceptions,8
icc,hold_slack_ns,0.014812
icc,max_delays_ns,0.943
icc,period_ns,0.943
icc,power_mw,67.5664
icc,setup_slack_ns,0.025543
icc,synth_cells,55237
icc,timed_endpoints,28036
icc,wire_length_um,498161
icc_a1,bench_codeword_cycles,1024
icc_a1,bench_gapped_codeword_cycles,1062
icc_a1,bench_solo_codeword_cycles,1024
icc_a1,bench_traffic_end_ns,12257
icc_a1,bench_traffic_start_ns,8396
icc_a1,cell_area_um2,7521.31
icc_a1,core_area_um2,46389.9
icc_a1,die_area_um2,47344.6
icc_a1,excepted_endpoints,247
icc_a1,exceptions,8
icc_a1,hold_slack_ns,0.014892
icc_a1,max_delays_ns,0.943
icc_a1,period_ns,0.943
icc_a1,power_mw,67.5293
icc_a1,setup_slack_ns,0.025818
icc_a1,synth_cells,55169
icc_a1,timed_endpoints,28036
icc_a1,wire_length_um,499478
icc_b0,bench_codeword_cycles,1024
icc_b0,bench_gapped_codeword_cycles,1062
icc_b0,bench_solo_codeword_cycles,1024
icc_b0,bench_traffic_end_ns,12257
icc_b0,bench_traffic_start_ns,8396
icc_b0,cell_area_um2,7910.25
icc_b0,core_area_um2,46389.9
icc_b0,die_area_um2,47344.6
icc_b0,excepted_endpoints,247
icc_b0,exceptions,8
icc_b0,hold_slack_ns,0.005952
icc_b0,max_delays_ns,0.943
icc_b0,period_ns,0.943
icc_b0,power_mw,68.7785
icc_b0,setup_slack_ns,0.02578
icc_b0,synth_cells,57073
icc_b0,timed_endpoints,29380
icc_b0,wire_length_um,531305
icc_b1,bench_codeword_cycles,1024
icc_b1,bench_gapped_codeword_cycles,1062
icc_b1,bench_solo_codeword_cycles,1024
icc_b1,bench_traffic_end_ns,12257
icc_b1,bench_traffic_start_ns,8396
icc_b1,cell_area_um2,7910.25
icc_b1,core_area_um2,46389.9
icc_b1,die_area_um2,47344.6
icc_b1,excepted_endpoints,247
icc_b1,exceptions,8
icc_b1,hold_slack_ns,0.005931
icc_b1,max_delays_ns,0.943
icc_b1,period_ns,0.943
icc_b1,power_mw,68.7357
icc_b1,setup_slack_ns,0.026042
icc_b1,synth_cells,56861
icc_b1,timed_endpoints,29380
icc_b1,wire_length_um,533089
