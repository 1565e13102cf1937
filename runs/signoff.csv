name,figure,value
nbic_tile,bench_converge_d0_worst_residual_db,-53.2
nbic_tile,bench_converge_d31_worst_residual_db,-51.7
nbic_tile,bench_pair_samples_per_cycle,1
nbic_tile,bench_sample_latency_cycles,16
nbic_tile,bench_workload_window_end_ns,7649
nbic_tile,bench_workload_window_start_ns,2649
nbic_tile,cell_area_um2,4038.72
nbic_tile,core_area_um2,7050.89
nbic_tile,die_area_um2,7050.89
nbic_tile,excepted_endpoints,0
nbic_tile,exceptions,5
nbic_tile,hold_slack_ns,0.004936
nbic_tile,period_ns,1.25
nbic_tile,power_mw,7.18892
nbic_tile,setup_slack_ns,0.050772
nbic_tile,synth_cells,23293
nbic_tile,timed_endpoints,30277
nbic_tile,wire_length_um,148210
nbic_top,bench_converge_d0_worst_residual_db,-53.2
nbic_top,bench_converge_d31_worst_residual_db,-51.7
nbic_top,bench_pair_samples_per_cycle,1
nbic_top,bench_sample_latency_cycles,16
nbic_top,bench_workload_window_end_ns,7649
nbic_top,bench_workload_window_start_ns,2649
nbic_top,cell_area_um2,4368.85
nbic_top,core_area_um2,81461.4
nbic_top,die_area_um2,81461.4
nbic_top,excepted_endpoints,232
nbic_top,exceptions,15
nbic_top,hold_slack_ns,0.006647
nbic_top,max_delays_ns,1.25
nbic_top,multicycles,7
nbic_top,period_ns,1.25
nbic_top,power_mw,67.0967
nbic_top,setup_slack_ns,0.029529
nbic_top,synth_cells,21754
nbic_top,timed_endpoints,59056
nbic_top,wire_length_um,410693
nbic_top_start,bench_converge_d0_worst_residual_db,-53.2
nbic_top_start,bench_converge_d31_worst_residual_db,-51.7
nbic_top_start,bench_pair_samples_per_cycle,1
nbic_top_start,bench_sample_latency_cycles,16
nbic_top_start,bench_workload_window_end_ns,7649
nbic_top_start,bench_workload_window_start_ns,2649
nbic_top_start,cell_area_um2,4440.72
nbic_top_start,core_area_um2,81461.4
nbic_top_start,die_area_um2,81461.4
nbic_top_start,excepted_endpoints,232
nbic_top_start,exceptions,15
nbic_top_start,hold_slack_ns,0.004681
nbic_top_start,max_delays_ns,1.25
nbic_top_start,multicycles,7
nbic_top_start,period_ns,1.25
nbic_top_start,power_mw,67.4006
nbic_top_start,setup_slack_ns,0.071283
nbic_top_start,synth_cells,21672
nbic_top_start,timed_endpoints,58606
nbic_top_start,wire_length_um,460224
