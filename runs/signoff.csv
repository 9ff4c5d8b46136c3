name,figure,value
meltwater,bench_latency_margin_beats,41
meltwater,bench_quad_rate_pct,100
meltwater,cell_area_um2,5985.5
meltwater,core_area_um2,32439.2
meltwater,die_area_um2,34047.7
meltwater,excepted_endpoints,0
meltwater,exceptions,1
meltwater,hold_slack_ns,0.010539
meltwater,period_ns,0.941
meltwater,power_mw,55.2791
meltwater,setup_slack_ns,0.048657
meltwater,synth_cells,28015
meltwater,timed_endpoints,49499
meltwater,wire_length_um,291902
