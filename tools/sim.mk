# ============================================================================
# sim.mk
# Simulator command lines of the project's own checks
# ============================================================================

# Four-state run of a file list: $(1) list, $(2) top module
SIM_RUN      = $(SIM) -f $(1) --top $(2)

# Netlists with the kit's cell models, whose specify blocks stay off
SIM_RUN_GATE = $(SIM) -nospecify -f $(1) --top $(2)
