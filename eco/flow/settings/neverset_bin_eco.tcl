# ============================================================================
# neverset_bin_eco.tcl
# Settings of the functional change on the routed top
# ============================================================================

# Largest share of a bin of ten rows that the change's cells may fill
set eco_density 0.50

# Input buffer for a port that drives no buffer yet
set eco_port_buffer BUFx2_ASAP7_75t_R

# Slew margin in percent of the change's repair. At none, two inputs of a
# new gate reached 0.3212 ns at SS against the 0.32 ns limit.
set eco_slew_margin 20
