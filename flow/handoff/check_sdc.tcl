# ============================================================================
# check_sdc.tcl
# Hand-off constraints read alone on the netlist
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

set passed 0
set failed 0

proc item {name ok text} {
  global passed failed
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

proc some {names} {
  set shown [join [lrange $names 0 3] ", "]
  if {[llength $names] > 4} {
    append shown " and [expr {[llength $names] - 4}] more"
  }
  return $shown
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The kit's clock gates pass no rising edge in the timer once their test
# enable is held at 1, because the condition on one falling arc also turns
# off the unconditioned rising arc. Registers behind them would then be
# unclocked in shift, so the sequential libraries are read from copies
# without that condition, as sign-off reads them.
proc mended_library {path work} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
               $text {\1} text]
  if {$count == 0} {
    error "check_sdc: no clock gate arc to mend in $path"
  }
  file mkdir $work
  set copy $work/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

set corner $::env(CHECK_CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs [level_libs $corner]] {
  read_liberty [mended_library $lib $::env(CHECK_WORK)]
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------

# check_setup's report as {kind names}, kind being input, output, endpoint
# or the report's own words
proc setup_findings {} {
  sta::redirect_string_begin
  set status [catch {check_setup -verbose} error]
  set text [sta::redirect_string_end]
  if {$status != 0} {
    return [list error [list $error]]
  }
  set findings {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> words]} {
      if {[regexp {^input port.* missing set_input_delay} $words]} {
        set kind input
      } elseif {[regexp {^output port.* missing set_output_delay} $words]} {
        set kind output
      } elseif {[regexp {^unconstrained endpoint} $words]} {
        set kind endpoint
      } else {
        set kind $words
      }
      dict set findings $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend findings $kind $name
    } elseif {[string trim $line] ne ""} {
      dict lappend findings other [string trim $line]
    }
  }
  return $findings
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# An asynchronous input has no input delay, and a set_max_delay bounds
# every path from it.
proc bounded_input {name} {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained \
              -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {[$end is_unconstrained]} {
      return 0
    }
  }
  return 1
}

# An endpoint that has a constrained path, for setup or hold
proc timed_endpoint {name} {
  set pin [pin_or_port $name]
  return [expr {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay min_max]] > 0}]
}

# Paths also end at pins that no check is made on: outputs that drive no
# load (unread macro data bits) and inputs of gates that case analysis holds
# constant. Only ports and the pins of setup and hold checks count, and the
# clock network is left out.
proc checked_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup hold recovery removal}} {
      return 1
    }
  }
  return 0
}

proc unconstrained_ends {} {
  set open_ends {}
  set dead_ends {}
  foreach end [find_timing_paths -unconstrained -path_delay min_max -path_group unconstrained \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[sta::is_clock $pin]} {
      continue
    }
    if {[checked_pin $pin]} {
      lappend open_ends [get_full_name $pin]
    } else {
      lappend dead_ends [get_full_name $pin]
    }
  }
  return [list [lsort -unique $open_ends] [lsort -unique $dead_ends]]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

set modes {}
foreach {mode sdc} $::env(CHECK_SDCS) {
  lappend modes $mode
  sta::clear_sta

  # A source command in the constraints is recorded and not followed, so
  # that no file outside them, the sign-off helper least of all, can serve.
  # The timer's own capture of output swallows errors, so the report
  # stream is taken around a catch here.
  set sourced {}
  rename source tcl_source
  proc source {args} {
    lappend ::sourced [lindex $args end]
  }
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  rename source {}
  rename tcl_source source

  set file [open $sdc]
  set text [read $file]
  close $file

  set read($mode) [expr {$status == 0}]
  item read/$mode $read($mode) [expr {$status == 0 ? "$sdc read to its end" : $error}]

  set outside [expr {[llength $sourced] == 0 && [string first /opt/signoff $text] < 0}]
  item files/$mode $outside [expr {$outside ? "no other file" : "sources [some $sourced], or names /opt/signoff"}]

  # A name that matches nothing is only a warning in the timer.
  set warnings [regexp -all -inline -line {^Warning.*$} $messages]
  item names/$mode [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] == 0 ? "every name matches" : [some $warnings]}]

  if {!$read($mode)} {
    item unconstrained/$mode 0 "not run, the constraints did not read"
    continue
  }

  lassign [unconstrained_ends] open_ends dead_ends
  item unconstrained/$mode [expr {[llength $open_ends] == 0}] \
    [expr {[llength $open_ends] == 0 ? "no path, beside [llength $dead_ends] pins without a check" \
                                     : "[llength $open_ends] endpoints: [some $open_ends]"}]

  # Exceptions leave some findings of check_setup standing by design, as
  # sign-off reads them. An input without a delay must be bounded by
  # set_max_delay, and an endpoint must have a timed path here or in
  # another mode.
  set findings($mode) [setup_findings]
  set left($mode) {}
  set bounded($mode) {}
  set endpoints($mode) {}
  dict for {kind names} $findings($mode) {
    foreach name $names {
      if {$kind eq "input" && [bounded_input $name]} {
        lappend bounded($mode) $name
      } elseif {$kind eq "endpoint" && [timed_endpoint $name]} {
        continue
      } elseif {$kind eq "endpoint"} {
        lappend endpoints($mode) $name
      } else {
        lappend left($mode) "$kind: $name"
      }
    }
    if {[llength $names] == 0} {
      lappend left($mode) $kind
    }
  }
  puts "findings/$mode: $findings($mode)"
}

# ----------------------------------------------------------------------------
# Setup findings across the modes
# ----------------------------------------------------------------------------

foreach mode $modes {
  if {!$read($mode)} {
    item check_setup/$mode 0 "not run, the constraints did not read"
    continue
  }
  set untimed {}
  foreach name $endpoints($mode) {
    set elsewhere 0
    foreach other $modes {
      if {$other ne $mode && $read($other) &&
          [lsearch -exact [expr {[dict exists $findings($other) endpoint] ? [dict get $findings($other) endpoint] : {}}] $name] < 0} {
        set elsewhere 1
      }
    }
    if {!$elsewhere} {
      lappend untimed $name
    }
  }
  set faults [concat $left($mode) [lmap name $untimed {string cat "untimed in every mode: " $name}]]
  set elsewhere [expr {[llength $endpoints($mode)] - [llength $untimed]}]
  set accepted "inputs bounded by set_max_delay [llength $bounded($mode)], endpoints timed in another mode $elsewhere"
  item check_setup/$mode [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "clean, beside $accepted" : [some $faults]}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
