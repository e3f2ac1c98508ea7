# ============================================================================
# slack_gate.tcl
# Fails on layout slack or router faults not in pending
# ============================================================================

# Usage: tclsh slack_gate.tcl PENDING slack|drc LEVEL LOG [LEVEL LOG ...]
# A LOG prints 'worst slack max <ps>' (placement) or 'figure: STAGE CORNER
# setup|hold worst slack <ps> ps' and 'figure: STAGE router violations <n>'
# (later stages). A negative slack passes only while PENDING holds a row
# keyed <LEVEL>_<STAGE>_slack, where the stage is the log's name without
# its number (place, final), and router violations one keyed
# <LEVEL>_router_drc.

lassign $argv pending kind
set pairs [lrange $argv 2 end]
if {$pending eq "" || $kind ni {slack drc} || [llength $pairs] == 0 || [llength $pairs] % 2} {
  puts stderr "usage: tclsh slack_gate.tcl PENDING slack|drc LEVEL LOG \[LEVEL LOG ...\]"
  exit 2
}

# Pending keys
set listed {}
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)\s} "$line " -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

set failed 0
set passed 0
proc judge {ok level what key} {
  global listed failed passed
  if {$ok} {
    puts "PASS $level: $what"
    incr passed
  } elseif {$key in $listed} {
    puts "PASS $level: $what, listed as $key"
    incr passed
  } else {
    puts "FAIL $level: $what, and signoff/pending has no row $key"
    incr failed
  }
}

foreach {level log} $pairs {
  if {![file readable $log]} {
    puts "FAIL $level: no stage log $log"
    incr failed
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle

  if {$kind eq "drc"} {
    set counts [regexp -all -inline -line {^figure: \S+ router violations ([0-9]+)\s*$} $text]
    if {[llength $counts] == 0} {
      puts "FAIL $level: no router violation count in $log"
      incr failed
    }
    foreach {line count} $counts {
      judge [expr {$count == 0}] $level "router violations $count" ${level}_router_drc
    }
    continue
  }

  set slacks {}
  foreach {line value} [regexp -all -inline -line {^worst slack max (-?[0-9.]+)\s*$} $text] {
    lappend slacks [list "setup" $value]
  }
  foreach {line corner kind value} [regexp -all -inline -line {^figure: \S+ (\S+) (setup|hold) worst slack (-?[0-9.]+) ps\s*$} $text] {
    lappend slacks [list "$kind at $corner" $value]
  }
  if {[llength $slacks] == 0} {
    puts "FAIL $level: no slack line in $log"
    incr failed
    continue
  }
  regsub {^[0-9]+_} [file rootname [file tail $log]] "" stage
  foreach entry $slacks {
    lassign $entry what value
    judge [expr {$value >= 0}] $level "$stage, worst $what slack $value ps" ${level}_${stage}_slack
  }
}

puts "slack gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
