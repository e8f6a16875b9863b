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
tm_port,cell_area_um2,3907.57
tm_port,core_area_um2,8107.65
tm_port,die_area_um2,8242.77
tm_port,excepted_endpoints,0
tm_port,exceptions,4
tm_port,hold_slack_ns,0.001735
tm_port,period_ns,1
tm_port,power_mw,26.507
tm_port,setup_slack_ns,0.016415
tm_port,synth_cells,28600
tm_port,timed_endpoints,20307
tm_port,wire_length_um,158916
tm_top,bench_close_burst_193_stall_cycles,34
tm_top,bench_close_burst_80_stall_cycles,0
tm_top,bench_enq_latency_cycles,12
tm_top,bench_exhaustion_cycles,133218
tm_top,bench_header_drain_beats_per_kcycle,1000
tm_top,bench_header_latency_max_2048,4806
tm_top,bench_header_latency_max_80,7228
tm_top,bench_header_latency_max_mixed,2912
tm_top,bench_header_latency_mean_2048,1138
tm_top,bench_header_latency_mean_80,184
tm_top,bench_header_latency_mean_mixed,650
tm_top,bench_held_header_latency_cycles,286
tm_top,bench_ingress_beats_per_kcycle,999
tm_top,bench_init_cycles,538
tm_top,bench_minpkt_per_kcycle,250
tm_top,bench_packets_held_without_dequeue,127
tm_top,bench_partial_writes_per_kcycle,91
tm_top,bench_phase_release_edges,3
tm_top,bench_phase_release_edges_reset1,3
tm_top,bench_phase_release_edges_reset2,3
tm_top,bench_phase_release_edges_reset3,3
tm_top,bench_runts_per_kcycle,250
tm_top,bench_writes_per_kcycle,418
tm_top,cell_area_um2,17330.9
tm_top,core_area_um2,137347
tm_top,die_area_um2,147226
tm_top,excepted_endpoints,456
tm_top,exceptions,16
tm_top,hold_slack_ns,0.000527
tm_top,max_delays_ns,1
tm_top,period_ns,1
tm_top,power_mw,270.594
tm_top,setup_slack_ns,0.011407
tm_top,synth_cells,90944
tm_top,timed_endpoints,85440
tm_top,wire_length_um,1.8989e+06
