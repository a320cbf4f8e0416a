name,figure,value
oatmeal_stb,bench_drain_per_kcycle,1000
oatmeal_stb,bench_fwd_latency_cycles,5
oatmeal_stb,cell_area_um2,13472.7
oatmeal_stb,core_area_um2,26433.7
oatmeal_stb,die_area_um2,27898.2
oatmeal_stb,excepted_endpoints,292
oatmeal_stb,exceptions,15
oatmeal_stb,hold_slack_ns,0.010198
oatmeal_stb,max_delays_ns,0.9
oatmeal_stb,period_ns,0.9
oatmeal_stb,power_mw,103.988
oatmeal_stb,setup_slack_ns,0.023715
oatmeal_stb,synth_cells,78922
oatmeal_stb,timed_endpoints,71498
oatmeal_stb,wire_length_um,854556
