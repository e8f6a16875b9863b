name,figure,value
tm_port,bench_busy_held_header_latency_cycles,2996
tm_port,bench_flush_ingress_beats_per_kcycle,1000
tm_port,bench_header_latency_max_2048,3270
tm_port,bench_header_latency_max_80,3756
tm_port,bench_header_latency_max_mixed,2090
tm_port,bench_header_latency_mean_2048,838
tm_port,bench_header_latency_mean_80,159
tm_port,bench_header_latency_mean_mixed,520
tm_port,bench_ingress_beats_per_kcycle,1000
tm_port,bench_ingress_beats_per_kcycle_2048,1000
tm_port,bench_ingress_beats_per_kcycle_80,1000
tm_port,bench_ingress_beats_per_kcycle_mixed,1000
tm_port,bench_ingress_beats_per_kcycle_random,1000
tm_port,bench_init_cycles,538
tm_port,bench_partial_writes_per_kcycle,107
tm_port,bench_phase_release_edges,3
tm_port,bench_phase_release_edges_reset1,3
tm_port,bench_phase_release_edges_reset2,3
tm_port,bench_phase_release_edges_reset3,3
tm_port,bench_writes_per_kcycle,425
tm_port,cell_area_um2,4780.49
tm_port,core_area_um2,9675.96
tm_port,die_area_um2,9823.68
tm_port,excepted_endpoints,0
tm_port,exceptions,4
tm_port,hold_slack_ns,0.003172
tm_port,period_ns,1
tm_port,power_mw,29.8752
tm_port,setup_slack_ns,0.00019
tm_port,synth_cells,35067
tm_port,timed_endpoints,24696
tm_port,wire_length_um,189717
tm_top,bench_busy_held_header_latency_cycles,2996
tm_top,bench_close_burst_193_stall_cycles,28
tm_top,bench_close_burst_80_stall_cycles,0
tm_top,bench_enq_latency_cycles,12
tm_top,bench_exhaustion_cycles,133099
tm_top,bench_header_drain_beats_per_kcycle,1000
tm_top,bench_header_latency_max_2048,3270
tm_top,bench_header_latency_max_80,3756
tm_top,bench_header_latency_max_mixed,2090
tm_top,bench_header_latency_mean_2048,838
tm_top,bench_header_latency_mean_80,159
tm_top,bench_header_latency_mean_mixed,520
tm_top,bench_held_header_latency_cycles,288
tm_top,bench_ingress_beats_per_kcycle,1000
tm_top,bench_ingress_beats_per_kcycle_2048,1000
tm_top,bench_ingress_beats_per_kcycle_80,1000
tm_top,bench_ingress_beats_per_kcycle_mixed,1000
tm_top,bench_ingress_beats_per_kcycle_random,1000
tm_top,bench_init_cycles,538
tm_top,bench_minpkt_per_kcycle,250
tm_top,bench_packets_held_without_dequeue,127
tm_top,bench_partial_writes_per_kcycle,107
tm_top,bench_phase_release_edges,3
tm_top,bench_phase_release_edges_reset1,3
tm_top,bench_phase_release_edges_reset2,3
tm_top,bench_phase_release_edges_reset3,3
tm_top,bench_runts_per_kcycle,250
tm_top,bench_writes_per_kcycle,425
tm_top,cell_area_um2,18397
tm_top,core_area_um2,138738
tm_top,die_area_um2,148665
tm_top,excepted_endpoints,456
tm_top,exceptions,16
tm_top,hold_slack_ns,-0.015914
tm_top,max_delays_ns,1
tm_top,period_ns,1
tm_top,power_mw,277.437
tm_top,setup_slack_ns,-0.03043
tm_top,synth_cells,97439
tm_top,timed_endpoints,107218
tm_top,wire_length_um,1.69694e+06
