# ============================================================================
# final.tcl
# Bank fill, final DEF and sign-off netlist
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/report.tcl

open_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

run_hook final
save_stage 6_final

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and fill have supply pins only and stay out of the netlist.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_stage 6_final
report_clock_arrivals 6_final $clock_port
