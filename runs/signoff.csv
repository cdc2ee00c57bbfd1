name,figure,value
jcu,bench_latency_cycles,18
jcu,bench_matrix_rate_msps,250
jcu,bench_workload_end_ns,13007.5
jcu,bench_workload_start_ns,2771.5
jcu,cell_area_um2,10053.2
jcu,core_area_um2,26323.8
jcu,die_area_um2,27048.9
jcu,excepted_endpoints,0
jcu,exceptions,2
jcu,hold_slack_ns,0.006334
jcu,period_ns,1
jcu,power_mw,39.1577
jcu,setup_slack_ns,0.000538
jcu,synth_cells,63227
jcu,timed_endpoints,35633
jcu,wire_length_um,368804
