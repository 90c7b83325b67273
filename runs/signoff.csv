name,figure,value
lmb,bench_read_cycles_per_codeword,6
lmb,bench_read_latency_cycles,13
lmb,bench_read_latency_slow_dfi_cycles,14
lmb,bench_write_cycles_per_codeword,6
lmb,cell_area_um2,13253.2
lmb,core_area_um2,34106.7
lmb,die_area_um2,35108.6
lmb,excepted_endpoints,1266
lmb,exceptions,14
lmb,hold_slack_ns,-5.5e-05
lmb,max_delays_ns,3
lmb,period_ns,1
lmb,power_mw,108.107
lmb,setup_slack_ns,-0.038931
lmb,synth_cells,71882
lmb,timed_endpoints,60728
lmb,wire_length_um,889220
