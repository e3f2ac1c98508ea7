# ============================================================================
# layout_netlist.tcl
# Verilog netlist of a placed or routed DEF
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings/kit.tcl
source $root/flow/settings/$::env(LEVEL).tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps have only supply pins and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
