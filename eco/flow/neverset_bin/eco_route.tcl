# ============================================================================
# eco_route.tcl
# Changed nets routed, repaired, filled and written
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/report.tcl

open_stage 7_eco_place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Start cells stay as they are through every repair below.
set file [open $out_dir/reports/eco_added.txt]
set added_names [split [string trim [read $file]] \n]
close $file
set_dont_touch [get_cells *]
foreach name $added_names {
  unset_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Nets that kept their wires keep them. The router wires the others from
# new global routes.
global_route -verbose -congestion_report_file $out_dir/reports/7_eco_route_congestion.rpt
detailed_route \
  -bottom_routing_layer $route_bottom \
  -top_routing_layer    $route_top \
  -output_drc           $out_dir/reports/7_eco_drc.rpt \
  -verbose              1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/7_eco_routed.spef
read_spef $out_dir/7_eco_routed.spef
report_stage 7_eco_routed
run_hook eco_route

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement
save_stage 7_eco

write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/7_eco.spef
read_spef $out_dir/7_eco.spef
report_routing 7_eco
report_stage 7_eco
report_clock_arrivals 7_eco $clock_port
