# ============================================================================
# floorplan.tcl
# Bank outline, macros, taps and scan swap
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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[info exists scan_twin([$master getName])]} {
    set twin [$db findMaster $scan_twin([$master getName])]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# The SRAM column must fit between the outline's inset rows, and macros,
# cells with their repair room and taps within the utilization limit. Taps
# stand at both ends of each row and about every tap distance.
set column_height [expr {-$stack_gap}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $list_master} {
    set column_height [expr {$column_height + ([[$inst getMaster] getHeight] / $dbu + $stack_gap) / 2.0}]
  }
}
set column_base [expr {ceil($core_inset / $macro_pitch - 1e-6) * $macro_pitch}]
set die_rows    [expr {int(round(($die_height - 2 * $core_inset) / $row_height))}]
set tap_area    [master_area [$db findMaster $tap_cell]]
set logic_area  [expr {($cell_area + $scan_area) * (1.0 + $repair_room)}]
set taps        [expr {$die_rows * (2.0 + $die_width / $tap_distance)}]
set estimate    [expr {($macro_area + $logic_area + $taps * $tap_area) / ($die_width * $die_height)}]
puts [format "floorplan: macros %.0f, cells %.0f, scan %.0f, with repair %.0f um2" \
  $macro_area $cell_area $scan_area $logic_area]
puts [format "floorplan: die %.3f x %.3f um, utilization %.1f%% estimated" \
  $die_width $die_height [expr {100.0 * $estimate}]]

if {$column_base + $column_height > $die_height - $core_inset} {
  puts [format "floorplan: ERROR the list SRAM column of %.3f um does not fit the frozen height of %.3f um" \
    $column_height $die_height]
  exit 1
}
if {$estimate > $utilization_max} {
  puts [format "floorplan: ERROR the netlist fills %.1f%% of the frozen outline, above %.0f%%" \
    [expr {100.0 * $estimate}] [expr {100.0 * $utilization_max}]]
  exit 1
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc table_of {name pattern} {
  if {![regexp -- $pattern [string map {\\ {}} $name] -> table]} {
    error "floorplan: no table in the name $name"
  }
  return $table
}

array set lists  {0 {} 1 {}}
array set states {0 {} 1 {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $list_master} {
    lappend lists([table_of [$inst getName] $list_pattern]) [$inst getName]
  } elseif {$master eq $state_master} {
    lappend states([table_of [$inst getName] $state_pattern]) [$inst getName]
  }
}
foreach table {0 1} {
  if {[llength $lists($table)] == 0 || [llength $lists($table)] != [llength $lists(0)] ||
      [llength $states($table)] != 1} {
    error "floorplan: table $table has [llength $lists($table)] list and [llength $states($table)] state macros"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# List SRAMs stack from the bottom row in two columns flush with the sides,
# with a gap that keeps the lowest pins of each clear of the one below.
foreach table {0 1} {
  set y $column_base
  foreach name [lsort -dictionary $lists($table)] {
    lassign [macro_size $name] width height
    set x [expr {$table == 0 ? 0.0 : $die_width - $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $table_orient($table) -exact
    set y [expr {$y + $height + $stack_gap}]
  }
  set column_width $width
}

# The state table stands beside its column at mid-height, with a gap that
# lets the SRAM pins behind it climb to M5 and M6.
lassign $access_grid grid_offset grid_pitch
proc grid_phase {x offset pitch} {
  set phase [expr {fmod($x - $offset, $pitch)}]
  return [expr {$phase < 0 ? $phase + $pitch : $phase}]
}

lassign [macro_size [lindex $states(0) 0]] state_width state_height
set state_x(0) [expr {$column_width + $state_gap}]
set state_x(1) [expr {$die_width - $column_width - $state_gap - $state_width}]

# The mirrored table is moved by less than one track pitch, so that the
# tracks meet its east pins as they meet the west pins of the other table.
# At the plain offset the router left 400 spacing faults at its pins.
set east_edge [expr {$state_x(0) + $state_width}]
set phase_sum [expr {[grid_phase $state_x(1) $grid_offset $grid_pitch] + [grid_phase $east_edge $grid_offset $grid_pitch]}]
set shift     [expr {fmod($grid_pitch - fmod($phase_sum, $grid_pitch), $grid_pitch)}]
set state_x(0) [expr {round(($state_x(0) + $shift) * 1000.0) / 1000.0}]

foreach table {0 1} {
  set name [lindex $states($table) 0]
  set y [expr {$column_base + round(($column_height - $state_height) / 2.0 / $macro_pitch) * $macro_pitch}]
  place_macro -macro_name $name -location [list $state_x($table) $y] -orientation $table_orient($table) -exact
}

# Keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
  }
}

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
