# ============================================================================
# bin_bank.tcl
# Bank partition settings by stage
# ============================================================================

set design      bin_bank
set level_lefs  {}
proc level_libs {corner} { return {} }

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen at RTL freeze. Its height is one column of a
# table's list SRAMs in whole rows, and its width gave 62% utilization of
# macros, cells after the scan swap and taps, with room for the buffers and
# sizing of repair. The floorplan stops when the netlist no longer fits it
# within the utilization limit. The rows stop a row short of the north and
# south edges, so that no rail or strap end crosses the outline, and the
# macros stand on the M4 track pitch, so that their pins lie on tracks.
set die_width       84.240
set die_height      169.020
set utilization_max 0.63
set core_inset      0.270
set macro_pitch     0.048
set repair_room     0.08
set width_grid      0.432

set halo            2.160
set state_gap       4.320
set stack_gap       0.096

# Table t owns the macros whose instance names give t in the first group.
set list_pattern    {g_table\[(\d)\][./]u_list}
set state_pattern   {g_table\[(\d)\][./]u_tile_state}
set list_master     fakeram_256x64
set state_master    fakeregfile_128x64

# Pins of both macros lie on their west edge, so the west column is mirrored
# to face the logic.
array set table_orient {
  0 MY
  1 R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer       M5
set lane_pins       {lane_ref* lane_hit* lane_flush}
set lane_span       54.0
set pin_spacing     1
set clock_port      core_clk

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set m5_strap        {width 0.120 spacing 0.072 pitch 5.400}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.400}
set supply_layer    M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The chunk queue's control registers drive the handshake ports, whose inside
# budget is short, so they are held in a box at those pins, of this width and
# height in um.
set queue_registers {
  {u_chunk_queue.g_entry\[0\].marker_q*}
  u_chunk_queue.chunk_valid*
  u_chunk_queue.count_q*
  u_chunk_queue.priority_q*
}
set queue_ports     {chunk_valid chunk_marker chunk_ready}
set queue_box       {16.0 3.24}

set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.62
set scan_chains     {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
set scan_enable     scan_en
set scan_exclude    {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of one large low-threshold buffer. Its skew bound leaves
# room under the partition's 60 ps for routing and for the port registers,
# which must stay within 30 ps of their mean arrival.
set clock_buffer    BUFx12_ASAP7_75t_L
set clock_skew      25
set clock_slew      45
set clock_wire      M5
set macro_masters   [list $list_master $state_master]

# Hold is repaired at both corners to this margin, which covers the few ps
# by which flat timing reads hold inside a partition worse.
set hold_margin     10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Margin in percent on slew limits where the scan enable is repaired
set slew_margin     10

set route_bottom    M2
set route_top       M6
set antenna_margin  30
