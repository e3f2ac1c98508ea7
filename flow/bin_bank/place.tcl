# ============================================================================
# place.tcl
# Bank pins, placement, scan stitching and timing repair
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/scan.tcl

open_stage 2_pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A first placement without pins gives the pin placer its wire lengths.
global_placement -skip_io -density $place_density

set centre [expr {[$die dx] / 2.0 / $dbu}]
place_pin -pin_name $clock_port -layer $pin_layer -location [list $centre 0] -force_to_die_boundary

set lane_names {}
foreach pattern $lane_pins {
  foreach port [get_ports $pattern] {
    lappend lane_names [get_full_name $port]
  }
}
set other_names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne $clock_port && [lsearch -exact $lane_names $name] < 0} {
    lappend other_names $name
  }
}
set lane_low  [expr {$centre - $lane_span / 2.0}]
set lane_high [expr {$centre + $lane_span / 2.0}]
set_io_pin_constraint -pin_names $lane_names  -region bottom:$lane_low-$lane_high
set_io_pin_constraint -pin_names $other_names -region bottom:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Chunk queue box at the handshake pins. The placer keeps every other cell
# out of a region, so the box stays small.
set x_sum 0
foreach port $queue_ports {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
}
lassign $queue_box box_width box_height
set x_mid  [expr {$x_sum / [llength $queue_ports]}]
set x_low  [expr {max([$die xMin], $x_mid - round($box_width * $dbu / 2))}]
set x_high [expr {min([$die xMax], $x_mid + round($box_width * $dbu / 2))}]

set region [odb::dbRegion_create $block chunk_queue]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x_low [$die yMin] $x_high [expr {[$die yMin] + round($box_height * $dbu)}]
set group [odb::dbGroup_create $region chunk_queue]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $queue_registers {
    if {[string match $pattern $name]} {
      $group addInst $inst
      break
    }
  }
}
puts "place: [llength [$group getInsts]] chunk queue registers held at their pins"

global_placement -timing_driven -routability_driven -density $place_density
run_hook global_placement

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
