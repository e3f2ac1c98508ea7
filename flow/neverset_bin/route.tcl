# ============================================================================
# route.tcl
# Top global route with repair, antennas and detailed route
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/report.tcl

open_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -verbose -congestion_report_file $out_dir/reports/5_route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_scan_enable $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -ratio_margin $antenna_margin
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -output_drc           $out_dir/reports/5_route_drc.rpt \
  -verbose              1
run_hook route

save_stage 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_routing 5_route
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_stage 5_route
report_clock_arrivals 5_route $clock_port
