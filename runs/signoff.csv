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
meltwater_1200mhz,bench_latency_margin_beats,41
meltwater_1200mhz,bench_quad_rate_pct,100
meltwater_1200mhz,cell_area_um2,6133.95
meltwater_1200mhz,core_area_um2,32439.2
meltwater_1200mhz,die_area_um2,34047.7
meltwater_1200mhz,excepted_endpoints,0
meltwater_1200mhz,exceptions,1
meltwater_1200mhz,hold_slack_ns,0.010339
meltwater_1200mhz,period_ns,0.833
meltwater_1200mhz,power_mw,61.048
meltwater_1200mhz,setup_slack_ns,0.024508
meltwater_1200mhz,synth_cells,28871
meltwater_1200mhz,timed_endpoints,49926
meltwater_1200mhz,wire_length_um,292888
meltwater_eco1,bench_latency_margin_beats,41
meltwater_eco1,bench_quad_rate_pct,100
meltwater_eco1,cell_area_um2,6051.95
meltwater_eco1,core_area_um2,32439.2
meltwater_eco1,die_area_um2,34047.7
meltwater_eco1,excepted_endpoints,0
meltwater_eco1,exceptions,1
meltwater_eco1,hold_slack_ns,0.010545
meltwater_eco1,period_ns,0.941
meltwater_eco1,power_mw,55.3712
meltwater_eco1,setup_slack_ns,0.048657
meltwater_eco1,synth_cells,28361
meltwater_eco1,timed_endpoints,49866
meltwater_eco1,wire_length_um,301133
meltwater_eco2,bench_latency_margin_beats,41
meltwater_eco2,bench_quad_rate_pct,100
meltwater_eco2,cell_area_um2,6152.48
meltwater_eco2,core_area_um2,32439.2
meltwater_eco2,die_area_um2,34047.7
meltwater_eco2,excepted_endpoints,0
meltwater_eco2,exceptions,1
meltwater_eco2,hold_slack_ns,0.009821
meltwater_eco2,period_ns,0.941
meltwater_eco2,power_mw,55.5207
meltwater_eco2,setup_slack_ns,0.048663
meltwater_eco2,synth_cells,28354
meltwater_eco2,timed_endpoints,49906
meltwater_eco2,wire_length_um,304118
meltwater_spares,bench_latency_margin_beats,41
meltwater_spares,bench_quad_rate_pct,100
meltwater_spares,cell_area_um2,6152.48
meltwater_spares,core_area_um2,32439.2
meltwater_spares,die_area_um2,34047.7
meltwater_spares,excepted_endpoints,0
meltwater_spares,exceptions,1
meltwater_spares,hold_slack_ns,0.009804
meltwater_spares,period_ns,0.941
meltwater_spares,power_mw,55.4956
meltwater_spares,setup_slack_ns,0.048663
meltwater_spares,synth_cells,28361
meltwater_spares,timed_endpoints,49866
meltwater_spares,wire_length_um,302400
meltwater_two_pass,bench_latency_margin_beats,46
meltwater_two_pass,bench_quad_rate_pct,100
meltwater_two_pass,cell_area_um2,4191.75
meltwater_two_pass,core_area_um2,19905.8
meltwater_two_pass,die_area_um2,21170.2
meltwater_two_pass,excepted_endpoints,0
meltwater_two_pass,exceptions,1
meltwater_two_pass,hold_slack_ns,0.010922
meltwater_two_pass,period_ns,0.941
meltwater_two_pass,power_mw,36.5393
meltwater_two_pass,setup_slack_ns,0.05109
meltwater_two_pass,synth_cells,21055
meltwater_two_pass,timed_endpoints,32502
meltwater_two_pass,wire_length_um,215409
