name,figure,value
tbs,bench_accept_latency_cycles,450
tbs,bench_band_latency_cycles,410
tbs,bench_events_per_cycle,1
tbs,bench_idle_end_ns,30427.3
tbs,bench_idle_start_ns,4339.3
tbs,bench_partial_end_ns,89342.7
tbs,bench_partial_start_ns,5930.7
tbs,bench_workload_end_ns,107970
tbs,bench_workload_start_ns,11174.4
tbs,cell_area_um2,784828
tbs,core_area_um2,4.03276e+06
tbs,die_area_um2,4.12283e+06
tbs,excepted_endpoints,14168
tbs,exceptions,9
tbs,hold_slack_ns,0.08659
tbs,max_delays_ns,8.695
tbs,period_ns,8.695
tbs,power_mw,21.3431
tbs,setup_slack_ns,0.477052
tbs,synth_cells,29500
tbs,timed_endpoints,43886
tbs,wire_length_um,2.52662e+06
