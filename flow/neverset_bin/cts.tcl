# ============================================================================
# cts.tcl
# Top clock trees, port budgets and timing repair
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl

open_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The banks stay on the tree. The tree builder reads each bank's internal
# latency from its timing view and clocks the bank pin that much earlier
# than the top's flops. Clock gates may take a larger size while the tree
# is built, as in the bank.
set_wire_rc -clock -layer $clock_wire
unset_dont_use $clock_gates
run_hook clock_tree
clock_tree_synthesis \
  -root_buf  $clock_buffer \
  -buf_list  $clock_buffer \
  -max_skew  $clock_skew \
  -max_slew  $clock_slew

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

order_chains_by_leaf $scan_chains

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

run_hook cts
save_stage 4_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_clock_arrivals 4_cts $clock_port
