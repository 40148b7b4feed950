name,figure,value
kva_engine,bench_append_to_result_cycles,261
kva_engine,bench_lanes,4
kva_engine,bench_output_beat_interval_cycles,2
kva_engine,bench_query_interval_cycles,1024
kva_engine,bench_result_gap_cycles,2
kva_engine,bench_result_span_cycles,6
kva_engine,cell_area_um2,4310.46
kva_engine,core_area_um2,98536.4
kva_engine,die_area_um2,99253.8
kva_engine,excepted_endpoints,994
kva_engine,exceptions,11
kva_engine,hold_slack_ns,0.009868
kva_engine,max_delays_ns,33.239
kva_engine,period_ns,0.909
kva_engine,power_mw,222.501
kva_engine,query_rate,1
kva_engine,setup_slack_ns,-0.011072
kva_engine,synth_cells,14660
kva_engine,timed_endpoints,23226
kva_engine,wire_length_um,547991
kva_engine-a1,bench_append_to_result_cycles,261
kva_engine-a1,bench_lanes,4
kva_engine-a1,bench_output_beat_interval_cycles,2
kva_engine-a1,bench_query_interval_cycles,1024
kva_engine-a1,bench_result_gap_cycles,2
kva_engine-a1,bench_result_span_cycles,6
kva_engine-a1,cell_area_um2,3623.06
kva_engine-a1,core_area_um2,98536.4
kva_engine-a1,die_area_um2,99253.8
kva_engine-a1,excepted_endpoints,994
kva_engine-a1,exceptions,11
kva_engine-a1,hold_slack_ns,0.002576
kva_engine-a1,max_delays_ns,33.2169
kva_engine-a1,period_ns,0.909
kva_engine-a1,power_mw,222.209
kva_engine-a1,query_rate,1
kva_engine-a1,setup_slack_ns,0.013144
kva_engine-a1,synth_cells,14481
kva_engine-a1,timed_endpoints,23206
kva_engine-a1,wire_length_um,496252
kva_merge,bench_append_to_result_cycles,261
kva_merge,bench_lanes,4
kva_merge,bench_output_beat_interval_cycles,2
kva_merge,bench_query_interval_cycles,1024
kva_merge,bench_result_gap_cycles,2
kva_merge,bench_result_span_cycles,6
kva_merge,cell_area_um2,3104.13
kva_merge,core_area_um2,10699.2
kva_merge,die_area_um2,10975.8
kva_merge,excepted_endpoints,8
kva_merge,exceptions,4
kva_merge,hold_slack_ns,0.014052
kva_merge,period_ns,0.909
kva_merge,power_mw,16.6591
kva_merge,setup_slack_ns,0.004537
kva_merge,synth_cells,18760
kva_merge,timed_endpoints,12384
kva_merge,wire_length_um,187692
kva_merge-a1,bench_append_to_result_cycles,261
kva_merge-a1,bench_lanes,4
kva_merge-a1,bench_output_beat_interval_cycles,2
kva_merge-a1,bench_query_interval_cycles,1024
kva_merge-a1,bench_result_gap_cycles,2
kva_merge-a1,bench_result_span_cycles,6
kva_merge-a1,cell_area_um2,3110.82
kva_merge-a1,core_area_um2,10699.2
kva_merge-a1,die_area_um2,10975.8
kva_merge-a1,excepted_endpoints,8
kva_merge-a1,exceptions,4
kva_merge-a1,hold_slack_ns,0.008523
kva_merge-a1,period_ns,0.909
kva_merge-a1,power_mw,16.6724
kva_merge-a1,setup_slack_ns,0.007325
kva_merge-a1,synth_cells,18760
kva_merge-a1,timed_endpoints,12384
kva_merge-a1,wire_length_um,187770
kva_slice,bench_append_to_result_cycles,261
kva_slice,bench_lanes,4
kva_slice,bench_output_beat_interval_cycles,2
kva_slice,bench_query_interval_cycles,1024
kva_slice,bench_result_gap_cycles,2
kva_slice,bench_result_span_cycles,6
kva_slice,cell_area_um2,6755.93
kva_slice,core_area_um2,15939.6
kva_slice,die_area_um2,16244.2
kva_slice,excepted_endpoints,8
kva_slice,exceptions,4
kva_slice,hold_slack_ns,0.012591
kva_slice,period_ns,0.909
kva_slice,power_mw,49.3179
kva_slice,setup_slack_ns,0.022255
kva_slice,synth_cells,39359
kva_slice,timed_endpoints,35948
kva_slice,wire_length_um,255581
kva_slice-a1,bench_append_to_result_cycles,261
kva_slice-a1,bench_lanes,4
kva_slice-a1,bench_output_beat_interval_cycles,2
kva_slice-a1,bench_query_interval_cycles,1024
kva_slice-a1,bench_result_gap_cycles,2
kva_slice-a1,bench_result_span_cycles,6
kva_slice-a1,cell_area_um2,6762.25
kva_slice-a1,core_area_um2,15939.6
kva_slice-a1,die_area_um2,16244.2
kva_slice-a1,excepted_endpoints,8
kva_slice-a1,exceptions,4
kva_slice-a1,hold_slack_ns,0.006183
kva_slice-a1,period_ns,0.909
kva_slice-a1,power_mw,49.3593
kva_slice-a1,setup_slack_ns,0.024517
kva_slice-a1,synth_cells,39359
kva_slice-a1,timed_endpoints,35948
kva_slice-a1,wire_length_um,255503
