# ============================================================================
# flat_timing.tcl
# Flat timing and clock arrivals across both levels
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings/kit.tcl

# FLAT_CHECK is timing (one mode and corner) or clocks (one corner)
set check   $::env(FLAT_CHECK)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tag     [expr {$check eq "timing" ? "flat $mode $corner" : "clocks $corner"}]

set passed 0
set failed 0

# Pending keys
set listed {}
if {[file readable $::env(FLAT_PENDING)]} {
  set handle [open $::env(FLAT_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)\s} "$line " -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# A miss passes only while pending lists its key.
proc judge {ok key detail} {
  global listed
  set pending $::env(FLAT_PENDING)
  if {!$ok && $key in $listed} {
    result 1 $key "$detail, listed in $pending"
  } elseif {!$ok} {
    result 0 $key "$detail, and $pending has no row $key"
  } else {
    result 1 $key $detail
  }
}

proc finish {} {
  global passed failed tag
  puts "$tag: $passed passed, $failed failed"
  puts [expr {$failed > 0 || $passed == 0 ? "FLAT FAIL" : "FLAT PASS"}]
  exit [expr {$failed > 0 || $passed == 0}]
}

proc figure {what value {unit ""}} {
  puts [string trimright "figure: $::tag $what $value $unit"]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) \
  $::env(FLAT_TOP_PARASITICS)/$corner.spef $::env(FLAT_BANK_PARASITICS)/$corner.spef \
  $::env(FLAT_SDC)]
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result [expr {[llength $missing] == 0}] inputs \
  "[expr {[llength $inputs] - [llength $missing]}] of [llength $inputs] readable [join $missing]"
if {[llength $missing] > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Link both levels
# ----------------------------------------------------------------------------

# The cell libraries come first, since the first file sets the units (ps and
# fF). The macros have a typical view only, which every corner reads.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
set macro_names [lmap lib $macro_libs {file rootname [file tail $lib]}]

read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design neverset_bin

set banks [get_cells -quiet g_bank*.u_bank]
set bank_names [lsort [lmap bank $banks {get_full_name $bank}]]
set wanted [lmap index {0 1 2 3 4 5 6 7} {string cat "g_bank\[$index\].u_bank"}]
set linked {}
foreach bank $banks {
  if {[get_property $bank is_hierarchical]} {
    lappend linked [get_full_name $bank]
  }
}
result [expr {$bank_names eq $wanted && [llength $linked] == 8}] "bank instances" \
  "[llength $linked] of [llength $wanted] linked to the bin_bank netlist"

# Every leaf needs a Liberty view, or its arcs are missing from the graph.
set leaves [get_cells -hierarchical * -filter "is_hierarchical == false"]
set unlinked {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
result [expr {[llength $leaves] > 0 && [llength $unlinked] == 0}] "linked cells" \
  "[llength $leaves] leaf cells, [llength $unlinked] without a Liberty view [lrange $unlinked 0 2]"
figure cells [llength $leaves]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_PARASITICS)/$corner.spef
foreach bank $wanted {
  read_spef -path $bank $::env(FLAT_BANK_PARASITICS)/$corner.spef
}

# Drivers without parasitics are allowed only where nothing loads them, such
# as the unused read data of the last list SRAM and unused adder outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted  {}
set listed_drivers 0
set unread {}
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counted $kind $count
    set section $kind
  } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists section]} {
    incr listed_drivers
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      lappend unread $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [concat [get_pins -of_objects $net -filter "direction != output"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$section ne "unannotated" || [llength $loads] > 0} {
      lappend loaded $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend unread $line
  }
}
set annotation_read [expr {[dict size $counted] == 2 && [llength $unread] == 0 &&
  $listed_drivers == [tcl::mathop::+ {*}[dict values $counted]]}]
result [expr {$annotation_read && [llength $loaded] == 0}] parasitics \
  [expr {$annotation_read ?
    "$listed_drivers drivers without parasitics or with part, [llength $loaded] of them loaded [lrange $loaded 0 2]" :
    "annotation report not read [lrange $unread 0 2]"}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets in the constraints find the mean clock arrival once the
# tree is marked as built. That mean is taken over the flops of both levels
# here, and over the top's alone at the top's sign-off, where each bank is a
# macro.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "NOTE port budgets: counted from the mean clock arrival over the flops of both levels"

# The top's constraints know the SRAMs only through the bank's view. Their
# arcs carry 10% here as in the bank's own constraints, because both macros
# have a typical view alone.
set macro_cells [get_lib_cells -quiet [lmap name $macro_names {string cat */ $name}]]
result [expr {[llength $macro_cells] == [llength $macro_names]}] "macro derate" \
  "[llength $macro_cells] of [llength $macro_names] macro views at 0.90 early and 1.10 late"
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay 1.10 $macro_cells
puts "NOTE macros: [join $macro_names {, }] are timed from a typical view, so figures on their paths are estimates"

# ----------------------------------------------------------------------------
# Clocks and unconstrained endpoints
# ----------------------------------------------------------------------------

# Count and names of one check_setup warning, or "" when the report has a
# line that is not read
proc setup_warning {option} {
  with_output_to_variable text {check_setup -verbose $option}
  set count 0
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> count]} {
      continue
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne ""} {
      return ""
    }
  }
  if {$count != [llength $names]} {
    return ""
  }
  return [list $count $names]
}

