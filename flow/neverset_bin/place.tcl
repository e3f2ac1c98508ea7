# ============================================================================
# place.tcl
# Top pins, placement, scan stitching and timing repair
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/scan.tcl

open_stage 2_pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A first placement without pins gives the pin placer its wire lengths.
global_placement -skip_io -density $place_density

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# The clock and its reset enter at the southwest corner, beside the clock
# controller.
set x 1.0
foreach name [port_names $corner_pins] {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 1.0}]
}

# Primitive and chunk ports face the spine on the west and east edges.
set bank_height [expr {($die_height - $spine) / 2.0 - $margin}]
set spine_low   [expr {$margin + $bank_height}]
set spine_high  [expr {$spine_low + $spine}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$spine_low-$spine_high

set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names $north_pins] \
  -region top:[expr {$centre - $north_span / 2.0}]-[expr {$centre + $north_span / 2.0}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
run_hook global_placement

# ----------------------------------------------------------------------------
# Primitive input register
# ----------------------------------------------------------------------------

# Each input register bit fans out to the 32 FIFO entries along the spine,
# so timing-driven placement pulls some bits far from their west pins, where
# the port budget can't carry the wire. They go into columns beside their
# pins, and the long wire falls on the register-to-FIFO paths, which have
# the whole cycle.
# The cells from a pin to its register bit: the bit, then any buffers or
# inverters that placement put in front of it, up to the pin's net.
proc input_chain {inst} {
  set chain [list $inst]
  set iterm [$inst findITerm D]
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    if {[llength [$net getBTerms]] == 1} {
      return [list [lindex [$net getBTerms] 0] $chain]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell   [$driver getInst]
    set inputs {}
    foreach other [$cell getITerms] {
      if {[$other isInputSignal] && ![$other isOutputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    lappend chain $cell
    set iterm [lindex $inputs 0]
  }
  return {}
}

set input_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_prim_in.in_*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set found [input_chain $inst]
    if {$found ne {}} {
      lassign $found bterm chain
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
      lappend input_flops [list [$pin_box yCenter] $chain]
    }
  }
}

set input_columns 8
set input_pitch   1.6
set column        0
foreach entry [lsort -integer -index 0 $input_flops] {
  lassign $entry pin_y chain
  set x [expr {round(($margin + 1.0 + $column * $input_pitch) * $dbu)}]
  foreach cell $chain {
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
  }
  set column [expr {($column + 1) % $input_columns}]
}
puts "placed [llength $input_flops] input register bits beside their pins"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_scan_enable $slew_margin
repair_tie_fanout [join $tie_lo /]
repair_tie_fanout [join $tie_hi /]
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

run_hook place
save_stage 3_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $out_dir/reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/reports/3_place_drv.rpt

# Congestion estimate only: the routes are not kept.
global_route -verbose -allow_congestion -congestion_report_file $out_dir/reports/3_place_congestion.rpt
