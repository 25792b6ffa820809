name,figure,value
wigeon,bench_fullload_end_ns,2.20095e+06
wigeon,bench_fullload_start_ns,2.15284e+06
wigeon,bench_idle_end_ns,2.00306e+06
wigeon,bench_idle_start_ns,1.80306e+06
wigeon,bench_loop_cycles,694
wigeon,bench_partial_end_ns,2.15039e+06
wigeon,bench_partial_start_ns,2.05042e+06
wigeon,bench_workload_end_ns,2.15039e+06
wigeon,bench_workload_start_ns,2.05042e+06
wigeon,cell_area_um2,794896
wigeon,core_area_um2,1.79073e+06
wigeon,die_area_um2,4.84e+06
wigeon,excepted_endpoints,22277
wigeon,exceptions,51
wigeon,hold_slack_ns,0.021188
wigeon,max_delays_ns,8.695
wigeon,multicycles,28
wigeon,period_ns,8.695
wigeon,power_mw,23.1815
wigeon,setup_slack_ns,0.022304
wigeon,synth_cells,51133
wigeon,timed_endpoints,42240
wigeon,wire_length_um,3.11269e+06