set unclocked [setup_warning -no_clock]
result [expr {$unclocked ne "" && [lindex $unclocked 0] == 0}] "register clocks" \
  [expr {$unclocked eq "" ? "check_setup report not read" :
    "[lindex $unclocked 0] register clock pins without a clock [lrange [lindex $unclocked 1] 0 2]"}]

# An input port that nothing loads, and an endpoint at which no clocked data
# arrives, are left open or cut by the port constraints, which the top's
# sign-off judges. Any other one has lost a clock or a path across the
# hierarchy.
set open [setup_warning -unconstrained_endpoints]
set lost {}
if {$open ne ""} {
  foreach name [lindex $open 1] {
    set end [get_pins -quiet $name]
    if {[llength $end] == 0} {
      set end [get_ports -quiet $name]
    }
    if {[llength $end] != 1} {
      lappend lost $name
    } elseif {[get_property $end is_port] && [get_property $end direction] eq "input"} {
      continue
    } elseif {[llength [get_property $end clock_domains]] > 0} {
      lappend lost $name
    }
  }
}
figure "unconstrained endpoints" [expr {$open eq "" ? "unread" : [lindex $open 0]}]
result [expr {$open ne "" && [llength $lost] == 0}] "constrained endpoints" \
  [expr {$open eq "" ? "check_setup report not read" :
    "[lindex $open 0] unconstrained, [llength $lost] of them with clocked data [lrange $lost 0 2]"}]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

if {$check eq "timing"} {
  set endpoints [sta::endpoint_count]
  figure endpoints $endpoints
  result [expr {$endpoints > 0}] endpoints "$endpoints timed"

  # Register data pins of each level, for the worst slack inside the banks
  set data_pins {top {} bank {}}
  foreach pin [all_registers -data_pins] {
    dict lappend data_pins [expr {[string match g_bank* [get_full_name $pin]] ? "bank" : "top"}] $pin
  }

  foreach {kind side} {setup max hold min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 2}
    with_output_to_variable total {report_tns -$side -digits 2}
    set worst_read [regexp "^worst slack $side (-?\[0-9.\]+)\$" [string trim $worst] -> slack]
    set total_read [regexp "^tns $side (-?\[0-9.\]+)\$" [string trim $total] -> tns]
    if {!$worst_read || !$total_read} {
      result 0 "$kind report" "not read: [string trim $worst] [string trim $total]"
      continue
    }
    set violations [sta::endpoint_violation_count $side]
    figure "$kind worst slack" $slack ps
    figure "$kind tns" $tns ps
    figure "$kind violating endpoints" $violations
    judge [expr {$slack >= 0 && $violations == 0}] flat_${kind}_${mode}_$corner \
      "worst $kind slack $slack ps, tns $tns ps, $violations violating endpoints"
    dict for {level pins} $data_pins {
      set least ""
      foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {[string is double -strict $value] && abs($value) < 1e6 && ($least eq "" || $value < $least)} {
          set least $value
        }
      }
      figure "$kind worst slack $level registers" [expr {$least eq "" ? "none" : [format %.2f $least]}] ps
    }

    set report $reports/${kind}_${mode}_$corner.rpt
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report
    report_checks -path_delay $side -group_path_count 20 -format end -digits 2 >> $report
  }
  finish
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The limits are the specification's, in ps.
set insertion_limit      650.0
set bank_skew_limit      60.0
set hierarchy_skew_limit 120.0

# Skew is the spread, latest less earliest arrival, over every flop of a
# group, whether or not a path joins two of them. That is stricter than the
# pairwise skew of report_clock_skew, which counts launch and capture pairs
# only, and it still holds for paths that a later change adds. Arrivals are
# taken midway between early and late, so the 5% derate stays out of the
# spread. Clock gates sit one level up the tree and arrive early by design,
# so their clock pins, like those of the SRAMs, count for insertion and are
# reported beside the spread.
puts "NOTE insertion: the latest late arrival at any flop, clock gate or SRAM clock pin, derate included"
puts "NOTE skew: latest less earliest arrival over every flop of the group, arrivals midway between early and late, no pairing"

proc group_of {name} {
  if {[regexp {^g_bank\[(\d)\]\.u_bank/} $name -> index]} {
    return bank$index
  }
  return top
}

# Sinks by clock, kind and group, each as {pin early late}
set sinks {}
set unread {}
proc add_sink {clock kind pin} {
  global sinks unread
  set name  [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    lappend unread $name
    return
  }
  dict lappend sinks [list $clock $kind [group_of $name]] [list $name $early $late]
}

