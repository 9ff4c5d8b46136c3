name,figure,value
meltwater,bench_latency_margin_beats,41
meltwater,bench_quad_rate_pct,100
meltwater,cell_area_um2,7204.44
meltwater,core_area_um2,32439.2
meltwater,die_area_um2,34047.7
meltwater,excepted_endpoints,0
meltwater,exceptions,1
meltwater,hold_slack_ns,0.008627
meltwater,period_ns,0.941
meltwater,power_mw,63.4061
meltwater,setup_slack_ns,0.048356
meltwater,synth_cells,39587
meltwater,timed_endpoints,48648
meltwater,wire_length_um,340352
