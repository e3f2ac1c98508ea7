# ============================================================================
# stage.tcl
# Loading, saving and hooks shared by every stage
# ============================================================================

set flow_dir  [file normalize [file dirname [info script]]/..]
set out_dir   $::env(PNR_OUT)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners   [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : $corner}]

source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

file mkdir $out_dir/reports

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# With more than one corner, each gets its own scene and libraries.
proc read_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs level_lefs level_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat [corner_libs $corners] $macro_libs [level_libs $corners]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs [level_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

proc open_stage {name} {
  global out_dir corners
  read_views $corners
  read_db $out_dir/$name.odb
}

# Every stage leaves its own database and a DEF, which other tools read.
proc save_stage {name} {
  global out_dir
  write_db $out_dir/$name.odb
  write_def $out_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_kit_rc
  run_hook after_constraints
}

# The scan enable is held by case analysis, which hides its slews from the
# timer. Repair then left its tree too weak for shift, at 0.40 ns against
# the 0.32 ns limit at sign-off. It is repaired with the case lifted, and
# the constraints are read again.
proc repair_scan_enable {margin} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $margin
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Commands that only one tool has stay in the file named by FLOW_HOOKS, as
# procedures hook_<point>. Another tool runs the stages without them.
proc run_hook {point} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  if {[llength [info procs ::hook_loaded]] == 0} {
    uplevel #0 [list source $::env(FLOW_HOOKS)]
    proc ::hook_loaded {} {}
  }
  if {[llength [info procs ::hook_$point]] > 0} {
    puts "hook: $point"
    uplevel #0 ::hook_$point
  }
}
