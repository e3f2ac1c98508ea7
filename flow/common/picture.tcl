# ============================================================================
# picture.tcl
# Layout picture of a stage's DEF
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The display controls exist only in the viewer, which the session opens for
# the drawing and closes again. Power straps hide the cells at this scale.
proc draw {} {
  gui::fit
  foreach control {Nets/Power Nets/Ground Misc/Instances/names} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
