# ============================================================================
# bin_bank_func.sdc
# Partition constraints with three faults, for the hand-off check
# ============================================================================

create_clock -name core_clk -period 909 [get_ports core_clk]
set_propagated_clock [all_clocks]

# Functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Fault: the sign-off helper is read from outside the file.
source /opt/signoff/sdc.tcl

set_input_delay  -clock core_clk -max 455 [all_inputs -no_clocks]
set_input_delay  -clock core_clk -min 0   [all_inputs -no_clocks]

# Fault: chunk_marker is misspelt, so its budget matches nothing.
set_output_delay -clock core_clk -max 727 [get_ports {chunk_valid chunk_mark}]
set_output_delay -clock core_clk -min 0   [get_ports {chunk_valid chunk_mark}]

# Fault: the other outputs have no budget.
