name,figure,value
ebp,bench_cycles,31932
ebp,bench_hit_rate,0.8
ebp,bench_rows_per_cycle,0.8334
ebp,bench_window_end_ns,29741
ebp,bench_window_start_ns,1933
ebp,cell_area_um2,9954.28
ebp,core_area_um2,32108.7
ebp,die_area_um2,33685.6
ebp,excepted_endpoints,0
ebp,exceptions,1
ebp,hold_slack_ns,0.008264
ebp,period_ns,0.943
ebp,power_mw,84.4761
ebp,setup_slack_ns,0.02529
ebp,synth_cells,62407
ebp,timed_endpoints,60971
ebp,wire_length_um,578407
