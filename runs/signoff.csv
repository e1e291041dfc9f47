name,figure,value
epd_quad,bench_cycles,3415
epd_quad,bench_cycles_per_record,6
epd_quad,bench_edges_per_kcycle,8008
epd_quad,bench_latency_cycles,10
epd_quad,bench_workload_end_ns,23880
epd_quad,bench_workload_start_ns,9281
epd_quad,cell_area_um2,272000
epd_quad,core_area_um2,1.19206e+06
epd_quad,die_area_um2,1.22059e+06
epd_quad,excepted_endpoints,4
epd_quad,exceptions,6
epd_quad,hold_slack_ns,0.058902
epd_quad,period_ns,7.5
epd_quad,power_mw,30.9518
epd_quad,setup_slack_ns,0.672911
epd_quad,synth_cells,11014
epd_quad,timed_endpoints,10628
epd_quad,wire_length_um,850362
epd_quad_13,bench_cycles,3415
epd_quad_13,bench_cycles_per_record,6
epd_quad_13,bench_edges_per_kcycle,8008
epd_quad_13,bench_latency_cycles,10
epd_quad_13,bench_workload_end_ns,23880
epd_quad_13,bench_workload_start_ns,9281
epd_quad_13,cell_area_um2,275542
epd_quad_13,core_area_um2,1.19206e+06
epd_quad_13,die_area_um2,1.22059e+06
epd_quad_13,excepted_endpoints,4
epd_quad_13,exceptions,6
epd_quad_13,hold_slack_ns,0.02775
epd_quad_13,period_ns,7.5
epd_quad_13,power_mw,31.2822
epd_quad_13,setup_slack_ns,0.677638
epd_quad_13,synth_cells,11014
epd_quad_13,timed_endpoints,10636
epd_quad_13,wire_length_um,861146
epd_quad_150,bench_cycles,3415
epd_quad_150,bench_cycles_per_record,6
epd_quad_150,bench_edges_per_kcycle,8000
epd_quad_150,bench_latency_cycles,10
epd_quad_150,bench_workload_end_ns,21224
epd_quad_150,bench_workload_start_ns,8249
epd_quad_150,cell_area_um2,273936
epd_quad_150,core_area_um2,1.19206e+06
epd_quad_150,die_area_um2,1.22059e+06
epd_quad_150,excepted_endpoints,4
epd_quad_150,exceptions,6
epd_quad_150,hold_slack_ns,0.057557
epd_quad_150,period_ns,6.6665
epd_quad_150,power_mw,35.5179
epd_quad_150,setup_slack_ns,0.261422
epd_quad_150,synth_cells,11075
epd_quad_150,timed_endpoints,10628
epd_quad_150,wire_length_um,891935
esraj_epd,bench_cycles,3415
esraj_epd,bench_cycles_per_record,6
esraj_epd,bench_edges_per_kcycle,8008
esraj_epd,bench_latency_cycles,10
esraj_epd,bench_workload_end_ns,23880
esraj_epd,bench_workload_start_ns,9281
esraj_epd,cell_area_um2,236075
esraj_epd,core_area_um2,6.38925e+06
esraj_epd,die_area_um2,6.61689e+06
esraj_epd,die_aspect,1.59402
esraj_epd,excepted_endpoints,176
esraj_epd,exceptions,14
esraj_epd,hold_slack_ns,0.070458
esraj_epd,max_delays_ns,7.5
esraj_epd,period_ns,7.5
esraj_epd,power_mw,148.013
esraj_epd,setup_slack_ns,0.325933
esraj_epd,synth_cells,8559
esraj_epd,timed_endpoints,10214
esraj_epd,wire_length_um,1.5295e+06
esraj_epd_13,bench_cycles,3415
esraj_epd_13,bench_cycles_per_record,6
esraj_epd_13,bench_edges_per_kcycle,8008
esraj_epd_13,bench_latency_cycles,10
esraj_epd_13,bench_workload_end_ns,23880
esraj_epd_13,bench_workload_start_ns,9281
esraj_epd_13,cell_area_um2,254143
esraj_epd_13,core_area_um2,6.38925e+06
esraj_epd_13,die_area_um2,6.61689e+06
esraj_epd_13,die_aspect,1.59402
esraj_epd_13,excepted_endpoints,178
esraj_epd_13,exceptions,14
esraj_epd_13,hold_slack_ns,0.063294
esraj_epd_13,max_delays_ns,7.5
esraj_epd_13,period_ns,7.5
esraj_epd_13,power_mw,151.517
esraj_epd_13,setup_slack_ns,0.047442
esraj_epd_13,synth_cells,8752
esraj_epd_13,timed_endpoints,10408
esraj_epd_13,wire_length_um,1.60663e+06
esraj_epd_150,bench_cycles,3415
esraj_epd_150,bench_cycles_per_record,6
esraj_epd_150,bench_edges_per_kcycle,8000
esraj_epd_150,bench_latency_cycles,10
esraj_epd_150,bench_workload_end_ns,21224
esraj_epd_150,bench_workload_start_ns,8249
esraj_epd_150,cell_area_um2,243055
esraj_epd_150,core_area_um2,6.38925e+06
esraj_epd_150,die_area_um2,6.61689e+06
esraj_epd_150,die_aspect,1.59402
esraj_epd_150,excepted_endpoints,178
esraj_epd_150,exceptions,14
esraj_epd_150,hold_slack_ns,0.086703
esraj_epd_150,max_delays_ns,6.6665
esraj_epd_150,period_ns,6.6665
esraj_epd_150,power_mw,168.582
esraj_epd_150,setup_slack_ns,0.048129
esraj_epd_150,synth_cells,9043
esraj_epd_150,timed_endpoints,10314
esraj_epd_150,wire_length_um,1.54431e+06
esraj_epd_eco,bench_cycles,3415
esraj_epd_eco,bench_cycles_per_record,6
esraj_epd_eco,bench_edges_per_kcycle,8008
esraj_epd_eco,bench_latency_cycles,10
esraj_epd_eco,bench_workload_end_ns,23880
esraj_epd_eco,bench_workload_start_ns,9281
esraj_epd_eco,cell_area_um2,239777
esraj_epd_eco,core_area_um2,6.38925e+06
esraj_epd_eco,die_area_um2,6.61689e+06
esraj_epd_eco,die_aspect,1.59402
esraj_epd_eco,excepted_endpoints,176
esraj_epd_eco,exceptions,14
esraj_epd_eco,hold_slack_ns,0.070527
esraj_epd_eco,max_delays_ns,7.5
esraj_epd_eco,period_ns,7.5
esraj_epd_eco,power_mw,148.143
esraj_epd_eco,setup_slack_ns,0.225456
esraj_epd_eco,synth_cells,8684
esraj_epd_eco,timed_endpoints,10277
esraj_epd_eco,wire_length_um,1.55579e+06
esraj_epd_eco12,bench_cycles,3415
esraj_epd_eco12,bench_cycles_per_record,6
esraj_epd_eco12,bench_edges_per_kcycle,8008
esraj_epd_eco12,bench_latency_cycles,10
esraj_epd_eco12,bench_workload_end_ns,23880
esraj_epd_eco12,bench_workload_start_ns,9281
esraj_epd_eco12,cell_area_um2,242188
esraj_epd_eco12,core_area_um2,6.38925e+06
esraj_epd_eco12,die_area_um2,6.61689e+06
esraj_epd_eco12,die_aspect,1.59402
esraj_epd_eco12,excepted_endpoints,176
esraj_epd_eco12,exceptions,14
esraj_epd_eco12,hold_slack_ns,0.068848
esraj_epd_eco12,max_delays_ns,7.5
esraj_epd_eco12,period_ns,7.5
esraj_epd_eco12,power_mw,148.515
esraj_epd_eco12,setup_slack_ns,0.075418
esraj_epd_eco12,synth_cells,8752
esraj_epd_eco12,timed_endpoints,10309
esraj_epd_eco12,wire_length_um,1.57919e+06
esraj_epd_eco131,bench_cycles,3415
esraj_epd_eco131,bench_cycles_per_record,6
esraj_epd_eco131,bench_edges_per_kcycle,8008
esraj_epd_eco131,bench_latency_cycles,10
esraj_epd_eco131,bench_workload_end_ns,23880
esraj_epd_eco131,bench_workload_start_ns,9281
esraj_epd_eco131,cell_area_um2,254143
esraj_epd_eco131,core_area_um2,6.38925e+06
esraj_epd_eco131,die_area_um2,6.61689e+06
esraj_epd_eco131,die_aspect,1.59402
esraj_epd_eco131,excepted_endpoints,178
esraj_epd_eco131,exceptions,14
esraj_epd_eco131,hold_slack_ns,0.063287
esraj_epd_eco131,max_delays_ns,7.5
esraj_epd_eco131,period_ns,7.5
esraj_epd_eco131,power_mw,151.527
esraj_epd_eco131,setup_slack_ns,0.05236
esraj_epd_eco131,synth_cells,8752
esraj_epd_eco131,timed_endpoints,10413
esraj_epd_eco131,wire_length_um,1.6096e+06
esraj_epd_eco132,bench_cycles,3415
esraj_epd_eco132,bench_cycles_per_record,6
esraj_epd_eco132,bench_edges_per_kcycle,8008
esraj_epd_eco132,bench_latency_cycles,10
esraj_epd_eco132,bench_workload_end_ns,23880
esraj_epd_eco132,bench_workload_start_ns,9281
esraj_epd_eco132,cell_area_um2,254689
esraj_epd_eco132,core_area_um2,6.38925e+06
esraj_epd_eco132,die_area_um2,6.61689e+06
esraj_epd_eco132,die_aspect,1.59402
esraj_epd_eco132,excepted_endpoints,178
esraj_epd_eco132,exceptions,14
esraj_epd_eco132,hold_slack_ns,0.063285
esraj_epd_eco132,max_delays_ns,7.5
esraj_epd_eco132,period_ns,7.5
esraj_epd_eco132,power_mw,151.556
esraj_epd_eco132,setup_slack_ns,0.052305
esraj_epd_eco132,synth_cells,8799
esraj_epd_eco132,timed_endpoints,10421
esraj_epd_eco132,wire_length_um,1.6115e+06
esraj_epd_eco150,bench_cycles,3415
esraj_epd_eco150,bench_cycles_per_record,6
esraj_epd_eco150,bench_edges_per_kcycle,8000
esraj_epd_eco150,bench_latency_cycles,10
esraj_epd_eco150,bench_workload_end_ns,21224
esraj_epd_eco150,bench_workload_start_ns,8249
esraj_epd_eco150,cell_area_um2,243246
esraj_epd_eco150,core_area_um2,6.38925e+06
esraj_epd_eco150,die_area_um2,6.61689e+06
esraj_epd_eco150,die_aspect,1.59402
esraj_epd_eco150,excepted_endpoints,178
esraj_epd_eco150,exceptions,14
esraj_epd_eco150,hold_slack_ns,0.086778
esraj_epd_eco150,max_delays_ns,6.6665
esraj_epd_eco150,period_ns,6.6665
esraj_epd_eco150,power_mw,168.621
esraj_epd_eco150,setup_slack_ns,0.044498
esraj_epd_eco150,synth_cells,8778
esraj_epd_eco150,timed_endpoints,10322
esraj_epd_eco150,wire_length_um,1.54559e+06
