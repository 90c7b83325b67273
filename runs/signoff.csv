name,figure,value
lmb,bench_read_cycles_per_codeword,6
lmb,bench_read_latency_cycles,13
lmb,bench_read_latency_slow_dfi_cycles,14
lmb,bench_write_cycles_per_codeword,6
lmb,cell_area_um2,13265.4
lmb,core_area_um2,34106.7
lmb,die_area_um2,35108.6
lmb,excepted_endpoints,1266
lmb,exceptions,14
lmb,hold_slack_ns,0.003728
lmb,max_delays_ns,3
lmb,period_ns,1
lmb,power_mw,108.15
lmb,setup_slack_ns,-0.033467
lmb,synth_cells,71882
lmb,timed_endpoints,60728
lmb,wire_length_um,887671
