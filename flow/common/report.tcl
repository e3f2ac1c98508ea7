# ============================================================================
# report.tcl
# Slack, clock and size figures of a stage
# ============================================================================

# One line a figure in the log, in ps and um, and the paths in reports/.
proc report_stage {stage} {
  global out_dir corners

  report_design_area
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "figure: %s %s %s wns %.1f tns %.1f ps" $stage $corner $check \
        [expr {min(0.0, $worst)}] $total]
      puts [format "figure: %s %s %s worst slack %.1f ps" $stage $corner $check $worst]
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} > $out_dir/reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 \
      -fields {slew cap fanout} > $out_dir/reports/${stage}_hold_$corner.rpt
  }
  report_clock_skew -setup -include_internal_latency
  report_clock_skew -hold -include_internal_latency
  report_clock_latency -include_internal_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $out_dir/reports/${stage}_drv.rpt
}

# Router violations as the router's own report lists them. A missing report
# stops the stage, because no count can then be given.
proc report_routing {stage} {
  global out_dir
  set report $out_dir/reports/${stage}_drc.rpt
  if {![file exists $report]} {
    error "report: no violation report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "figure: $stage router violations $count"
  report_wire_length -summary
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Internal clock latency of a block by its timing view, early and late, at
# the smallest input slew of the table.
proc view_clock_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set latency {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "report: no ${side}_clock_tree_path in $view"
    }
    lappend latency $value
  }
  return $latency
}

# Arrival at each flop, midway between early and late. A block's flops
# arrive at its pin's arrival plus its internal latency.
proc report_clock_arrivals {stage clock} {
  global corners
  foreach corner $corners {
    set flops {}
    set blocks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "report: no rising arrival at [get_full_name $pin]"
      }
      set arrival [expr {($early + $late) / 2.0}]
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[info exists ::bank_master] && [$master getName] eq $::bank_master} {
        lappend blocks [list [get_full_name $pin] $arrival]
      } elseif {![$master isBlock]} {
        lappend flops $arrival
      }
    }
    set flops [lsort -real $flops]
    set mean  [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set least [lindex $flops 0]
    set most  [lindex $flops end]
    puts [format "figure: %s %s %s flops %d, latency %.1f to %.1f, mean %.1f, skew %.1f ps" \
      $stage $corner $clock [llength $flops] $least $most $mean [expr {$most - $least}]]

    foreach block $blocks {
      lassign $block name arrival
      lassign [view_clock_latency $::views_dir/${::bank_master}_$corner.lib] early late
      set inner [expr {($early + $late) / 2.0}]
      set least [expr {min($least, $arrival + $inner)}]
      set most  [expr {max($most, $arrival + $inner)}]
      puts [format "figure: %s %s %s pin %.1f, internal %.1f, flops about %.1f ps" \
        $stage $corner $name $arrival $inner [expr {$arrival + $inner}]]
    }
    if {[llength $blocks] > 0} {
      puts [format "figure: %s %s %s across the levels, latency %.1f to %.1f, skew %.1f ps" \
        $stage $corner $clock $least $most [expr {$most - $least}]]
    }
  }
}
