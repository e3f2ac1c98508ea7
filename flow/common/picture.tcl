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
# the drawing and closes again. Power straps and signal wires hide the cells
# and the state tables at this scale, so only the pins of the signal nets
# are drawn. Fill cells are left out, and the clock nets are highlighted
# over the cells.
proc draw {} {
  gui::fit
  foreach control {Nets/Power Nets/Ground Misc/Instances/names "Instances/Physical/Fill cell"
                   "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"} {
    gui::set_display_controls $control visible false
  }
  foreach control {"Misc/Detailed view" Nets/Clock} {
    gui::set_display_controls $control visible true
  }

  # Rows at the top would cover the spine's cells.
  if {$::env(LEVEL) eq "bin_bank"} {
    gui::set_display_controls Rows/$::site visible true
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      gui::highlight_net [$net getName] 1
    }
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw false
