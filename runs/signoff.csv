name,figure,value
ulcl,bench_cycles,3708
ulcl,bench_header_interval_cycles,2
ulcl,bench_latency_cycles,18
ulcl,bench_workload_end_ns,3540
ulcl,bench_workload_start_ns,2722
ulcl,cell_area_um2,13796.2
ulcl,core_area_um2,119863
ulcl,die_area_um2,122934
ulcl,excepted_endpoints,6
ulcl,exceptions,2
ulcl,hold_slack_ns,0.010964
ulcl,period_ns,1
ulcl,power_mw,167.849
ulcl,setup_slack_ns,0.00314
ulcl,synth_cells,84191
ulcl,timed_endpoints,88457
ulcl,wire_length_um,1.33442e+06
