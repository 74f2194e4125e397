name,figure,value
tl1_seq,bench_cycles,11528
tl1_seq,bench_hit_latency_cycles,10
tl1_seq,bench_hit_quads_per_kcycle,1000
tl1_seq,bench_hit_stream_end_ns,8088
tl1_seq,bench_hit_stream_start_ns,1738
tl1_seq,cell_area_um2,646.448
tl1_seq,core_area_um2,1287.05
tl1_seq,die_area_um2,1450.35
tl1_seq,excepted_endpoints,0
tl1_seq,exceptions,2
tl1_seq,hold_slack_ns,0.008682
tl1_seq,period_ns,0.709
tl1_seq,power_mw,36.4229
tl1_seq,setup_slack_ns,0.013899
tl1_seq,synth_cells,3466
tl1_seq,timed_endpoints,3548
tl1_seq,wire_length_um,29317.2
