# ============================================================================
# eco_picture.tcl
# Layout picture with the functional change's cells marked
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set file [open $::env(PICTURE_ADDED)]
set added [split [string trim [read $file]] \n]
close $file

# Wires and fill hide the cells at this scale. The added cells are
# highlighted over the rest, once on the whole die and once on the box
# that holds them.
proc draw {} {
  set block [ord::get_db_block]
  foreach control {Nets/Power Nets/Ground Misc/Instances/names "Instances/Physical/Fill cell"
                   "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Detailed view" visible true

  set x_min ""
  foreach name $::added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }

  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

  set unit [$block getDbUnitsPerMicron]
  set margin [expr {10 * $unit}]
  save_image -area [list [expr {double($x_min - $margin) / $unit}] [expr {double($y_min - $margin) / $unit}] \
                         [expr {double($x_max + $margin) / $unit}] [expr {double($y_max + $margin) / $unit}]] \
    -width $::env(PICTURE_WIDTH) [string map {.png _zoom.png} $::env(PICTURE_PNG)]
}
gui::show draw false
