name,figure,value
adige_hsr,bench_cycles,3872
adige_hsr,bench_latency_cycles,139
adige_hsr,bench_stamp_rate_pct,100
adige_hsr,cell_area_um2,1473.83
adige_hsr,core_area_um2,53928.7
adige_hsr,die_area_um2,54110.9
adige_hsr,excepted_endpoints,272
adige_hsr,exceptions,9
adige_hsr,hold_slack_ns,0.009784
adige_hsr,max_delays_ns,0.909
adige_hsr,period_ns,0.909
adige_hsr,power_mw,267.958
adige_hsr,setup_slack_ns,0.062455
adige_hsr,synth_cells,5676
adige_hsr,timed_endpoints,14076
adige_hsr,wire_length_um,64592.4
adige_hsr_eco,bench_cycles,3872
adige_hsr_eco,bench_latency_cycles,139
adige_hsr_eco,bench_stamp_rate_pct,100
adige_hsr_eco,cell_area_um2,1473.98
adige_hsr_eco,core_area_um2,53928.7
adige_hsr_eco,die_area_um2,54110.9
adige_hsr_eco,excepted_endpoints,272
adige_hsr_eco,exceptions,9
adige_hsr_eco,hold_slack_ns,0.010161
adige_hsr_eco,max_delays_ns,0.909
adige_hsr_eco,period_ns,0.909
adige_hsr_eco,power_mw,267.96
adige_hsr_eco,setup_slack_ns,0.046335
adige_hsr_eco,synth_cells,5676
adige_hsr_eco,timed_endpoints,14076
adige_hsr_eco,wire_length_um,66184.7
hsr_coarse,bench_cycles,3872
hsr_coarse,bench_latency_cycles,139
hsr_coarse,bench_stamp_rate_pct,100
hsr_coarse,cell_area_um2,2551.19
hsr_coarse,core_area_um2,6948.48
hsr_coarse,die_area_um2,6973.21
hsr_coarse,excepted_endpoints,396
hsr_coarse,exceptions,5
hsr_coarse,hold_slack_ns,0.007287
hsr_coarse,max_delays_ns,0.909
hsr_coarse,period_ns,0.909
hsr_coarse,power_mw,42.9714
hsr_coarse,setup_slack_ns,0.00413
hsr_coarse,synth_cells,13414
hsr_coarse,timed_endpoints,16038
hsr_coarse,wire_length_um,141081
hsr_slice,bench_cycles,3872
hsr_slice,bench_latency_cycles,139
hsr_slice,bench_stamp_rate_pct,100
hsr_slice,cell_area_um2,3937.27
hsr_slice,core_area_um2,9804.29
hsr_slice,die_area_um2,9878.01
hsr_slice,excepted_endpoints,268
hsr_slice,exceptions,5
hsr_slice,hold_slack_ns,0.00814
hsr_slice,max_delays_ns,0.909
hsr_slice,period_ns,0.909
hsr_slice,power_mw,54.0926
hsr_slice,setup_slack_ns,0.004747
hsr_slice,synth_cells,21242
hsr_slice,timed_endpoints,22592
hsr_slice,wire_length_um,211856
