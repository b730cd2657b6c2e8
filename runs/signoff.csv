name,figure,value
mcc_arb,bench_cycles,3182
mcc_arb,bench_hit_gbps,115.2
mcc_arb,bench_hit_latency_max,9
mcc_arb,cell_area_um2,2826.71
mcc_arb,core_area_um2,4263.19
mcc_arb,die_area_um2,4597.95
mcc_arb,excepted_endpoints,0
mcc_arb,exceptions,4
mcc_arb,hold_slack_ns,0.008262
mcc_arb,period_ns,1.111
mcc_arb,power_mw,5.43962
mcc_arb,setup_slack_ns,0.009028
mcc_arb,synth_cells,21168
mcc_arb,timed_endpoints,11886
mcc_arb,wire_length_um,105014
mcc_bank,bench_cycles,3182
mcc_bank,bench_hit_gbps,115.2
mcc_bank,bench_hit_latency_max,9
mcc_bank,cell_area_um2,3381.32
mcc_bank,core_area_um2,10579.9
mcc_bank,die_area_um2,11034.4
mcc_bank,excepted_endpoints,0
mcc_bank,exceptions,4
mcc_bank,hold_slack_ns,0.007932
mcc_bank,period_ns,1.111
mcc_bank,power_mw,28.8496
mcc_bank,setup_slack_ns,0.001821
mcc_bank,synth_cells,19059
mcc_bank,timed_endpoints,17768
mcc_bank,wire_length_um,240029
mcc_top,bench_cycles,3182
mcc_top,bench_hit_gbps,115.2
mcc_top,bench_hit_latency_max,9
mcc_top,cell_area_um2,3334.8
mcc_top,core_area_um2,90781.5
mcc_top,die_area_um2,92163.3
mcc_top,excepted_endpoints,1916
mcc_top,exceptions,20
mcc_top,hold_slack_ns,0.007573
mcc_top,max_delays_ns,11.111
mcc_top,multicycles,3
mcc_top,period_ns,1.111
mcc_top,power_mw,129.694
mcc_top,setup_slack_ns,0.010695
mcc_top,synth_cells,16794
mcc_top,timed_endpoints,20136
mcc_top,wire_length_um,381629
