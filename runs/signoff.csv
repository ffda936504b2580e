name,figure,value
topk,bench_virus_rows_per_kcycle,8000
topk,bench_virus_window_end_ns,2458.4
topk,bench_virus_window_start_ns,1515.4
topk,cell_area_um2,11500.8
topk,core_area_um2,24636.7
topk,die_area_um2,26041
topk,excepted_endpoints,612
topk,exceptions,16
topk,hold_slack_ns,0.008261
topk,max_delays_ns,35.943
topk,period_ns,0.943
topk,power_mw,101.277
topk,setup_slack_ns,0.015357
topk,synth_cells,65386
topk,timed_endpoints,97450
topk,wire_length_um,532320
topk_eco1,bench_virus_rows_per_kcycle,8000
topk_eco1,bench_virus_window_end_ns,2458.4
topk_eco1,bench_virus_window_start_ns,1515.4
topk_eco1,cell_area_um2,11500.8
topk_eco1,core_area_um2,24636.7
topk_eco1,die_area_um2,26041
topk_eco1,excepted_endpoints,612
topk_eco1,exceptions,16
topk_eco1,hold_slack_ns,0.008264
topk_eco1,max_delays_ns,35.943
topk_eco1,period_ns,0.943
topk_eco1,power_mw,101.277
topk_eco1,setup_slack_ns,0.015357
topk_eco1,synth_cells,65707
topk_eco1,timed_endpoints,97450
topk_eco1,wire_length_um,532364
topk_eco2,bench_virus_rows_per_kcycle,8000
topk_eco2,bench_virus_window_end_ns,2458.4
topk_eco2,bench_virus_window_start_ns,1515.4
topk_eco2,cell_area_um2,11500.8
topk_eco2,core_area_um2,24636.7
topk_eco2,die_area_um2,26041
topk_eco2,excepted_endpoints,582
topk_eco2,exceptions,16
topk_eco2,hold_slack_ns,0.008264
topk_eco2,max_delays_ns,35.943
topk_eco2,period_ns,0.943
topk_eco2,power_mw,101.277
topk_eco2,setup_slack_ns,0.015357
topk_eco2,synth_cells,65529
topk_eco2,timed_endpoints,97435
topk_eco2,wire_length_um,532360
topk_fast,bench_virus_rows_per_kcycle,8000
topk_fast,bench_virus_window_end_ns,2333.41
topk_fast,bench_virus_window_start_ns,1440.41
topk_fast,cell_area_um2,11670.9
topk_fast,core_area_um2,24636.7
topk_fast,die_area_um2,26041
topk_fast,excepted_endpoints,612
topk_fast,exceptions,16
topk_fast,hold_slack_ns,0.007578
topk_fast,max_delays_ns,35.893
topk_fast,period_ns,0.893
topk_fast,power_mw,106.231
topk_fast,setup_slack_ns,0.014188
topk_fast,synth_cells,66137
topk_fast,timed_endpoints,97450
topk_fast,wire_length_um,549490
topk_fast_eco2,bench_virus_rows_per_kcycle,8000
topk_fast_eco2,bench_virus_window_end_ns,2333.41
topk_fast_eco2,bench_virus_window_start_ns,1440.41
topk_fast_eco2,cell_area_um2,11670.9
topk_fast_eco2,core_area_um2,24636.7
topk_fast_eco2,die_area_um2,26041
topk_fast_eco2,excepted_endpoints,582
topk_fast_eco2,exceptions,16
topk_fast_eco2,hold_slack_ns,0.007578
topk_fast_eco2,max_delays_ns,35.893
topk_fast_eco2,period_ns,0.893
topk_fast_eco2,power_mw,106.231
topk_fast_eco2,setup_slack_ns,0.014188
topk_fast_eco2,synth_cells,66253
topk_fast_eco2,timed_endpoints,97435
topk_fast_eco2,wire_length_um,549481
