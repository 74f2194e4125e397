name,figure,value
tl1_seq,bench_cycles,11550
tl1_seq,bench_hit_latency_cycles,10
tl1_seq,bench_hit_quads_per_kcycle,1000
tl1_seq,bench_hit_stream_end_ns,8105
tl1_seq,bench_hit_stream_start_ns,1738
tl1_seq,cell_area_um2,630.031
tl1_seq,core_area_um2,1388.09
tl1_seq,die_area_um2,1556.28
tl1_seq,excepted_endpoints,0
tl1_seq,exceptions,2
tl1_seq,hold_slack_ns,0.007691
tl1_seq,period_ns,0.709
tl1_seq,power_mw,36.3695
tl1_seq,setup_slack_ns,0.012349
tl1_seq,synth_cells,3466
tl1_seq,timed_endpoints,3548
tl1_seq,wire_length_um,29791.8
tl1_seq_eco1,bench_cycles,11550
tl1_seq_eco1,bench_hit_latency_cycles,10
tl1_seq_eco1,bench_hit_quads_per_kcycle,1000
tl1_seq_eco1,bench_hit_stream_end_ns,8105
tl1_seq_eco1,bench_hit_stream_start_ns,1738
tl1_seq_eco1,cell_area_um2,630.031
tl1_seq_eco1,core_area_um2,1388.09
tl1_seq_eco1,die_area_um2,1556.28
tl1_seq_eco1,excepted_endpoints,0
tl1_seq_eco1,exceptions,2
tl1_seq_eco1,hold_slack_ns,0.007691
tl1_seq_eco1,period_ns,0.709
tl1_seq_eco1,power_mw,36.3695
tl1_seq_eco1,setup_slack_ns,0.012349
tl1_seq_eco1,synth_cells,3466
tl1_seq_eco1,timed_endpoints,3548
tl1_seq_eco1,wire_length_um,29791.8
tl1_seq_eco2,bench_cycles,11550
tl1_seq_eco2,bench_hit_latency_cycles,10
tl1_seq_eco2,bench_hit_quads_per_kcycle,1000
tl1_seq_eco2,bench_hit_stream_end_ns,8105
tl1_seq_eco2,bench_hit_stream_start_ns,1738
tl1_seq_eco2,cell_area_um2,635.746
tl1_seq_eco2,core_area_um2,1388.09
tl1_seq_eco2,die_area_um2,1556.28
tl1_seq_eco2,eco_cells_changed,39
tl1_seq_eco2,excepted_endpoints,0
tl1_seq_eco2,exceptions,2
tl1_seq_eco2,hold_slack_ns,0.008446
tl1_seq_eco2,period_ns,0.709
tl1_seq_eco2,power_mw,36.3892
tl1_seq_eco2,setup_slack_ns,0.011738
tl1_seq_eco2,synth_cells,3412
tl1_seq_eco2,timed_endpoints,3576
tl1_seq_eco2,wire_length_um,30353.2
tl1_slice,bench_cycles,11550
tl1_slice,bench_hit_latency_cycles,10
tl1_slice,bench_hit_quads_per_kcycle,1000
tl1_slice,bench_hit_stream_end_ns,8105
tl1_slice,bench_hit_stream_start_ns,1738
tl1_slice,cell_area_um2,9827.44
tl1_slice,core_area_um2,30001.8
tl1_slice,die_area_um2,30764.1
tl1_slice,excepted_endpoints,0
tl1_slice,exceptions,2
tl1_slice,hold_slack_ns,0.006222
tl1_slice,period_ns,0.709
tl1_slice,power_mw,75.553
tl1_slice,setup_slack_ns,0.005172
tl1_slice,synth_cells,53820
tl1_slice,timed_endpoints,58136
tl1_slice,wire_length_um,757354
tl1_slice_eco1,bench_cycles,11550
tl1_slice_eco1,bench_hit_latency_cycles,10
tl1_slice_eco1,bench_hit_quads_per_kcycle,1000
tl1_slice_eco1,bench_hit_stream_end_ns,8105
tl1_slice_eco1,bench_hit_stream_start_ns,1738
tl1_slice_eco1,cell_area_um2,9828.92
tl1_slice_eco1,core_area_um2,30001.8
tl1_slice_eco1,die_area_um2,30764.1
tl1_slice_eco1,eco_cells_changed,10
tl1_slice_eco1,excepted_endpoints,0
tl1_slice_eco1,exceptions,2
tl1_slice_eco1,hold_slack_ns,0.006592
tl1_slice_eco1,period_ns,0.709
tl1_slice_eco1,power_mw,75.556
tl1_slice_eco1,setup_slack_ns,0.005282
tl1_slice_eco1,synth_cells,53823
tl1_slice_eco1,timed_endpoints,58136
tl1_slice_eco1,wire_length_um,757442
tl1_slice_eco2,bench_cycles,11550
tl1_slice_eco2,bench_hit_latency_cycles,10
tl1_slice_eco2,bench_hit_quads_per_kcycle,1000
tl1_slice_eco2,bench_hit_stream_end_ns,8105
tl1_slice_eco2,bench_hit_stream_start_ns,1738
tl1_slice_eco2,cell_area_um2,9828.92
tl1_slice_eco2,core_area_um2,30001.8
tl1_slice_eco2,die_area_um2,30764.1
tl1_slice_eco2,eco_cells_changed,10
tl1_slice_eco2,excepted_endpoints,0
tl1_slice_eco2,exceptions,2
tl1_slice_eco2,hold_slack_ns,0.006592
tl1_slice_eco2,period_ns,0.709
tl1_slice_eco2,power_mw,75.556
tl1_slice_eco2,setup_slack_ns,0.005282
tl1_slice_eco2,synth_cells,53823
tl1_slice_eco2,timed_endpoints,58136
tl1_slice_eco2,wire_length_um,757442
tl1_top,bench_cycles,11550
tl1_top,bench_hit_latency_cycles,10
tl1_top,bench_hit_quads_per_kcycle,1000
tl1_top,bench_hit_stream_end_ns,8105
tl1_top,bench_hit_stream_start_ns,1738
tl1_top,cell_area_um2,4727.26
tl1_top,core_area_um2,236028
tl1_top,die_area_um2,238699
tl1_top,excepted_endpoints,96
tl1_top,exceptions,8
tl1_top,hold_slack_ns,0.011054
tl1_top,max_delays_ns,10.709
tl1_top,period_ns,0.709
tl1_top,power_mw,397.545
tl1_top,setup_slack_ns,0.001152
tl1_top,synth_cells,14874
tl1_top,timed_endpoints,21870
tl1_top,wire_length_um,1.90241e+06
tl1_top_eco1,bench_cycles,11550
tl1_top_eco1,bench_hit_latency_cycles,10
tl1_top_eco1,bench_hit_quads_per_kcycle,1000
tl1_top_eco1,bench_hit_stream_end_ns,8105
tl1_top_eco1,bench_hit_stream_start_ns,1738
tl1_top_eco1,cell_area_um2,4727.26
tl1_top_eco1,core_area_um2,236028
tl1_top_eco1,die_area_um2,238699
tl1_top_eco1,excepted_endpoints,96
tl1_top_eco1,exceptions,8
tl1_top_eco1,hold_slack_ns,0.011054
tl1_top_eco1,max_delays_ns,10.709
tl1_top_eco1,period_ns,0.709
tl1_top_eco1,power_mw,397.557
tl1_top_eco1,setup_slack_ns,0.001152
tl1_top_eco1,synth_cells,14874
tl1_top_eco1,timed_endpoints,21870
tl1_top_eco1,wire_length_um,1.90241e+06
tl1_top_eco2,bench_cycles,11550
tl1_top_eco2,bench_hit_latency_cycles,10
tl1_top_eco2,bench_hit_quads_per_kcycle,1000
tl1_top_eco2,bench_hit_stream_end_ns,8105
tl1_top_eco2,bench_hit_stream_start_ns,1738
tl1_top_eco2,cell_area_um2,4742.84
tl1_top_eco2,core_area_um2,236028
tl1_top_eco2,die_area_um2,238699
tl1_top_eco2,eco_cells_changed,110
tl1_top_eco2,excepted_endpoints,96
tl1_top_eco2,exceptions,8
tl1_top_eco2,hold_slack_ns,0.011054
tl1_top_eco2,max_delays_ns,10.709
tl1_top_eco2,period_ns,0.709
tl1_top_eco2,power_mw,397.616
tl1_top_eco2,setup_slack_ns,0.000705
tl1_top_eco2,synth_cells,14856
tl1_top_eco2,timed_endpoints,21886
tl1_top_eco2,wire_length_um,1.9078e+06
