# ============================================================================
# neverset_bin.tcl
# Top level settings by stage
# ============================================================================

set design      neverset_bin
set views_dir   $::env(VIEWS_DIR)
set level_lefs  [list $views_dir/bin_bank.lef]
proc level_libs {corner} {
  return [list $::views_dir/bin_bank_${corner}.lib]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four banks face a spine that carries the top's logic and every
# east-west bus. The die follows from the bank outline in its LEF. The rows
# stop a row short of the north and south edges, as in the bank.
set bank_master     bin_bank
set bank_pattern    {g_bank\[(\d)\]}
set margin          6.000
set channel         12.000
set spine           60.000
set halo            1.080
set core_inset      0.270

# Banks 0 to 3 hold the even tile rows and sit north of the spine.
array set bank_orient {
  north R0
  south MX
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_spacing     1
set west_pins       {prim_*}
set east_pins       {chunk_* perf_*}
set north_pins      {ahb_* fabric_clk}
set north_span      40.0
set corner_pins     {core_clk core_rst_n}
set south_pins      {scan_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set m5_strap        {width 0.120 spacing 0.072 pitch 5.400}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.400}
set m7_strap        {width 0.544 spacing 0.256 pitch 10.800}
set m8_strap        {width 1.600 spacing 1.000 pitch 21.600}
set m9_strap        {width 1.600 spacing 1.000 pitch 21.600}
set supply_layer    M9

# The kit's default via arrays break the V6 and V8 spacing rules.
set v6_cut_pitch    {0.078 0.078}
set v8_cut_pitch    {0.114 0.114}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.55
set scan_chains     {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] fabric_clk}
}
set scan_enable     scan_en

# First stages of the two-flop synchronizers stay out of the chains, so that
# no chain starts or ends on one.
set scan_exclude    {*meta*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffer    BUFx12_ASAP7_75t_L
set clock_skew      40
set clock_slew      45
set clock_wire      M5
set clock_port      core_clk

# Hold is repaired at both corners to this margin.
set hold_margin     10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Margin in percent on slew limits where the scan enable is repaired. At
# 10% the routed enable reached the input stage's clock gates at 0.371 ns
# at SS, 16% over the 0.32 ns limit.
set slew_margin     30

set route_bottom    M2
set route_top       M7
set antenna_margin  30

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The top has more than twice its cell area free, so repair may spend area
# on period at a higher rate than at the bank. At 20 the placed top stopped
# 15 ps short on a lane's origin path, where 1% of the period was priced at
# 14.5% of area.
set repair_area_per_period 40
