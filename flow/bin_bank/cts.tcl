# ============================================================================
# cts.tcl
# Bank clock tree, port budgets and timing repair
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl

open_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the flops. They are taken off and later put on the flops' branches.
set detached [detach_clock_pins $macro_masters]

# Clock gates may take a larger size here, which shortens the gated
# branches and so clocks each gate later. At the smallest size the gates of
# the chunk queue were clocked 125 ps early and missed setup on their
# enables by 19 ps. Copies of the gates would close the rest, but the
# equivalence check then pairs no registers, so none are made.
set_wire_rc -clock -layer $clock_wire
unset_dont_use $clock_gates
run_hook clock_tree
clock_tree_synthesis \
  -root_buf  $clock_buffer \
  -buf_list  $clock_buffer \
  -max_skew  $clock_skew \
  -max_slew  $clock_slew

set_dont_use $dont_use_cells

attach_clock_pins $detached $clock_port $clock_buffer

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

order_chains_by_leaf $scan_chains

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The constraints count port delays from the mean arrival at the registers
# once the tree stands, so they are read again now.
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
