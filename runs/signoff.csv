name,figure,value
bin_bank,bench_append_latency,10
bin_bank,bench_append_latency_after_fill,10
bin_bank,bench_append_latency_spread,0
bin_bank,bench_closing_prims_per_cycle,1
bin_bank,bench_cycles,7143
bin_bank,bench_fill_prims_per_cycle,1
bin_bank,bench_prims_per_cycle,1
bin_bank,bench_steady_end_ns,5646.1
bin_bank,bench_steady_start_ns,240.7
bin_bank,bench_tiles_per_prim,3.376
bin_bank,bench_wave_prims_per_cycle,1
bin_bank,cell_area_um2,2679.25
bin_bank,core_area_um2,7824.21
bin_bank,die_area_um2,14238.2
bin_bank,excepted_endpoints,0
bin_bank,exceptions,4
bin_bank,hold_slack_ns,0.012646
bin_bank,period_ns,0.909
bin_bank,power_mw,55.8728
bin_bank,setup_slack_ns,0.039913
bin_bank,synth_cells,12071
bin_bank,timed_endpoints,16546
bin_bank,wire_length_um,196092
neverset_bin,bench_append_latency,10
neverset_bin,bench_append_latency_after_fill,10
neverset_bin,bench_append_latency_spread,0
neverset_bin,bench_closing_prims_per_cycle,1
neverset_bin,bench_cycles,7143
neverset_bin,bench_fill_prims_per_cycle,1
neverset_bin,bench_max_workload_tiles_per_prim,3.9475
neverset_bin,bench_min_workload_prims_per_cycle,0.9833
neverset_bin,bench_prims_per_cycle,1
neverset_bin,bench_rate_after_stall_1,0.9219
neverset_bin,bench_rate_after_stall_16,0.8281
neverset_bin,bench_rate_after_stall_4,0.9062
neverset_bin,bench_stalls_largest_lag_ns,18.87
neverset_bin,bench_steady_end_ns,5646.1
neverset_bin,bench_steady_start_ns,240.7
neverset_bin,bench_tiles_per_prim,3.376
neverset_bin,bench_wave_prims_per_cycle,1
neverset_bin,bench_workload_seed2_lost_cycles,0
neverset_bin,bench_workload_seed2_prims_per_cycle,1
neverset_bin,bench_workload_seed2_window_input_stalls,0
neverset_bin,cell_area_um2,13179.9
neverset_bin,core_area_um2,157552
neverset_bin,die_area_um2,157849
neverset_bin,excepted_endpoints,306
neverset_bin,exceptions,18
neverset_bin,hold_slack_ns,0.009677
neverset_bin,max_delays_ns,0.909
neverset_bin,period_ns,0.909
neverset_bin,power_mw,472.688
neverset_bin,setup_slack_ns,0.016118
neverset_bin,synth_cells,62858
neverset_bin,timed_endpoints,77310
neverset_bin,wire_length_um,1.11719e+06
neverset_bin_eco,bench_append_latency,10
neverset_bin_eco,bench_append_latency_after_fill,10
neverset_bin_eco,bench_append_latency_spread,0
neverset_bin_eco,bench_closing_prims_per_cycle,1
neverset_bin_eco,bench_cycles,7242
neverset_bin_eco,bench_fill_prims_per_cycle,1
neverset_bin_eco,bench_prims_per_cycle,1
neverset_bin_eco,bench_rate_after_stall_1,0.9219
neverset_bin_eco,bench_rate_after_stall_16,0.8281
neverset_bin_eco,bench_rate_after_stall_4,0.9062
neverset_bin_eco,bench_stalls_largest_lag_ns,18.87
neverset_bin_eco,bench_steady_end_ns,5723.4
neverset_bin_eco,bench_steady_start_ns,240.7
neverset_bin_eco,bench_tiles_per_prim,3.376
neverset_bin_eco,bench_wave_prims_per_cycle,1
neverset_bin_eco,bench_workload_seed2_lost_cycles,3
neverset_bin_eco,bench_workload_seed2_prims_per_cycle,0.9991
neverset_bin_eco,bench_workload_seed2_window_input_stalls,3
neverset_bin_eco,cell_area_um2,10808.6
neverset_bin_eco,core_area_um2,157552
neverset_bin_eco,die_area_um2,157849
neverset_bin_eco,excepted_endpoints,306
neverset_bin_eco,exceptions,18
neverset_bin_eco,hold_slack_ns,0.0072
neverset_bin_eco,max_delays_ns,0.909
neverset_bin_eco,period_ns,0.909
neverset_bin_eco,power_mw,471.176
neverset_bin_eco,setup_slack_ns,0.01882
neverset_bin_eco,synth_cells,53993
neverset_bin_eco,timed_endpoints,60464
neverset_bin_eco,wire_length_um,943554
