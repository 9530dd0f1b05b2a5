name,figure,value
oneonta-func,bench_corr_cycles,14
oneonta-func,bench_dropped_samples,0
oneonta-func,bench_loop_cycles,42
oneonta-func,bench_sample_rate_msps,12.8163
oneonta-func,cell_area_um2,1.87213e+06
oneonta-func,core_area_um2,4.67027e+06
oneonta-func,die_area_um2,8.08265e+06
oneonta-func,excepted_endpoints,1234
oneonta-func,exceptions,16
oneonta-func,hold_slack_ns,0.083027
oneonta-func,max_delays_ns,8.68
oneonta-func,period_ns,8.68
oneonta-func,power_mw,98.3246
oneonta-func,setup_slack_ns,1.10791
oneonta-func,synth_cells,84793
oneonta-func,timed_endpoints,124544
oneonta-func,wire_length_um,5.49929e+06
oneonta-shift,bench_corr_cycles,14
oneonta-shift,bench_dropped_samples,0
oneonta-shift,bench_loop_cycles,42
oneonta-shift,bench_sample_rate_msps,12.8163
oneonta-shift,cell_area_um2,1.87213e+06
oneonta-shift,core_area_um2,4.67027e+06
oneonta-shift,die_area_um2,8.08265e+06
oneonta-shift,excepted_endpoints,1234
oneonta-shift,exceptions,16
oneonta-shift,hold_slack_ns,0.083027
oneonta-shift,max_delays_ns,8.68
oneonta-shift,period_ns,8.68
oneonta-shift,power_mw,29.6254
oneonta-shift,setup_slack_ns,1.10791
oneonta-shift,synth_cells,84793
oneonta-shift,timed_endpoints,124544
oneonta-shift,wire_length_um,5.49929e+06
