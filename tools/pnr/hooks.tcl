# ============================================================================
# hooks.tcl
# laypnr commands at the flow's hook points
# ============================================================================

# ----------------------------------------------------------------------------
# After constraints
# ----------------------------------------------------------------------------

# Placement estimates follow the kit's extraction rules rather than the flat
# per-layer values, so that placed slack foretells the extracted one.
proc hook_after_constraints {} {
  set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
