# ============================================================================
# bin_bank_shift.sdc
# Partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan register loads from its scan input and clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# Test mode, as set at the top during shift.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] bin_bank_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 1000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 1000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
