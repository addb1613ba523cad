name,figure,value
harq_slice,bench_append_cycles_per_segment,1
harq_slice,bench_append_cycles_per_segment_backlog,1
harq_slice,bench_append_cycles_per_segment_beside_more_nacks,1
harq_slice,bench_append_cycles_per_segment_beside_nacks,1
harq_slice,bench_append_cycles_per_segment_interleaved,6
harq_slice,bench_append_cycles_per_segment_odd,1
harq_slice,cell_area_um2,6004.53
harq_slice,core_area_um2,24018.5
harq_slice,die_area_um2,24703.4
harq_slice,excepted_endpoints,0
harq_slice,exceptions,1
harq_slice,hold_slack_ns,0.016521
harq_slice,period_ns,1.17647
harq_slice,power_mw,46.9131
harq_slice,setup_slack_ns,0.0723
harq_slice,synth_cells,33420
harq_slice,timed_endpoints,43098
harq_slice,wire_length_um,362128
harq_top,bench_egress_per_cycle,1
harq_top,bench_events_per_cycle,3
harq_top,bench_free_per_cycle,1
harq_top,bench_nack_latency_cycles,10
harq_top,cell_area_um2,5382.98
harq_top,core_area_um2,290664
harq_top,die_area_um2,293246
harq_top,excepted_endpoints,82
harq_top,exceptions,9
harq_top,hold_slack_ns,0.016799
harq_top,max_delays_ns,3.176
harq_top,period_ns,10
harq_top,power_mw,384.978
harq_top,setup_slack_ns,0.026578
harq_top,synth_cells,21829
harq_top,timed_endpoints,35510
harq_top,wire_length_um,766959
