name,figure,value
harq_slice,bench_append_cycles_per_segment,1
harq_slice,bench_append_cycles_per_segment_backlog,1
harq_slice,bench_append_cycles_per_segment_beside_more_nacks,1
harq_slice,bench_append_cycles_per_segment_beside_nacks,1
harq_slice,bench_append_cycles_per_segment_interleaved,6
harq_slice,bench_append_cycles_per_segment_odd,1
harq_slice,cell_area_um2,6223.53
harq_slice,core_area_um2,24186.5
harq_slice,die_area_um2,24874.2
harq_slice,excepted_endpoints,0
harq_slice,exceptions,1
harq_slice,hold_slack_ns,0.016039
harq_slice,period_ns,1.17647
harq_slice,power_mw,47.1607
harq_slice,setup_slack_ns,0.068969
harq_slice,synth_cells,33808
harq_slice,timed_endpoints,44548
harq_slice,wire_length_um,376191
harq_top,bench_egress_per_cycle,1
harq_top,bench_events_per_cycle,3
harq_top,bench_free_per_cycle,1
harq_top,bench_nack_latency_cycles,10
harq_top,cell_area_um2,5298.36
harq_top,core_area_um2,292433
harq_top,die_area_um2,295026
harq_top,excepted_endpoints,82
harq_top,exceptions,9
harq_top,hold_slack_ns,0.009489
harq_top,max_delays_ns,3.176
harq_top,period_ns,10
harq_top,power_mw,386.689
harq_top,setup_slack_ns,0.014946
harq_top,synth_cells,21906
harq_top,timed_endpoints,35552
harq_top,wire_length_um,786069
harq_top_eco1,bench_egress_per_cycle,1
harq_top_eco1,bench_events_per_cycle,3
harq_top_eco1,bench_free_per_cycle,1
harq_top_eco1,bench_nack_latency_cycles,10
harq_top_eco1,cell_area_um2,5306.27
harq_top_eco1,core_area_um2,292433
harq_top_eco1,die_area_um2,295026
harq_top_eco1,excepted_endpoints,84
harq_top_eco1,exceptions,9
harq_top_eco1,hold_slack_ns,0.007593
harq_top_eco1,max_delays_ns,3.176
harq_top_eco1,period_ns,10
harq_top_eco1,power_mw,386.731
harq_top_eco1,setup_slack_ns,0.010479
harq_top_eco1,synth_cells,21961
harq_top_eco1,timed_endpoints,35596
harq_top_eco1,wire_length_um,788016
