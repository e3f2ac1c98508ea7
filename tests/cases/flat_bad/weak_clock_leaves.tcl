# ============================================================================
# weak_clock_leaves.tcl
# Bank netlist copy with weak leaf clock buffers
# ============================================================================

lassign $argv source_file target_file

set handle [open $source_file r]
set text [read $handle]
close $handle

# Every leaf buffer of the tree with an even number becomes the weakest
# buffer, so the flops behind it arrive late. Pins and nets stay as they
# were, and the bank's parasitics still fit the copy.
set weak BUFx2_ASAP7_75t_R
set count 0
set result {}
foreach line [split $text "\n"] {
  if {[regexp {^(\s*)BUFx\w+(\s+clkbuf_leaf_(\d+)_\S*\s*\(.*)$} $line -> indent tail index] &&
      $index % 2 == 0} {
    set line "$indent$weak$tail"
    incr count
  }
  lappend result $line
}
if {$count == 0} {
  puts stderr "weak_clock_leaves: no leaf clock buffer in $source_file"
  exit 1
}
puts "weak_clock_leaves: $count leaf clock buffers now $weak"

set handle [open $target_file w]
puts -nonewline $handle [join $result "\n"]
close $handle
