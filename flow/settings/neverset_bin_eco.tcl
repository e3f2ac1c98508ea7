# ============================================================================
# neverset_bin_eco.tcl
# Settings of the functional change on the routed top
# ============================================================================

# Largest share of a bin of ten rows that the change's cells may fill
set eco_density 0.50
