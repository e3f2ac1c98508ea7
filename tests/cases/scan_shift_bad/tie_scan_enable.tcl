# ============================================================================
# tie_scan_enable.tcl
# Netlist copy with one scan flop out of shift
# ============================================================================

lassign $argv source_file target_file

set handle [open $source_file r]
set text [read $handle]
close $handle

# The first scan flop gets its SE pin tied low. It then loads its functional
# input in shift, which cuts its chain although every wire is still there.
set pattern {(SDFH\w*_ASAP7_75t_\w+\s+(?:\\\S+\s|\w+)\s*\([^;]*?\.SE\()([^()]*)(\))}
if {![regexp $pattern $text -> head net tail]} {
  puts stderr "tie_scan_enable: no scan flop with an SE pin in $source_file"
  exit 1
}
regsub $pattern $text "\\1 1'b0 \\3" text
puts "tie_scan_enable: SE of the first scan flop moved from [string trim $net] to 1'b0"

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
