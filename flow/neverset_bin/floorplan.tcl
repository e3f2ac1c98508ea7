# ============================================================================
# floorplan.tcl
# Top outline, bank placement, taps and scan swap
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/scan.tcl

read_views $corner
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set master [$db findMaster $bank_master]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

set die_width  [expr {2 * $margin + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $margin + 2 * $bank_height + $spine}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $kit_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set spine_low  [expr {$margin + $bank_height}]
set spine_high [expr {$spine_low + $spine}]
puts "floorplan: die $die_width x $die_height um, spine $spine_low to $spine_high um"

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Bank b sits in column b mod 4, north of the spine for b < 4, so that the
# merge stage under each column takes banks c and c + 4.
set halo_dbu [expr {round($halo * $dbu)}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp -- $bank_pattern [string map {\\ {}} $name] -> bank]} {
    error "floorplan: no bank number in $name"
  }
  set column [expr {$bank % 4}]
  set x [expr {$margin + $column * ($bank_width + $channel)}]
  if {$bank < 4} {
    set y $spine_high
    set orient $bank_orient(north)
  } else {
    set y $margin
    set orient $bank_orient(south)
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "floorplan: $placed banks found"
}

# ----------------------------------------------------------------------------
# Channels and margins
# ----------------------------------------------------------------------------

# Only buffers go beside the banks, so the top's logic stays in the spine.
foreach row [list [list $margin $spine_low] [list $spine_high [expr {$die_height - $margin}]]] {
  lassign $row low high
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {$margin + ($column + 1) * $bank_width + $column * $channel}]
    create_blockage -region [list $left $low [expr {$left + $channel}] $high] -soft
  }
  create_blockage -region [list 0 $low $margin $high] -soft
  create_blockage -region [list [expr {$die_width - $margin}] $low $die_width $high] -soft
}
create_blockage -region [list 0 0 $die_width $margin] -soft
create_blockage -region [list 0 [expr {$die_height - $margin}] $die_width $die_height] -soft

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

swap_scan_flops $scan_enable $scan_exclude

run_hook floorplan
save_stage 1_floorplan
