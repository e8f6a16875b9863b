name,figure,value
tm_port,bench_header_latency_max_2048,4806
tm_port,bench_header_latency_max_80,7228
tm_port,bench_header_latency_max_mixed,2912
tm_port,bench_header_latency_mean_2048,1138
tm_port,bench_header_latency_mean_80,184
tm_port,bench_header_latency_mean_mixed,650
tm_port,bench_ingress_beats_per_kcycle,999
tm_port,bench_init_cycles,538
tm_port,bench_partial_writes_per_kcycle,91
tm_port,bench_phase_release_edges,3
tm_port,bench_writes_per_kcycle,418
tm_port,cell_area_um2,3897.48
tm_port,core_area_um2,8107.65
tm_port,die_area_um2,8242.77
tm_port,excepted_endpoints,0
tm_port,exceptions,4
tm_port,hold_slack_ns,0.002688
tm_port,period_ns,1
tm_port,power_mw,26.4658
tm_port,setup_slack_ns,0.009772
tm_port,synth_cells,28600
tm_port,timed_endpoints,20307
tm_port,wire_length_um,157963
