# ============================================================================
# slack_gate.tcl
# Fails on negative layout slack not in pending
# ============================================================================

# Usage: tclsh slack_gate.tcl PENDING LEVEL LOG [LEVEL LOG ...]
# Each LOG is a stage log that prints 'worst slack max <ps>'. A negative
# figure passes only while PENDING holds a row keyed <LEVEL>_layout_slack.

lassign $argv pending
set pairs [lrange $argv 1 end]
if {$pending eq "" || [llength $pairs] == 0 || [llength $pairs] % 2} {
  puts stderr "usage: tclsh slack_gate.tcl PENDING LEVEL LOG \[LEVEL LOG ...\]"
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
foreach {level log} $pairs {
  if {![file readable $log]} {
    puts "FAIL $level: no stage log $log"
    incr failed
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line {^worst slack max (-?[0-9.]+)\s*$} $text]
  if {[llength $found] == 0} {
    puts "FAIL $level: no 'worst slack max' line in $log"
    incr failed
    continue
  }
  set slack [lindex $found end]
  set key "${level}_layout_slack"
  if {$slack >= 0} {
    puts "PASS $level: worst slack $slack ps"
    incr passed
  } elseif {$key in $listed} {
    puts "PASS $level: worst slack $slack ps, listed as $key"
    incr passed
  } else {
    puts "FAIL $level: worst slack $slack ps, and signoff/pending has no row $key"
    incr failed
  }
}

puts "slack gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
