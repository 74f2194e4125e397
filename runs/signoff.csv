name,figure,value
tl1_seq,bench_cycles,11550
tl1_seq,bench_hit_latency_cycles,10
tl1_seq,bench_hit_quads_per_kcycle,1000
tl1_seq,bench_hit_stream_end_ns,8105
tl1_seq,bench_hit_stream_start_ns,1738
tl1_seq,cell_area_um2,644.523
tl1_seq,core_area_um2,1287.05
tl1_seq,die_area_um2,1450.35
tl1_seq,excepted_endpoints,0
tl1_seq,exceptions,2
tl1_seq,hold_slack_ns,0.008005
tl1_seq,period_ns,0.709
tl1_seq,power_mw,36.412
tl1_seq,setup_slack_ns,0.014241
tl1_seq,synth_cells,3466
tl1_seq,timed_endpoints,3548
tl1_seq,wire_length_um,29270.7
tl1_slice,bench_cycles,11550
tl1_slice,bench_hit_latency_cycles,10
tl1_slice,bench_hit_quads_per_kcycle,1000
tl1_slice,bench_hit_stream_end_ns,8105
tl1_slice,bench_hit_stream_start_ns,1738
tl1_slice,cell_area_um2,9883.65
tl1_slice,core_area_um2,30001.8
tl1_slice,die_area_um2,30764.1
tl1_slice,excepted_endpoints,0
tl1_slice,exceptions,2
tl1_slice,hold_slack_ns,-0.002128
tl1_slice,period_ns,0.709
tl1_slice,power_mw,134.934
tl1_slice,setup_slack_ns,-0.044474
tl1_slice,synth_cells,54622
tl1_slice,timed_endpoints,58120
tl1_slice,wire_length_um,758838
