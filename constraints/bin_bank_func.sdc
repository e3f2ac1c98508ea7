# ============================================================================
# bin_bank_func.sdc
# Partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 909 [get_ports core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: nothing shifts and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Test mode off, as set at the top in functional operation.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] bin_bank_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each port path is one core cycle from a register on one side of the pin to
# a register on the other, and 882 ps remain after setup uncertainty. The
# outside share of each path is its port delay:
#
#   Path                                        Outside  Inside
#   lane bus, bin_issue copy to bin_bank_in       455      427
#   core_rst_n, reset pipeline to reset tree      455      427
#   chunk_ready, merge stage to chunk queue       455      427
#   chunk data, credit and event outputs          455      427
#   chunk_valid and chunk_marker                  727      155
#
# The lane bus leaves a copy of the launch register under each column and
# runs about 100 um across the spine to the central pins of two partitions.
# The other outputs end in top registers near the partition.
#
# The merge stage forms chunk_ready from chunk_valid and chunk_marker in the
# same cycle, so the three ports share one path: 155 ps from the queue head
# to the pins, 300 ps in the merge stage and its wires, and the 427 ps that
# chunk_ready has inside. Both outputs come straight from registers placed
# beside the pins, so 155 ps is enough.

source /opt/signoff/sdc.tcl

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 455 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0   [all_inputs -no_clocks]

set handshake_outputs [get_ports {chunk_valid chunk_marker}]
set other_outputs     [get_ports {credit_return[*] chunk_data[*] chunk_row[*] perf_append[*] scan_out[*]}]
set_output_delay {*}$core -max 727 $handshake_outputs
set_output_delay {*}$core -min 0   $handshake_outputs
set_output_delay {*}$core -max 455 $other_outputs
set_output_delay {*}$core -min 0   $other_outputs
