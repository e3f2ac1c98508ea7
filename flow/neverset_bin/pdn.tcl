# ============================================================================
# pdn.tcl
# Top power grid from M9 down to the banks' M6 pins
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
# Die grid
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set across [expr {double([$die dx]) / $dbu}]
set down   [expr {double([$die dy]) / $dbu}]

define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[centred_straps $m5_strap $across]
add_pdn_stripe -grid core -layer M6 {*}[centred_straps $m6_strap $down]
add_pdn_stripe -grid core -layer M7 {*}[centred_straps $m7_strap $across]
add_pdn_stripe -grid core -layer M8 {*}[centred_straps $m8_strap $down]
add_pdn_stripe -grid core -layer M9 {*}[centred_straps $m9_strap $across]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The M7 straps that cross a bank drop onto its M6 supply pins.
define_pdn_grid -name banks -macro -cells $bank_master -orient {R0 MX} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

run_hook pdn
save_stage 2_pdn
