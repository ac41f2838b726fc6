name,figure,value
adige_hsr,bench_cycles,3872
adige_hsr,bench_latency_cycles,139
adige_hsr,bench_stamp_rate_pct,100
adige_hsr,cell_area_um2,1476.44
adige_hsr,core_area_um2,53928.7
adige_hsr,die_area_um2,54110.9
adige_hsr,excepted_endpoints,272
adige_hsr,exceptions,9
adige_hsr,hold_slack_ns,0.010271
adige_hsr,max_delays_ns,0.909
adige_hsr,period_ns,0.909
adige_hsr,power_mw,268.707
adige_hsr,setup_slack_ns,0.071006
adige_hsr,synth_cells,5664
adige_hsr,timed_endpoints,14072
adige_hsr,wire_length_um,65111.4
adige_hsr_eco,bench_cycles,3872
adige_hsr_eco,bench_latency_cycles,139
adige_hsr_eco,bench_stamp_rate_pct,100
adige_hsr_eco,cell_area_um2,1476.44
adige_hsr_eco,core_area_um2,53928.7
adige_hsr_eco,die_area_um2,54110.9
adige_hsr_eco,excepted_endpoints,272
adige_hsr_eco,exceptions,9
adige_hsr_eco,hold_slack_ns,0.010271
adige_hsr_eco,max_delays_ns,0.909
adige_hsr_eco,period_ns,0.909
adige_hsr_eco,power_mw,268.708
adige_hsr_eco,setup_slack_ns,0.06444
adige_hsr_eco,synth_cells,5664
adige_hsr_eco,timed_endpoints,14072
adige_hsr_eco,wire_length_um,66719.2
hsr_coarse,bench_cycles,3872
hsr_coarse,bench_latency_cycles,139
hsr_coarse,bench_stamp_rate_pct,100
hsr_coarse,cell_area_um2,2560.71
hsr_coarse,core_area_um2,6948.48
hsr_coarse,die_area_um2,6973.21
hsr_coarse,excepted_endpoints,396
hsr_coarse,exceptions,5
hsr_coarse,hold_slack_ns,0.005703
hsr_coarse,max_delays_ns,0.909
hsr_coarse,period_ns,0.909
hsr_coarse,power_mw,43.1083
hsr_coarse,setup_slack_ns,0.003645
hsr_coarse,synth_cells,13750
hsr_coarse,timed_endpoints,16034
hsr_coarse,wire_length_um,139670
hsr_slice,bench_cycles,3872
hsr_slice,bench_latency_cycles,139
hsr_slice,bench_stamp_rate_pct,100
hsr_slice,cell_area_um2,3930.37
hsr_slice,core_area_um2,9804.29
hsr_slice,die_area_um2,9878.01
hsr_slice,excepted_endpoints,268
hsr_slice,exceptions,5
hsr_slice,hold_slack_ns,0.007737
hsr_slice,max_delays_ns,0.909
hsr_slice,period_ns,0.909
hsr_slice,power_mw,54.1927
hsr_slice,setup_slack_ns,0.004485
hsr_slice,synth_cells,21169
hsr_slice,timed_endpoints,22588
hsr_slice,wire_length_um,206394
