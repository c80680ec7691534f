name,figure,value
cps_interp,bench_beats_per_kcycle,1000
cps_interp,bench_bist_cycles,5126
cps_interp,bench_cycles,5047
cps_interp,bench_idle_tile_to_beat_cycles,35
cps_interp,bench_small_beats_per_kcycle,667
cps_interp,cell_area_um2,15865.8
cps_interp,core_area_um2,44962.5
cps_interp,die_area_um2,45902.2
cps_interp,excepted_endpoints,0
cps_interp,exceptions,9
cps_interp,hold_slack_ns,0.004379
cps_interp,period_ns,0.943
cps_interp,power_mw,177.864
cps_interp,setup_slack_ns,0.040537
cps_interp,synth_cells,90528
cps_interp,timed_endpoints,132933
cps_interp,wire_length_um,569276
cps_interp-fast,bench_beats_per_kcycle,1000
cps_interp-fast,bench_bist_cycles,5126
cps_interp-fast,bench_cycles,5047
cps_interp-fast,bench_idle_tile_to_beat_cycles,35
cps_interp-fast,bench_small_beats_per_kcycle,667
cps_interp-fast,cell_area_um2,16423.7
cps_interp-fast,core_area_um2,44962.5
cps_interp-fast,die_area_um2,45902.2
cps_interp-fast,excepted_endpoints,0
cps_interp-fast,exceptions,9
cps_interp-fast,hold_slack_ns,0.010434
cps_interp-fast,period_ns,0.833
cps_interp-fast,power_mw,203.501
cps_interp-fast,setup_slack_ns,0.027967
cps_interp-fast,synth_cells,93028
cps_interp-fast,timed_endpoints,132953
cps_interp-fast,wire_length_um,586308
cps_interp-lowpower,bench_beats_per_kcycle,1000
cps_interp-lowpower,bench_bist_cycles,5126
cps_interp-lowpower,bench_cycles,5047
cps_interp-lowpower,bench_idle_tile_to_beat_cycles,35
cps_interp-lowpower,bench_small_beats_per_kcycle,667
cps_interp-lowpower,cell_area_um2,16264.8
cps_interp-lowpower,core_area_um2,44962.5
cps_interp-lowpower,die_area_um2,45902.2
cps_interp-lowpower,excepted_endpoints,0
cps_interp-lowpower,exceptions,9
cps_interp-lowpower,hold_slack_ns,0.011759
cps_interp-lowpower,period_ns,0.943
cps_interp-lowpower,power_mw,127.618
cps_interp-lowpower,setup_slack_ns,0.033611
cps_interp-lowpower,synth_cells,90877
cps_interp-lowpower,timed_endpoints,133046
cps_interp-lowpower,wire_length_um,577033
cps_interp-portrait,bench_beats_per_kcycle,1000
cps_interp-portrait,bench_bist_cycles,5126
cps_interp-portrait,bench_cycles,5047
cps_interp-portrait,bench_idle_tile_to_beat_cycles,35
cps_interp-portrait,bench_small_beats_per_kcycle,667
cps_interp-portrait,cell_area_um2,16280.5
cps_interp-portrait,core_area_um2,46121.4
cps_interp-portrait,die_area_um2,47075.5
cps_interp-portrait,excepted_endpoints,0
cps_interp-portrait,exceptions,9
cps_interp-portrait,hold_slack_ns,0.011108
cps_interp-portrait,period_ns,0.943
cps_interp-portrait,power_mw,127.829
cps_interp-portrait,setup_slack_ns,0.033475
cps_interp-portrait,synth_cells,90869
cps_interp-portrait,timed_endpoints,133474
cps_interp-portrait,wire_length_um,615954
cps_interp-rel11,bench_beats_per_kcycle,1000
cps_interp-rel11,bench_bist_cycles,5126
cps_interp-rel11,bench_cycles,5047
cps_interp-rel11,bench_idle_tile_to_beat_cycles,35
cps_interp-rel11,bench_small_beats_per_kcycle,667
cps_interp-rel11,cell_area_um2,15973.1
cps_interp-rel11,core_area_um2,44962.5
cps_interp-rel11,die_area_um2,45902.2
cps_interp-rel11,excepted_endpoints,0
cps_interp-rel11,exceptions,9
cps_interp-rel11,hold_slack_ns,0.010786
cps_interp-rel11,period_ns,0.943
cps_interp-rel11,power_mw,177.924
cps_interp-rel11,setup_slack_ns,0.040525
cps_interp-rel11,synth_cells,90884
cps_interp-rel11,timed_endpoints,132953
cps_interp-rel11,wire_length_um,570557
cps_interp-rel14,bench_beats_per_kcycle,1000
cps_interp-rel14,bench_bist_cycles,5126
cps_interp-rel14,bench_cycles,5047
cps_interp-rel14,bench_idle_tile_to_beat_cycles,35
cps_interp-rel14,bench_small_beats_per_kcycle,667
cps_interp-rel14,cell_area_um2,16435.5
cps_interp-rel14,core_area_um2,44962.5
cps_interp-rel14,die_area_um2,45902.2
cps_interp-rel14,excepted_endpoints,0
cps_interp-rel14,exceptions,9
cps_interp-rel14,hold_slack_ns,0.011825
cps_interp-rel14,period_ns,0.943
cps_interp-rel14,power_mw,127.899
cps_interp-rel14,setup_slack_ns,0.020162
cps_interp-rel14,synth_cells,90869
cps_interp-rel14,timed_endpoints,133477
cps_interp-rel14,wire_length_um,583011
cps_interp-spare,bench_beats_per_kcycle,1000
cps_interp-spare,bench_bist_cycles,5126
cps_interp-spare,bench_cycles,5047
cps_interp-spare,bench_idle_tile_to_beat_cycles,35
cps_interp-spare,bench_small_beats_per_kcycle,667
cps_interp-spare,cell_area_um2,16435.5
cps_interp-spare,core_area_um2,44962.5
cps_interp-spare,die_area_um2,45902.2
cps_interp-spare,excepted_endpoints,0
cps_interp-spare,exceptions,9
cps_interp-spare,hold_slack_ns,0.011802
cps_interp-spare,period_ns,0.943
cps_interp-spare,power_mw,127.896
cps_interp-spare,setup_slack_ns,0.033611
cps_interp-spare,synth_cells,90877
cps_interp-spare,timed_endpoints,133466
cps_interp-spare,wire_length_um,582776
