# ============================================================================
# pdn.tcl
# Bank power grid from M1 rails to M6 pins
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/grid.tcl

open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set across [expr {double([$die dx]) / $dbu}]
set down   [expr {double([$die dy]) / $dbu}]

# M2 doubles the M1 rails, so that each rail reaches the M5 straps through
# a short via stack.
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[centred_straps $m5_strap $across]
add_pdn_stripe -grid core -layer M6 {*}[centred_straps $m6_strap $down]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars, met by the M5 straps that pass over.
define_pdn_grid -name macros -macro -cells [list $list_master $state_master] \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_stage 2_pdn
