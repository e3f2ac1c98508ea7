# ============================================================================
# neverset_bin_func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 909  [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: nothing shifts and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off and the synchronized core reset follows core_rst_n.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] neverset_bin_common.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# West edge, primitive input
set west_inputs  [get_ports {prim_valid prim_data[*]}]
set west_outputs [get_ports prim_ready]
set_input_delay  {*}$core -max 410 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 410 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# East edge, chunk output and events
set east_inputs  [get_ports chunk_ready]
set east_outputs [get_ports {chunk_valid chunk_data[*] chunk_tile[*] chunk_last perf_append[*]}]
set_input_delay  {*}$core -max 455 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 455 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# North edge, AHB-Lite
set north_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set north_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fabric -max 1000 $north_inputs
set_input_delay  {*}$fabric -min 0    $north_inputs
set_output_delay {*}$fabric -max 1000 $north_outputs
set_output_delay {*}$fabric -min 0    $north_outputs

# South edge, scan
# The scan paths are cut below, and these delays only tie each port to the
# clock of its chain (18 is in the fabric domain).
set scan_core_inputs  [get_ports {scan_en scan_mode}]
set scan_core_outputs {}
for {set chain 0} {$chain < 18} {incr chain} {
    set scan_core_inputs  [concat $scan_core_inputs  [get_ports "scan_in\[$chain\]"]]
    set scan_core_outputs [concat $scan_core_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay  {*}$core   -max 455  $scan_core_inputs
set_input_delay  {*}$core   -min 0    $scan_core_inputs
set_output_delay {*}$core   -max 455  $scan_core_outputs
set_output_delay {*}$core   -min 0    $scan_core_outputs
set_input_delay  {*}$fabric -max 1000 [get_ports {scan_in[18]}]
set_input_delay  {*}$fabric -min 0    [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# core_rst_n has no clock and enters a two-stage synchronizer. Its route is
# bounded to one core period in place of a budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]

# The synchronizer samples core_rst_n at any phase and has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]

# Core to fabric paths end in synchronizers or in words that the handshake
# holds stable. They are bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Core to fabric has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core paths end in synchronizers or in words that the handshake
# holds stable. They are bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Fabric to core has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in reaches only scan inputs of flops, which scan_en low deselects, so
# its setup paths are cut. Its hold paths stay timed, so that the layout
# repairs the hold of each chain's first flop, which shift needs.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_out shows the last register of each chain, which nothing samples
# outside shift.
set_false_path -to [get_ports {scan_out[*]}]
