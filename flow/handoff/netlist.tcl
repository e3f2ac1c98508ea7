# ============================================================================
# netlist.tcl
# Routed netlists and parasitics of one level
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl

set handoff_dir $::env(HANDOFF_OUT)
file mkdir $handoff_dir

open_stage 6_final

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are found by their LEF class. The kit's decap
# cells are spacers like its fill, and the design places none.
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
puts "handoff: physical cells of [llength $physical_masters] masters: $physical_masters"

write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every extraction corner of
# sign-off gets the same extraction. Via resistance comes from the kit's RC
# settings, as in the final stage.
set_kit_rc
extract_parasitics -ext_model_file $rc_rules
foreach spef_corner $::env(HANDOFF_SPEF_CORNERS) {
  write_spef $handoff_dir/${design}_$spef_corner.spef
}
