name,figure,value
cps_interp,bench_beats_per_kcycle,1000
cps_interp,bench_bist_cycles,5126
cps_interp,bench_cycles,5047
cps_interp,bench_idle_tile_to_beat_cycles,35
cps_interp,bench_small_beats_per_kcycle,667
cps_interp,cell_area_um2,16275.9
cps_interp,core_area_um2,44962.5
cps_interp,die_area_um2,45902.2
cps_interp,excepted_endpoints,0
cps_interp,exceptions,9
cps_interp,hold_slack_ns,0.010788
cps_interp,period_ns,0.943
cps_interp,power_mw,179.625
cps_interp,setup_slack_ns,0.033064
cps_interp,synth_cells,90547
cps_interp,timed_endpoints,132933
cps_interp,wire_length_um,576928
cps_interp-fast,bench_beats_per_kcycle,1000
cps_interp-fast,bench_bist_cycles,5126
cps_interp-fast,bench_cycles,5047
cps_interp-fast,bench_idle_tile_to_beat_cycles,35
cps_interp-fast,bench_small_beats_per_kcycle,667
cps_interp-fast,cell_area_um2,16344.7
cps_interp-fast,core_area_um2,44962.5
cps_interp-fast,die_area_um2,45902.2
cps_interp-fast,excepted_endpoints,0
cps_interp-fast,exceptions,9
cps_interp-fast,hold_slack_ns,0.011345
cps_interp-fast,period_ns,0.833
cps_interp-fast,power_mw,203.607
cps_interp-fast,setup_slack_ns,0.026732
cps_interp-fast,synth_cells,93352
cps_interp-fast,timed_endpoints,132953
cps_interp-fast,wire_length_um,588431
cps_interp-lowpower,bench_beats_per_kcycle,1000
cps_interp-lowpower,bench_bist_cycles,5126
cps_interp-lowpower,bench_cycles,5047
cps_interp-lowpower,bench_idle_tile_to_beat_cycles,35
cps_interp-lowpower,bench_small_beats_per_kcycle,667
cps_interp-lowpower,cell_area_um2,16195.3
cps_interp-lowpower,core_area_um2,44962.5
cps_interp-lowpower,die_area_um2,45902.2
cps_interp-lowpower,excepted_endpoints,0
cps_interp-lowpower,exceptions,9
cps_interp-lowpower,hold_slack_ns,0.010899
cps_interp-lowpower,period_ns,0.943
cps_interp-lowpower,power_mw,127.118
cps_interp-lowpower,setup_slack_ns,0.026763
cps_interp-lowpower,synth_cells,90696
cps_interp-lowpower,timed_endpoints,133046
cps_interp-lowpower,wire_length_um,580370
cps_interp-portrait,bench_beats_per_kcycle,1000
cps_interp-portrait,bench_bist_cycles,5126
cps_interp-portrait,bench_cycles,5047
cps_interp-portrait,bench_idle_tile_to_beat_cycles,35
cps_interp-portrait,bench_small_beats_per_kcycle,667
cps_interp-portrait,cell_area_um2,16347.3
cps_interp-portrait,core_area_um2,46121.4
cps_interp-portrait,die_area_um2,47075.5
cps_interp-portrait,excepted_endpoints,0
cps_interp-portrait,exceptions,9
cps_interp-portrait,hold_slack_ns,0.011157
cps_interp-portrait,period_ns,0.943
cps_interp-portrait,power_mw,128.368
cps_interp-portrait,setup_slack_ns,0.034058
cps_interp-portrait,synth_cells,90883
cps_interp-portrait,timed_endpoints,133474
cps_interp-portrait,wire_length_um,626957
cps_interp-rel11,bench_beats_per_kcycle,1000
cps_interp-rel11,bench_bist_cycles,5126
cps_interp-rel11,bench_cycles,5047
cps_interp-rel11,bench_idle_tile_to_beat_cycles,35
cps_interp-rel11,bench_small_beats_per_kcycle,667
cps_interp-rel11,cell_area_um2,16277.8
cps_interp-rel11,core_area_um2,44962.5
cps_interp-rel11,die_area_um2,45902.2
cps_interp-rel11,excepted_endpoints,0
cps_interp-rel11,exceptions,9
cps_interp-rel11,hold_slack_ns,0.010794
cps_interp-rel11,period_ns,0.943
cps_interp-rel11,power_mw,179.631
cps_interp-rel11,setup_slack_ns,0.033083
cps_interp-rel11,synth_cells,90489
cps_interp-rel11,timed_endpoints,132953
cps_interp-rel11,wire_length_um,577289
cps_interp-rel14,bench_beats_per_kcycle,1000
cps_interp-rel14,bench_bist_cycles,5126
cps_interp-rel14,bench_cycles,5047
cps_interp-rel14,bench_idle_tile_to_beat_cycles,35
cps_interp-rel14,bench_small_beats_per_kcycle,667
cps_interp-rel14,cell_area_um2,16367.4
cps_interp-rel14,core_area_um2,44962.5
cps_interp-rel14,die_area_um2,45902.2
cps_interp-rel14,excepted_endpoints,0
cps_interp-rel14,exceptions,9
cps_interp-rel14,hold_slack_ns,0.010895
cps_interp-rel14,period_ns,0.943
cps_interp-rel14,power_mw,127.403
cps_interp-rel14,setup_slack_ns,0.026765
cps_interp-rel14,synth_cells,90883
cps_interp-rel14,timed_endpoints,133477
cps_interp-rel14,wire_length_um,585026
cps_interp-spare,bench_beats_per_kcycle,1000
cps_interp-spare,bench_bist_cycles,5126
cps_interp-spare,bench_cycles,5047
cps_interp-spare,bench_idle_tile_to_beat_cycles,35
cps_interp-spare,bench_small_beats_per_kcycle,667
cps_interp-spare,cell_area_um2,16367.4
cps_interp-spare,core_area_um2,44962.5
cps_interp-spare,die_area_um2,45902.2
cps_interp-spare,excepted_endpoints,0
cps_interp-spare,exceptions,9
cps_interp-spare,hold_slack_ns,0.010895
cps_interp-spare,period_ns,0.943
cps_interp-spare,power_mw,127.399
cps_interp-spare,setup_slack_ns,0.026765
cps_interp-spare,synth_cells,90696
cps_interp-spare,timed_endpoints,133466
cps_interp-spare,wire_length_um,584761
