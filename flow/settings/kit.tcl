# ============================================================================
# kit.tcl
# ASAP7 libraries, layers and cells for both levels
# ============================================================================

set kit_dir  $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $kit_dir/lef
set lib_dir  $kit_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeram_256x64.lef \
  $lef_dir/fakeregfile_128x64.lef]

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

# The SRAM and the register file ship without a layout, so their cells stay
# empty in the merged GDS. The layer map is the one in the kit's KLayout
# technology.
set cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_tech   $kit_dir/KLayout/asap7.lyt
set gds_empty  {fake.*}

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# Both macros ship a typical view only, which every corner reads.
set macro_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_128x64.lib]

# Library groups and their releases. A newer SIMPLE release exists for one
# corner only, so the release is named rather than found.
array set lib_release {
  AO      211120.lib.gz
  INVBUF  220122.lib.gz
  OA      211120.lib.gz
  SIMPLE  211120.lib.gz
  SEQ     220123.lib
}

proc corner_libs {corner} {
  global lib_dir lib_release
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$lib_release($group)
    }
  }
  return $files
}

# ----------------------------------------------------------------------------
# Rows, taps and ties
# ----------------------------------------------------------------------------

# M3 tracks, x offset and pitch, on which the router ends the M4 wires that
# enter a macro pin
set access_grid    {0.009 0.036}

set site           asap7sc7p5t
set row_height     0.270
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set tie_hi         {TIEHIx1_ASAP7_75t_R H}
set tie_lo         {TIELOx1_ASAP7_75t_R L}
set fill_cells     {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rc_rules       $kit_dir/rcx_patterns.rules

# Cells that repair must not add: the kit's weak x1p and xp sizes, scan flops
# and clock gates, which only the netlist and the scan swap bring in, and
# SLVT cells, whose share of the design is capped.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}
set clock_gates    {ICGx*_ASAP7_75t_R ICGx*_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flop to its scan twin. Every twin has QN only, like the flops.
array set scan_twin {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

# The kit leaves M8 and M9 without resistance, which stops power analysis.
# Their resistance is that of the kit's extraction rules, and their
# capacitance is taken as M7's.
proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
}