set macro_pins {}
set gate_pins {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  set is_macro [expr {[get_property $cell ref_name] in $macro_names}]
  if {$is_macro || [get_property $cell is_clock_gate]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend [expr {$is_macro ? "macro_pins" : "gate_pins"}] $pin
      }
    }
  }
}

foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $macro_names} {
      add_sink $clock flop $pin
    }
  }
  foreach {kind pins} [list gate $gate_pins sram $macro_pins] {
    foreach pin $pins {
      if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        add_sink $clock $kind $pin
      }
    }
  }
}
result [expr {[llength $unread] == 0}] "clock arrivals" \
  "[llength $unread] clock pins without a rising arrival [lrange $unread 0 2]"

# Count, earliest, latest and mean midway arrival, latest late arrival, and
# the pins at both ends, over the named groups and kinds of one clock
proc spread {clock members kinds} {
  global sinks
  set count 0
  set sum 0.0
  set latest_late -1e9
  foreach group $members {
    foreach kind $kinds {
      set key [list $clock $kind $group]
      if {![dict exists $sinks $key]} {
        continue
      }
      foreach sink [dict get $sinks $key] {
        lassign $sink name early late
        set middle [expr {($early + $late) / 2.0}]
        if {$count == 0 || $middle < $earliest} {
          set earliest $middle
          set first $name
        }
        if {$count == 0 || $middle > $latest} {
          set latest $middle
          set last $name
        }
        set latest_late [expr {max($latest_late, $late)}]
        set sum [expr {$sum + $middle}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list $count $earliest $latest [expr {$sum / $count}] $latest_late $first $last]
}

set report_file $reports/clocks_$corner.rpt
set report [open $report_file w]
puts $report [format "%-10s %-6s %-5s %6s %8s %8s %8s %8s %7s  %s" \
  Clock Group Kind Sinks Earliest Latest Mean Late Spread "Earliest and latest pins"]

# Figures and a report row of one clock over the named groups; returns
# {count insertion skew}, empty when no sink is found
proc show {clock label members kind} {
  global report
  set found [spread $clock $members $kind]
  if {$found eq ""} {
    return ""
  }
  lassign $found count earliest latest mean late first last
  set skew [expr {$latest - $earliest}]
  figure "$clock $label $kind sinks" $count
  figure "$clock $label $kind insertion" [format %.1f $late] ps
  figure "$clock $label $kind mean" [format %.1f $mean] ps
  figure "$clock $label $kind skew" [format %.1f $skew] ps
  puts $report [format "%-10s %-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %7.1f  %s %s" \
    $clock $label $kind $count $earliest $latest $mean $late $skew $first $last]
  return [list $count $late $skew]
}

# Core clock by group, then across the hierarchy
set groups [list top {*}[lmap index {0 1 2 3 4 5 6 7} {string cat bank $index}]]
set empty {}
set insertion 0.0
set bank_skew 0.0
foreach group $groups {
  foreach kind {flop gate sram} {
    set found [show core_clk $group $group $kind]
    if {$found eq ""} {
      if {$kind eq "flop" || ($kind eq "sram" && $group ne "top")} {
        lappend empty "$group ${kind}s"
      }
      continue
    }
    lassign $found count late skew
    set insertion [expr {max($insertion, $late)}]
    if {$kind eq "flop" && $group ne "top"} {
      set bank_skew [expr {max($bank_skew, $skew)}]
    }
  }
}
set whole [show core_clk all $groups flop]
result [expr {[llength $empty] == 0 && $whole ne ""}] "core_clk sinks" \
  "[expr {$whole eq {} ? 0 : [lindex $whole 0]}] flops, [llength $empty] groups without sinks [join $empty {, }]"

if {[llength $empty] == 0 && $whole ne ""} {
  judge [expr {$insertion <= $insertion_limit}] clock_insertion_$corner \
    [format "core_clk insertion %.1f ps, limit %.0f ps" $insertion $insertion_limit]
  judge [expr {$bank_skew <= $bank_skew_limit}] clock_skew_bank_$corner \
    [format "core_clk skew in the worst bank %.1f ps, limit %.0f ps" $bank_skew $bank_skew_limit]
  judge [expr {[lindex $whole 2] <= $hierarchy_skew_limit}] clock_skew_hierarchy_$corner \
    [format "core_clk skew across the hierarchy %.1f ps, limit %.0f ps" [lindex $whole 2] $hierarchy_skew_limit]
}

# The fabric clock reaches the top alone and has no limit of its own.
set fabric [show fabric_clk top top flop]
show fabric_clk top top gate
result [expr {$fabric ne ""}] "fabric_clk sinks" \
  "[expr {$fabric eq {} ? 0 : [lindex $fabric 0]}] flops in the top"
puts "NOTE fabric_clk: reported only, since the limits are those of the core clock"

close $report
report_clock_latency -include_internal_latency >> $report_file
finish
