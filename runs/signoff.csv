name,figure,value
bin_bank,bench_append_latency,10
bin_bank,bench_append_latency_after_fill,10
bin_bank,bench_append_latency_spread,0
bin_bank,bench_closing_prims_per_cycle,1
bin_bank,bench_cycles,7201
bin_bank,bench_fill_prims_per_cycle,1
bin_bank,bench_prims_per_cycle,1
bin_bank,bench_steady_end_ns,5716.2
bin_bank,bench_steady_start_ns,233.5
bin_bank,bench_tiles_per_prim,3.376
bin_bank,bench_wave_prims_per_cycle,1
bin_bank,cell_area_um2,2679.25
bin_bank,core_area_um2,7824.21
bin_bank,die_area_um2,14238.2
bin_bank,excepted_endpoints,0
bin_bank,exceptions,4
bin_bank,hold_slack_ns,0.012646
bin_bank,period_ns,0.909
bin_bank,power_mw,55.8749
bin_bank,setup_slack_ns,0.039913
bin_bank,synth_cells,12071
bin_bank,timed_endpoints,16546
bin_bank,wire_length_um,196092
neverset_bin,bench_append_latency,10
neverset_bin,bench_append_latency_after_fill,10
neverset_bin,bench_append_latency_spread,0
neverset_bin,bench_closing_prims_per_cycle,1
neverset_bin,bench_cycles,7201
neverset_bin,bench_fill_prims_per_cycle,1
neverset_bin,bench_prims_per_cycle,1
neverset_bin,bench_steady_end_ns,5716.2
neverset_bin,bench_steady_start_ns,233.5
neverset_bin,bench_tiles_per_prim,3.376
neverset_bin,bench_wave_prims_per_cycle,1
neverset_bin,cell_area_um2,10737.2
neverset_bin,core_area_um2,157552
neverset_bin,die_area_um2,157849
neverset_bin,excepted_endpoints,178
neverset_bin,exceptions,18
neverset_bin,hold_slack_ns,0.007135
neverset_bin,max_delays_ns,0.909
neverset_bin,period_ns,0.909
neverset_bin,power_mw,470.997
neverset_bin,setup_slack_ns,0.020117
neverset_bin,synth_cells,53962
neverset_bin,timed_endpoints,60062
neverset_bin,wire_length_um,930124
