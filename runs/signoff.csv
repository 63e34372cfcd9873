name,figure,value
slice,bench_beat_rate_in_order_permille,1000
slice,bench_beat_rate_permille,988
slice,bench_beat_rate_stream1_permille,995
slice,bench_beat_rate_stream2_permille,990
slice,bench_beat_rate_stream3_permille,988
slice,bench_completion_latency_cycles,5
slice,bench_cycles,17613
slice,bench_header_latency_cycles,5
slice,bench_header_rate_permille,1000
slice,bench_workload_beat_start_ns,4168
slice,bench_workload_end_ns,6168
slice,bench_workload_header_start_ns,595
slice,cell_area_um2,15424.1
slice,core_area_um2,45276.1
slice,die_area_um2,46207.9
slice,excepted_endpoints,16
slice,exceptions,6
slice,hold_slack_ns,0.008696
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,90.3201
slice,setup_slack_ns,0.007648
slice,synth_cells,80954
slice,timed_endpoints,91627
slice,wire_length_um,920656
