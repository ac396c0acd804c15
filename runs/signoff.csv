name,figure,value
prach_fe,bench_drain_cycles,161762
prach_fe,cell_area_um2,7864.51
prach_fe,core_area_um2,64542.7
prach_fe,die_area_um2,66770.6
prach_fe,excepted_endpoints,188
prach_fe,exceptions,15
prach_fe,hold_slack_ns,0.011059
prach_fe,max_delays_ns,0.8
prach_fe,period_ns,0.8
prach_fe,power_mw,49.4392
prach_fe,setup_slack_ns,0.048387
prach_fe,synth_cells,39930
prach_fe,timed_endpoints,45424
prach_fe,wire_length_um,356947
prach_fe-eco1,bench_drain_cycles,161762
prach_fe-eco1,cell_area_um2,8489.96
prach_fe-eco1,core_area_um2,64542.7
prach_fe-eco1,die_area_um2,66770.6
prach_fe-eco1,excepted_endpoints,188
prach_fe-eco1,exceptions,15
prach_fe-eco1,hold_slack_ns,0.0131
prach_fe-eco1,max_delays_ns,0.889
prach_fe-eco1,period_ns,0.889
prach_fe-eco1,power_mw,47.907
prach_fe-eco1,setup_slack_ns,0.084713
prach_fe-eco1,synth_cells,39474
prach_fe-eco1,timed_endpoints,45448
prach_fe-eco1,wire_length_um,375415
prach_fe_compact,bench_drain_cycles,161762
prach_fe_compact,cell_area_um2,7866.36
prach_fe_compact,core_area_um2,56398.1
prach_fe_compact,die_area_um2,58502.2
prach_fe_compact,excepted_endpoints,188
prach_fe_compact,exceptions,15
prach_fe_compact,hold_slack_ns,0.009761
prach_fe_compact,max_delays_ns,0.8
prach_fe_compact,period_ns,0.8
prach_fe_compact,power_mw,50.0352
prach_fe_compact,setup_slack_ns,0.032703
prach_fe_compact,synth_cells,39930
prach_fe_compact,timed_endpoints,45424
prach_fe_compact,wire_length_um,363570
