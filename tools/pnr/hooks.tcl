# ============================================================================
# hooks.tcl
# laypnr commands at the flow's hook points
# ============================================================================

# ----------------------------------------------------------------------------
# After constraints
# ----------------------------------------------------------------------------

# Placement estimates follow the kit's extraction rules rather than the flat
# per-layer values, so that placed slack foretells the extracted one.
#
# Repair also buffers nets into and over the hardened banks against
# crosstalk, which no limit asks for. At the top's global route that took
# 17,538 buffers in 15,617 nets (RSZ-9972), so it is turned off.
#
# Where the settings give repair_area_per_period, repair prices period in
# area at that rate. At the default the top's route repair stopped 0.5 ps
# short on one endpoint (RSZ-9933), with 235% of its cell area free.
proc hook_after_constraints {} {
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set_signoff_parts -noise_cures 0
  if {[info exists ::repair_area_per_period]} {
    set_opt_config -area_per_period $::repair_area_per_period
  }
}

# ----------------------------------------------------------------------------
# After detailed route
# ----------------------------------------------------------------------------

# Setup and hold are repaired once more on extracted wires, and the routes
# are mended round each change. Setup aims 3 ps above zero, because the
# first sign-off of the top read one endpoint 0.16 ps short where the flow
# read it met. -all_gains keeps rounds of small gain and lets the last one
# move the clock of a late register: without it the top stopped 1.7 ps
# short.
#
# The scan enable is held by case analysis, so its slews are repaired in a
# second call with the case lifted and no timing aim. On the routed top the
# enable's buffer tree reached 0.42 ns against the 0.32 ns limit, which the
# repair on global routes had met with its 30% margin. The router's report
# is then written anew, so that the stage's count holds for the wires that
# it saves.
proc hook_route {} {
  global out_dir rc_rules route_bottom route_top hold_margin scan_enable slew_margin
  repair_routed_timing \
    -all_gains \
    -setup_margin 3 \
    -hold_margin  $hold_margin \
    -extract_args "-ext_model_file $rc_rules" \
    -route_args   "-bottom_routing_layer $route_bottom -top_routing_layer $route_top"

  unset_case_analysis [get_ports $scan_enable]
  repair_routed_timing \
    -skip_hold \
    -setup_margin -1000000 \
    -design_args  "-slew_margin $slew_margin" \
    -extract_args "-ext_model_file $rc_rules" \
    -route_args   "-bottom_routing_layer $route_bottom -top_routing_layer $route_top"
  read_constraints
  set_propagated_clock [all_clocks]

  detailed_route -check_only -output_drc $out_dir/reports/5_route_drc.rpt
}
