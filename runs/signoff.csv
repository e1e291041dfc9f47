name,figure,value
epd_quad,bench_cycles,3415
epd_quad,bench_cycles_per_record,6
epd_quad,bench_edges_per_kcycle,8008
epd_quad,bench_latency_cycles,10
epd_quad,bench_workload_end_ns,23880
epd_quad,bench_workload_start_ns,9281
epd_quad,cell_area_um2,269810
epd_quad,core_area_um2,1.19206e+06
epd_quad,die_area_um2,1.22059e+06
epd_quad,excepted_endpoints,4
epd_quad,exceptions,6
epd_quad,hold_slack_ns,0.047041
epd_quad,period_ns,7.5
epd_quad,power_mw,30.5552
epd_quad,setup_slack_ns,0.548425
epd_quad,synth_cells,11014
epd_quad,timed_endpoints,10628
epd_quad,wire_length_um,834777
