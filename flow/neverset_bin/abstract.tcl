# ============================================================================
# abstract.tcl
# Top LEF and one corner's timing view
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl

set handoff_dir $::env(HANDOFF_OUT)
file mkdir $handoff_dir

open_stage 6_final

# ----------------------------------------------------------------------------
# Physical view
# ----------------------------------------------------------------------------

# The supply ports hold pin shapes where straps of M1, M2, M6 and M8 end at
# the die edge, besides the M9 straps. The GPU's grid joins the block on its
# M8 and M9 straps, so the abstract gives those as the supply pins and
# nothing else. The database is not saved afterwards. Every layer is closed
# over the whole die, as at the bank, and the GPU reaches the block only at
# its pins.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
      error "abstract: supply net [$net getName] has no port"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }

    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] ni {M8 M9}} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
      }
    }
    if {$count == 0} {
      error "abstract: [$net getName] has no strap on M8 or M9"
    }
    puts "abstract: [$net getName] has $count strap pins on M8 and M9"
  }

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# A driving cell on the clock port would enter every arc of the view, and
# case analysis would leave the scan arcs out of it. The view is written
# without both, as the bank's is.
set ::clock_tree_built 1
rename set_driving_cell  sdc_set_driving_cell
rename set_case_analysis sdc_set_case_analysis
proc set_driving_cell  {args} {}
proc set_case_analysis {args} {}
read_constraints
rename set_driving_cell  {}
rename set_case_analysis {}
rename sdc_set_driving_cell  set_driving_cell
rename sdc_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]

read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $handoff_dir/${design}_$corner.lib
