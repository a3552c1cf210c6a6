name,figure,value
sarmiento_dpc,bench_full_load_end_ns,141532
sarmiento_dpc,bench_full_load_start_ns,35936.1
sarmiento_dpc,bench_idle_end_ns,296992
sarmiento_dpc,bench_latency_beyond_line_cycles,45
sarmiento_dpc,bench_line_period_cycles,2112
sarmiento_dpc,bench_partial_load_end_ns,229370
sarmiento_dpc,bench_throughput_pct,100
sarmiento_dpc,cell_area_um2,789108
sarmiento_dpc,core_area_um2,3.20963e+06
sarmiento_dpc,die_area_um2,3.28934e+06
sarmiento_dpc,excepted_endpoints,15916
sarmiento_dpc,exceptions,11
sarmiento_dpc,hold_slack_ns,0.001509
sarmiento_dpc,max_delays_ns,48.333
sarmiento_dpc,period_ns,8.333
sarmiento_dpc,power_mw,50.9236
sarmiento_dpc,setup_slack_ns,0.010997
sarmiento_dpc,synth_cells,21561
sarmiento_dpc,timed_endpoints,44255
sarmiento_dpc,wire_length_um,2.44924e+06
sarmiento_dpc_144,bench_full_load_end_ns,117940
sarmiento_dpc_144,bench_full_load_start_ns,29946
sarmiento_dpc_144,bench_idle_end_ns,247488
sarmiento_dpc_144,bench_latency_beyond_line_cycles,45
sarmiento_dpc_144,bench_line_period_cycles,2112
sarmiento_dpc_144,bench_partial_load_end_ns,191137
sarmiento_dpc_144,bench_throughput_pct,100
sarmiento_dpc_144,cell_area_um2,808938
sarmiento_dpc_144,core_area_um2,3.20963e+06
sarmiento_dpc_144,die_area_um2,3.28934e+06
sarmiento_dpc_144,excepted_endpoints,14336
sarmiento_dpc_144,exceptions,11
sarmiento_dpc_144,hold_slack_ns,0.04771
sarmiento_dpc_144,max_delays_ns,46.944
sarmiento_dpc_144,period_ns,6.944
sarmiento_dpc_144,power_mw,61.8591
sarmiento_dpc_144,setup_slack_ns,0.045434
sarmiento_dpc_144,synth_cells,21929
sarmiento_dpc_144,timed_endpoints,44812
sarmiento_dpc_144,wire_length_um,2.48557e+06
