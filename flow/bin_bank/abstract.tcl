# ============================================================================
# abstract.tcl
# Bank LEF and one corner's timing view
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl

set views_dir $::env(VIEWS_DIR)
set stage     $::env(ABSTRACT_STAGE)
file mkdir $views_dir

open_stage $stage

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# Every layer up to M6 is closed over the whole outline, so the top crosses
# the bank on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Behind the clock tree the port budgets count from the registers' mean
# arrival, and the view carries the tree's latency.
set tree_built [expr {[lsearch -exact {1_floorplan 2_pdn 3_place} $stage] < 0}]
set ::clock_tree_built $tree_built

# A driving cell on the clock port would enter every arc of the view, and
# case analysis would leave the scan arcs out of it. The view is written
# without both, because the top sets its own drivers and modes.
rename set_driving_cell  sdc_set_driving_cell
rename set_case_analysis sdc_set_case_analysis
proc set_driving_cell  {args} {}
proc set_case_analysis {args} {}
read_constraints
rename set_driving_cell  {}
rename set_case_analysis {}
rename sdc_set_driving_cell  set_driving_cell
rename sdc_set_case_analysis set_case_analysis

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# A routed stage is timed on the parasitics that it extracted.
if {[file exists $out_dir/$stage.spef]} {
  read_spef $out_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
