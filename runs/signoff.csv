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
oneonta_1_1-func,bench_corr_cycles,14
oneonta_1_1-func,bench_dropped_samples,0
oneonta_1_1-func,bench_loop_cycles,42
oneonta_1_1-func,bench_sample_rate_msps,12.8163
oneonta_1_1-func,cell_area_um2,1.87335e+06
oneonta_1_1-func,core_area_um2,4.67027e+06
oneonta_1_1-func,die_area_um2,8.08265e+06
oneonta_1_1-func,excepted_endpoints,1234
oneonta_1_1-func,exceptions,16
oneonta_1_1-func,hold_slack_ns,0.083027
oneonta_1_1-func,max_delays_ns,8.68
oneonta_1_1-func,period_ns,8.68
oneonta_1_1-func,power_mw,98.3778
oneonta_1_1-func,setup_slack_ns,1.10816
oneonta_1_1-func,synth_cells,84810
oneonta_1_1-func,timed_endpoints,124616
oneonta_1_1-func,wire_length_um,5.51361e+06
oneonta_1_1-shift,bench_corr_cycles,14
oneonta_1_1-shift,bench_dropped_samples,0
oneonta_1_1-shift,bench_loop_cycles,42
oneonta_1_1-shift,bench_sample_rate_msps,12.8163
oneonta_1_1-shift,cell_area_um2,1.87335e+06
oneonta_1_1-shift,core_area_um2,4.67027e+06
oneonta_1_1-shift,die_area_um2,8.08265e+06
oneonta_1_1-shift,excepted_endpoints,1234
oneonta_1_1-shift,exceptions,16
oneonta_1_1-shift,hold_slack_ns,0.083027
oneonta_1_1-shift,max_delays_ns,8.68
oneonta_1_1-shift,period_ns,8.68
oneonta_1_1-shift,power_mw,29.6369
oneonta_1_1-shift,setup_slack_ns,1.10816
oneonta_1_1-shift,synth_cells,84810
oneonta_1_1-shift,timed_endpoints,124616
oneonta_1_1-shift,wire_length_um,5.51361e+06
oneonta_1_1-shift_cycles,power_mw,69.5131
oneonta_1_2-func,bench_corr_cycles,14
oneonta_1_2-func,bench_dropped_samples,0
oneonta_1_2-func,bench_loop_cycles,42
oneonta_1_2-func,bench_sample_rate_msps,12.8163
oneonta_1_2-func,cell_area_um2,1.73718e+06
oneonta_1_2-func,core_area_um2,4.67027e+06
oneonta_1_2-func,die_area_um2,8.08265e+06
oneonta_1_2-func,excepted_endpoints,828
oneonta_1_2-func,exceptions,15
oneonta_1_2-func,hold_slack_ns,0.057041
oneonta_1_2-func,max_delays_ns,8.68
oneonta_1_2-func,period_ns,8.68
oneonta_1_2-func,power_mw,41.0567
oneonta_1_2-func,setup_slack_ns,1.14456
oneonta_1_2-func,synth_cells,69939
oneonta_1_2-func,timed_endpoints,144901
oneonta_1_2-func,wire_length_um,4.99498e+06
oneonta_1_2-shift_cycles,bench_corr_cycles,14
oneonta_1_2-shift_cycles,bench_dropped_samples,0
oneonta_1_2-shift_cycles,bench_loop_cycles,42
oneonta_1_2-shift_cycles,bench_sample_rate_msps,12.8163
oneonta_1_2-shift_cycles,cell_area_um2,1.73718e+06
oneonta_1_2-shift_cycles,core_area_um2,4.67027e+06
oneonta_1_2-shift_cycles,die_area_um2,8.08265e+06
oneonta_1_2-shift_cycles,excepted_endpoints,828
oneonta_1_2-shift_cycles,exceptions,15
oneonta_1_2-shift_cycles,hold_slack_ns,0.057041
oneonta_1_2-shift_cycles,max_delays_ns,8.68
oneonta_1_2-shift_cycles,period_ns,8.68
oneonta_1_2-shift_cycles,power_mw,66.3921
oneonta_1_2-shift_cycles,setup_slack_ns,1.14456
oneonta_1_2-shift_cycles,synth_cells,69939
oneonta_1_2-shift_cycles,timed_endpoints,144901
oneonta_1_2-shift_cycles,wire_length_um,4.99498e+06
oneonta_1_3-func,bench_corr_cycles,14
oneonta_1_3-func,bench_dropped_samples,0
oneonta_1_3-func,bench_loop_cycles,42
oneonta_1_3-func,bench_sample_rate_msps,12.8163
oneonta_1_3-func,cell_area_um2,1.76548e+06
oneonta_1_3-func,core_area_um2,4.67027e+06
oneonta_1_3-func,die_area_um2,8.08265e+06
oneonta_1_3-func,excepted_endpoints,780
oneonta_1_3-func,exceptions,15
oneonta_1_3-func,hold_slack_ns,0.055619
oneonta_1_3-func,max_delays_ns,8.68
oneonta_1_3-func,period_ns,8.68
oneonta_1_3-func,power_mw,42.0867
oneonta_1_3-func,setup_slack_ns,1.20828
oneonta_1_3-func,synth_cells,70912
oneonta_1_3-func,timed_endpoints,146930
oneonta_1_3-func,wire_length_um,5.17821e+06
oneonta_1_3-shift_cycles,bench_corr_cycles,14
oneonta_1_3-shift_cycles,bench_dropped_samples,0
oneonta_1_3-shift_cycles,bench_loop_cycles,42
oneonta_1_3-shift_cycles,bench_sample_rate_msps,12.8163
oneonta_1_3-shift_cycles,cell_area_um2,1.76548e+06
oneonta_1_3-shift_cycles,core_area_um2,4.67027e+06
oneonta_1_3-shift_cycles,die_area_um2,8.08265e+06
oneonta_1_3-shift_cycles,excepted_endpoints,780
oneonta_1_3-shift_cycles,exceptions,15
oneonta_1_3-shift_cycles,hold_slack_ns,0.055619
oneonta_1_3-shift_cycles,max_delays_ns,8.68
oneonta_1_3-shift_cycles,period_ns,8.68
oneonta_1_3-shift_cycles,power_mw,66.8618
oneonta_1_3-shift_cycles,setup_slack_ns,1.20828
oneonta_1_3-shift_cycles,synth_cells,70912
oneonta_1_3-shift_cycles,timed_endpoints,146930
oneonta_1_3-shift_cycles,wire_length_um,5.17821e+06
oneonta_1_4-func,bench_corr_cycles,14
oneonta_1_4-func,bench_dropped_samples,0
oneonta_1_4-func,bench_loop_cycles,42
oneonta_1_4-func,bench_sample_rate_msps,12.8163
oneonta_1_4-func,cell_area_um2,1.77808e+06
oneonta_1_4-func,core_area_um2,4.67027e+06
oneonta_1_4-func,die_area_um2,8.08265e+06
oneonta_1_4-func,excepted_endpoints,672
oneonta_1_4-func,exceptions,15
oneonta_1_4-func,hold_slack_ns,0.043754
oneonta_1_4-func,max_delays_ns,8.68
oneonta_1_4-func,period_ns,8.68
oneonta_1_4-func,power_mw,41.7224
oneonta_1_4-func,setup_slack_ns,1.12874
oneonta_1_4-func,synth_cells,71455
oneonta_1_4-func,timed_endpoints,147528
oneonta_1_4-func,wire_length_um,5.2014e+06
oneonta_1_4-shift_cycles,bench_corr_cycles,14
oneonta_1_4-shift_cycles,bench_dropped_samples,0
oneonta_1_4-shift_cycles,bench_loop_cycles,42
oneonta_1_4-shift_cycles,bench_sample_rate_msps,12.8163
oneonta_1_4-shift_cycles,cell_area_um2,1.77808e+06
oneonta_1_4-shift_cycles,core_area_um2,4.67027e+06
oneonta_1_4-shift_cycles,die_area_um2,8.08265e+06
oneonta_1_4-shift_cycles,excepted_endpoints,672
oneonta_1_4-shift_cycles,exceptions,15
oneonta_1_4-shift_cycles,hold_slack_ns,0.043754
oneonta_1_4-shift_cycles,max_delays_ns,8.68
oneonta_1_4-shift_cycles,period_ns,8.68
oneonta_1_4-shift_cycles,power_mw,67.2973
oneonta_1_4-shift_cycles,setup_slack_ns,1.12874
oneonta_1_4-shift_cycles,synth_cells,71455
oneonta_1_4-shift_cycles,timed_endpoints,147528
oneonta_1_4-shift_cycles,wire_length_um,5.2014e+06
oneonta_1_5-func,bench_corr_cycles,14
oneonta_1_5-func,bench_dropped_samples,0
oneonta_1_5-func,bench_loop_cycles,42
oneonta_1_5-func,bench_sample_rate_msps,12.8163
oneonta_1_5-func,cell_area_um2,1.81705e+06
oneonta_1_5-func,core_area_um2,4.67027e+06
oneonta_1_5-func,die_area_um2,8.08265e+06
oneonta_1_5-func,excepted_endpoints,784
oneonta_1_5-func,exceptions,15
oneonta_1_5-func,hold_slack_ns,0.057471
oneonta_1_5-func,max_delays_ns,8.68
oneonta_1_5-func,period_ns,8.68
oneonta_1_5-func,power_mw,43.089
oneonta_1_5-func,setup_slack_ns,1.08336
oneonta_1_5-func,synth_cells,74753
oneonta_1_5-func,timed_endpoints,148062
oneonta_1_5-func,wire_length_um,5.39179e+06
oneonta_1_5-shift_cycles,bench_corr_cycles,14
oneonta_1_5-shift_cycles,bench_dropped_samples,0
oneonta_1_5-shift_cycles,bench_loop_cycles,42
oneonta_1_5-shift_cycles,bench_sample_rate_msps,12.8163
oneonta_1_5-shift_cycles,cell_area_um2,1.81705e+06
oneonta_1_5-shift_cycles,core_area_um2,4.67027e+06
oneonta_1_5-shift_cycles,die_area_um2,8.08265e+06
oneonta_1_5-shift_cycles,excepted_endpoints,784
oneonta_1_5-shift_cycles,exceptions,15
oneonta_1_5-shift_cycles,hold_slack_ns,0.057471
oneonta_1_5-shift_cycles,max_delays_ns,8.68
oneonta_1_5-shift_cycles,period_ns,8.68
oneonta_1_5-shift_cycles,power_mw,68.1486
oneonta_1_5-shift_cycles,setup_slack_ns,1.08336
oneonta_1_5-shift_cycles,synth_cells,74753
oneonta_1_5-shift_cycles,timed_endpoints,148062
oneonta_1_5-shift_cycles,wire_length_um,5.39179e+06
oneonta_1_6-func,bench_corr_cycles,14
oneonta_1_6-func,bench_dropped_samples,0
oneonta_1_6-func,bench_loop_cycles,42
oneonta_1_6-func,bench_sample_rate_msps,12.8163
oneonta_1_6-func,cell_area_um2,1.81238e+06
oneonta_1_6-func,core_area_um2,4.67027e+06
oneonta_1_6-func,die_area_um2,8.08265e+06
oneonta_1_6-func,excepted_endpoints,788
oneonta_1_6-func,exceptions,15
oneonta_1_6-func,hold_slack_ns,0.071037
oneonta_1_6-func,max_delays_ns,8.68
oneonta_1_6-func,period_ns,8.68
oneonta_1_6-func,power_mw,42.7189
oneonta_1_6-func,setup_slack_ns,1.02245
oneonta_1_6-func,synth_cells,74776
oneonta_1_6-func,timed_endpoints,148066
oneonta_1_6-func,wire_length_um,5.35444e+06
oneonta_1_6-shift_cycles,bench_corr_cycles,14
oneonta_1_6-shift_cycles,bench_dropped_samples,0
oneonta_1_6-shift_cycles,bench_loop_cycles,42
oneonta_1_6-shift_cycles,bench_sample_rate_msps,12.8163
oneonta_1_6-shift_cycles,cell_area_um2,1.81238e+06
oneonta_1_6-shift_cycles,core_area_um2,4.67027e+06
oneonta_1_6-shift_cycles,die_area_um2,8.08265e+06
oneonta_1_6-shift_cycles,excepted_endpoints,788
oneonta_1_6-shift_cycles,exceptions,15
oneonta_1_6-shift_cycles,hold_slack_ns,0.071037
oneonta_1_6-shift_cycles,max_delays_ns,8.68
oneonta_1_6-shift_cycles,period_ns,8.68
oneonta_1_6-shift_cycles,power_mw,68.0416
oneonta_1_6-shift_cycles,setup_slack_ns,1.02245
oneonta_1_6-shift_cycles,synth_cells,74776
oneonta_1_6-shift_cycles,timed_endpoints,148066
oneonta_1_6-shift_cycles,wire_length_um,5.35444e+06
