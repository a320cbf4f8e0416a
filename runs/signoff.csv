name,figure,value
oatmeal_stb,bench_drain_per_kcycle,1000
oatmeal_stb,bench_fwd_latency_cycles,5
oatmeal_stb,cell_area_um2,13531
oatmeal_stb,core_area_um2,26649.3
oatmeal_stb,die_area_um2,28119.7
oatmeal_stb,excepted_endpoints,296
oatmeal_stb,exceptions,17
oatmeal_stb,hold_slack_ns,0.007991
oatmeal_stb,max_delays_ns,0.9
oatmeal_stb,period_ns,0.9
oatmeal_stb,power_mw,103.719
oatmeal_stb,setup_slack_ns,0.069609
oatmeal_stb,synth_cells,79111
oatmeal_stb,timed_endpoints,71506
oatmeal_stb,wire_length_um,859927
oatmeal_stb_1g2,bench_drain_per_kcycle,1000
oatmeal_stb_1g2,bench_flush_drain_per_kcycle,1000
oatmeal_stb_1g2,bench_flush_ready_cycles,44
oatmeal_stb_1g2,bench_fwd_latency_cycles,5
oatmeal_stb_1g2,cell_area_um2,13489
oatmeal_stb_1g2,core_area_um2,26649.3
oatmeal_stb_1g2,die_area_um2,28119.7
oatmeal_stb_1g2,excepted_endpoints,296
oatmeal_stb_1g2,exceptions,17
oatmeal_stb_1g2,hold_slack_ns,0.009451
oatmeal_stb_1g2,max_delays_ns,0.833
oatmeal_stb_1g2,period_ns,0.833
oatmeal_stb_1g2,power_mw,109.153
oatmeal_stb_1g2,setup_slack_ns,0.036329
oatmeal_stb_1g2,synth_cells,79244
oatmeal_stb_1g2,timed_endpoints,71646
oatmeal_stb_1g2,wire_length_um,845412
oatmeal_stb_eco,bench_drain_per_kcycle,1000
oatmeal_stb_eco,bench_fwd_latency_cycles,5
oatmeal_stb_eco,cell_area_um2,13531.1
oatmeal_stb_eco,core_area_um2,26649.3
oatmeal_stb_eco,die_area_um2,28119.7
oatmeal_stb_eco,eco_changed_pct,1.1263
oatmeal_stb_eco,excepted_endpoints,296
oatmeal_stb_eco,exceptions,17
oatmeal_stb_eco,hold_slack_ns,0.010564
oatmeal_stb_eco,max_delays_ns,0.9
oatmeal_stb_eco,period_ns,0.9
oatmeal_stb_eco,power_mw,104.12
oatmeal_stb_eco,setup_slack_ns,0.044288
oatmeal_stb_eco,synth_cells,79111
oatmeal_stb_eco,timed_endpoints,71506
oatmeal_stb_eco,wire_length_um,859962
oatmeal_stb_flush,bench_drain_per_kcycle,1000
oatmeal_stb_flush,bench_flush_drain_per_kcycle,1000
oatmeal_stb_flush,bench_flush_ready_cycles,42
oatmeal_stb_flush,bench_fwd_latency_cycles,5
oatmeal_stb_flush,cell_area_um2,13563.2
oatmeal_stb_flush,core_area_um2,26649.3
oatmeal_stb_flush,die_area_um2,28119.7
oatmeal_stb_flush,excepted_endpoints,296
oatmeal_stb_flush,exceptions,17
oatmeal_stb_flush,flush_changed_pct,0.270009
oatmeal_stb_flush,hold_slack_ns,0.010559
oatmeal_stb_flush,max_delays_ns,0.9
oatmeal_stb_flush,period_ns,0.9
oatmeal_stb_flush,power_mw,104.218
oatmeal_stb_flush,setup_slack_ns,0.039823
oatmeal_stb_flush,synth_cells,79386
oatmeal_stb_flush,timed_endpoints,71646
oatmeal_stb_flush,wire_length_um,863732
oatmeal_stb_metal,bench_drain_per_kcycle,1000
oatmeal_stb_metal,bench_flush_drain_per_kcycle,1000
oatmeal_stb_metal,bench_flush_ready_cycles,44
oatmeal_stb_metal,bench_fwd_latency_cycles,5
oatmeal_stb_metal,cell_area_um2,13619.6
oatmeal_stb_metal,core_area_um2,26649.3
oatmeal_stb_metal,die_area_um2,28119.7
oatmeal_stb_metal,excepted_endpoints,296
oatmeal_stb_metal,exceptions,17
oatmeal_stb_metal,hold_slack_ns,0.009165
oatmeal_stb_metal,max_delays_ns,0.833
oatmeal_stb_metal,period_ns,0.833
oatmeal_stb_metal,power_mw,109.507
oatmeal_stb_metal,setup_slack_ns,0.031424
oatmeal_stb_metal,synth_cells,79760
oatmeal_stb_metal,timed_endpoints,71746
oatmeal_stb_metal,wire_length_um,855832
oatmeal_stb_retire,bench_drain_per_kcycle,1000
oatmeal_stb_retire,bench_flush_drain_per_kcycle,1000
oatmeal_stb_retire,bench_flush_ready_cycles,48
oatmeal_stb_retire,bench_fwd_latency_cycles,5
oatmeal_stb_retire,cell_area_um2,13537.4
oatmeal_stb_retire,core_area_um2,26649.3
oatmeal_stb_retire,die_area_um2,28119.7
oatmeal_stb_retire,excepted_endpoints,296
oatmeal_stb_retire,exceptions,17
oatmeal_stb_retire,hold_slack_ns,0.011109
oatmeal_stb_retire,max_delays_ns,0.833
oatmeal_stb_retire,period_ns,0.833
oatmeal_stb_retire,power_mw,109.411
oatmeal_stb_retire,setup_slack_ns,0.038591
oatmeal_stb_retire,synth_cells,79209
oatmeal_stb_retire,timed_endpoints,88778
oatmeal_stb_retire,wire_length_um,854253
oatmeal_stb_spare,bench_drain_per_kcycle,1000
oatmeal_stb_spare,bench_flush_drain_per_kcycle,1000
oatmeal_stb_spare,bench_flush_ready_cycles,44
oatmeal_stb_spare,bench_fwd_latency_cycles,5
oatmeal_stb_spare,cell_area_um2,13619.6
oatmeal_stb_spare,core_area_um2,26649.3
oatmeal_stb_spare,die_area_um2,28119.7
oatmeal_stb_spare,excepted_endpoints,296
oatmeal_stb_spare,exceptions,17
oatmeal_stb_spare,hold_slack_ns,0.009165
oatmeal_stb_spare,max_delays_ns,0.833
oatmeal_stb_spare,period_ns,0.833
oatmeal_stb_spare,power_mw,109.507
oatmeal_stb_spare,setup_slack_ns,0.031423
oatmeal_stb_spare,synth_cells,79244
oatmeal_stb_spare,timed_endpoints,71746
oatmeal_stb_spare,wire_length_um,855803
