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
slice_eco,bench_aging_grants,16
slice_eco,bench_beat_rate_in_order_permille,1000
slice_eco,bench_beat_rate_permille,987
slice_eco,bench_beat_rate_stream1_permille,994
slice_eco,bench_beat_rate_stream2_permille,987
slice_eco,bench_beat_rate_stream3_permille,992
slice_eco,bench_completion_latency_cycles,5
slice_eco,bench_cycles,17580
slice_eco,bench_header_latency_cycles,5
slice_eco,bench_header_rate_permille,1000
slice_eco,bench_workload_beat_start_ns,4168
slice_eco,bench_workload_end_ns,6168
slice_eco,bench_workload_header_start_ns,595
slice_eco,cell_area_um2,15426.2
slice_eco,core_area_um2,45276.1
slice_eco,die_area_um2,46207.9
slice_eco,eco_cells_changed,43
slice_eco,excepted_endpoints,16
slice_eco,exceptions,6
slice_eco,hold_slack_ns,0.008683
slice_eco,max_delays_ns,1
slice_eco,period_ns,1
slice_eco,power_mw,90.1689
slice_eco,setup_slack_ns,0.005744
slice_eco,synth_cells,81431
slice_eco,timed_endpoints,91639
slice_eco,wire_length_um,921625
top,bench_beat_rate_in_order_permille,1000
top,bench_beat_rate_permille,988
top,bench_beat_rate_stream1_permille,995
top,bench_beat_rate_stream2_permille,990
top,bench_beat_rate_stream3_permille,988
top,bench_completion_latency_cycles,5
top,bench_cycles,17613
top,bench_header_latency_cycles,5
top,bench_header_rate_permille,1000
top,bench_workload_beat_start_ns,4168
top,bench_workload_end_ns,6168
top,bench_workload_header_start_ns,595
top,cell_area_um2,5319.08
top,core_area_um2,207556
top,die_area_um2,213053
top,excepted_endpoints,52
top,exceptions,8
top,hold_slack_ns,0.009273
top,max_delays_ns,1
top,period_ns,1
top,power_mw,391.546
top,setup_slack_ns,0.005499
top,synth_cells,19481
top,timed_endpoints,32990
top,wire_length_um,714916
top_eco,bench_aging_grants,16
top_eco,bench_beat_rate_in_order_permille,1000
top_eco,bench_beat_rate_permille,987
top_eco,bench_beat_rate_stream1_permille,994
top_eco,bench_beat_rate_stream2_permille,987
top_eco,bench_beat_rate_stream3_permille,992
top_eco,bench_completion_latency_cycles,5
top_eco,bench_cycles,17580
top_eco,bench_header_latency_cycles,5
top_eco,bench_header_rate_permille,1000
top_eco,bench_workload_beat_start_ns,4168
top_eco,bench_workload_end_ns,6168
top_eco,bench_workload_header_start_ns,595
top_eco,cell_area_um2,5319.08
top_eco,core_area_um2,207556
top_eco,die_area_um2,213053
top_eco,excepted_endpoints,52
top_eco,exceptions,8
top_eco,hold_slack_ns,0.009273
top_eco,max_delays_ns,1
top_eco,period_ns,1
top_eco,power_mw,390.924
top_eco,setup_slack_ns,0.005509
top_eco,synth_cells,19481
top_eco,timed_endpoints,32990
top_eco,wire_length_um,714916
