# ============================================================================
# neverset_bin_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 5000 [get_ports core_clk]
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: every scan register loads from its scan input and clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds the synchronized core reset inactive during shift.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] neverset_bin_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Core domain, chains 0 to 17
set core_inputs  [get_ports {prim_valid prim_data[*] chunk_ready scan_en scan_mode}]
set core_outputs [get_ports {prim_ready chunk_valid chunk_data[*] chunk_tile[*] chunk_last perf_append[*]}]
for {set chain 0} {$chain < 18} {incr chain} {
    set core_inputs  [concat $core_inputs  [get_ports "scan_in\[$chain\]"]]
    set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay  {*}$core -max 1000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Fabric domain, chain 18
set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[18]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[18]}]
set_input_delay  {*}$fabric -max 1000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# core_rst_n has no clock and enters a two-stage synchronizer. Its route is
# bounded to one core period in place of a budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]

# The synchronizer samples core_rst_n at any phase and has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# Chains never mix domains. The functional crossings keep their bound of one
# core period, because the two shift clocks are not related.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Core to fabric has no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core keeps the functional bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Fabric to core has no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
