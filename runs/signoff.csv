name,figure,value
bin_bank,bench_append_latency,10
bin_bank,bench_append_latency_after_fill,12
bin_bank,bench_append_latency_spread,0
bin_bank,bench_closing_prims_per_cycle,0.8
bin_bank,bench_cycles,7225
bin_bank,bench_prims_per_cycle,1
bin_bank,bench_steady_end_ns,5730.7
bin_bank,bench_steady_start_ns,233.5
bin_bank,bench_tiles_per_prim,3.376
bin_bank,cell_area_um2,2657.06
bin_bank,core_area_um2,7824.21
bin_bank,die_area_um2,14238.2
bin_bank,excepted_endpoints,0
bin_bank,exceptions,4
bin_bank,hold_slack_ns,0.012249
bin_bank,period_ns,0.909
bin_bank,power_mw,55.3876
bin_bank,setup_slack_ns,0.024117
bin_bank,synth_cells,12287
bin_bank,timed_endpoints,16512
bin_bank,wire_length_um,210945
neverset_bin,bench_append_latency,10
neverset_bin,bench_append_latency_after_fill,12
neverset_bin,bench_append_latency_spread,0
neverset_bin,bench_closing_prims_per_cycle,0.8
neverset_bin,bench_cycles,7225
neverset_bin,bench_prims_per_cycle,1
neverset_bin,bench_steady_end_ns,5730.7
neverset_bin,bench_steady_start_ns,233.5
neverset_bin,bench_tiles_per_prim,3.376
neverset_bin,cell_area_um2,11009
neverset_bin,core_area_um2,157552
neverset_bin,die_area_um2,157849
neverset_bin,excepted_endpoints,178
neverset_bin,exceptions,18
neverset_bin,hold_slack_ns,0.011751
neverset_bin,max_delays_ns,0.909
neverset_bin,period_ns,0.909
neverset_bin,power_mw,468.283
neverset_bin,setup_slack_ns,0.028373
neverset_bin,synth_cells,53962
neverset_bin,timed_endpoints,60062
neverset_bin,wire_length_um,1.03954e+06
