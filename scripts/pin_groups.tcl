# ============================================================================
# pin_groups.tcl
# Port groups of both levels and their edges
# ============================================================================

# Each group gives its name, its edge and the patterns of its ports, in the
# order of the interface specification. A port belongs to the first group
# that one of its patterns matches. The placer takes its pin regions from
# the level's flow settings, and the floorplan check holds the placed pins
# to this table.
set pin_groups(neverset_bin) {
  {{clock and reset}  southwest  {core_clk core_rst_n}}
  {{primitive input}  west       {prim_*}}
  {{chunk output}     east       {chunk_*}}
  {events             east       {perf_append*}}
  {configuration      north      {fabric_clk ahb_*}}
  {scan               south      {scan_*}}
}

set pin_groups(bin_bank) {
  {clock              south      {core_clk}}
  {reset              south      {core_rst_n}}
  {{lane bus}         south      {lane_ref* lane_hit* lane_flush}}
  {credits            south      {credit_return*}}
  {chunk              south      {chunk_*}}
  {events             south      {perf_append*}}
  {scan               south      {scan_*}}
}

# Group of a port as {name edge patterns}, or empty when no group holds it
proc port_group {level port} {
  foreach group $::pin_groups($level) {
    foreach pattern [lindex $group 2] {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}
