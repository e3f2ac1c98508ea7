# ============================================================================
# grid.tcl
# Strap patterns centred on the outline
# ============================================================================

# Each pattern of strap pairs is centred on the outline, so that no pair runs
# past the edge for any size that the floorplan derives. The length runs
# across the straps, and the offset is kept on a 4 nm grid.
proc centred_straps {strap length} {
  dict with strap {
    set span   [expr {2 * $width + $spacing}]
    set count  [expr {floor(($length - $span) / $pitch)}]
    set offset [expr {round(($length - $span - $count * $pitch) / 2.0 / 0.004) * 0.004}]
  }
  return [list -width $width -spacing $spacing -pitch $pitch -offset $offset]
}
