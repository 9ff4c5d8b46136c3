name,figure,value
meltwater,bench_latency_margin_beats,41
meltwater,bench_quad_rate_pct,100
meltwater,cell_area_um2,5964.37
meltwater,core_area_um2,32439.2
meltwater,die_area_um2,34047.7
meltwater,excepted_endpoints,0
meltwater,exceptions,1
meltwater,hold_slack_ns,0.010685
meltwater,period_ns,0.941
meltwater,power_mw,55.0763
meltwater,setup_slack_ns,0.07156
meltwater,synth_cells,27958
meltwater,timed_endpoints,49499
meltwater,wire_length_um,287611
meltwater_1200mhz,bench_latency_margin_beats,41
meltwater_1200mhz,bench_quad_rate_pct,100
meltwater_1200mhz,cell_area_um2,6146.08
meltwater_1200mhz,core_area_um2,32439.2
meltwater_1200mhz,die_area_um2,34047.7
meltwater_1200mhz,excepted_endpoints,0
meltwater_1200mhz,exceptions,1
meltwater_1200mhz,hold_slack_ns,0.009987
meltwater_1200mhz,period_ns,0.833
meltwater_1200mhz,power_mw,61.166
meltwater_1200mhz,setup_slack_ns,0.025429
meltwater_1200mhz,synth_cells,28750
meltwater_1200mhz,timed_endpoints,49926
meltwater_1200mhz,wire_length_um,298197
meltwater_eco1,bench_latency_margin_beats,41
meltwater_eco1,bench_quad_rate_pct,100
meltwater_eco1,cell_area_um2,6024.21
meltwater_eco1,core_area_um2,32439.2
meltwater_eco1,die_area_um2,34047.7
meltwater_eco1,excepted_endpoints,0
meltwater_eco1,exceptions,1
meltwater_eco1,hold_slack_ns,0.009593
meltwater_eco1,period_ns,0.941
meltwater_eco1,power_mw,55.1578
meltwater_eco1,setup_slack_ns,0.057601
meltwater_eco1,synth_cells,28333
meltwater_eco1,timed_endpoints,49866
meltwater_eco1,wire_length_um,296389
meltwater_eco2,bench_latency_margin_beats,41
meltwater_eco2,bench_quad_rate_pct,100
meltwater_eco2,cell_area_um2,6124.74
meltwater_eco2,core_area_um2,32439.2
meltwater_eco2,die_area_um2,34047.7
meltwater_eco2,excepted_endpoints,0
meltwater_eco2,exceptions,1
meltwater_eco2,hold_slack_ns,0.010079
meltwater_eco2,period_ns,0.941
meltwater_eco2,power_mw,55.3102
meltwater_eco2,setup_slack_ns,0.050007
meltwater_eco2,synth_cells,28385
meltwater_eco2,timed_endpoints,49906
meltwater_eco2,wire_length_um,299478
meltwater_spares,bench_latency_margin_beats,41
meltwater_spares,bench_quad_rate_pct,100
meltwater_spares,cell_area_um2,6124.74
meltwater_spares,core_area_um2,32439.2
meltwater_spares,die_area_um2,34047.7
meltwater_spares,excepted_endpoints,0
meltwater_spares,exceptions,1
meltwater_spares,hold_slack_ns,0.010041
meltwater_spares,period_ns,0.941
meltwater_spares,power_mw,55.2855
meltwater_spares,setup_slack_ns,0.058185
meltwater_spares,synth_cells,28333
meltwater_spares,timed_endpoints,49866
meltwater_spares,wire_length_um,297635
meltwater_two_pass,bench_latency_margin_beats,46
meltwater_two_pass,bench_quad_rate_pct,100
meltwater_two_pass,cell_area_um2,4177.55
meltwater_two_pass,core_area_um2,19905.8
meltwater_two_pass,die_area_um2,21170.2
meltwater_two_pass,excepted_endpoints,0
meltwater_two_pass,exceptions,1
meltwater_two_pass,hold_slack_ns,0.011148
meltwater_two_pass,period_ns,0.941
meltwater_two_pass,power_mw,36.5114
meltwater_two_pass,setup_slack_ns,0.063364
meltwater_two_pass,synth_cells,21067
meltwater_two_pass,timed_endpoints,32502
meltwater_two_pass,wire_length_um,215492
