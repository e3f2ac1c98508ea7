# ============================================================================
# keep_counts.tcl
# Top whose stall counters ignore the core reset
# ============================================================================

lassign $argv source_file target_file

set handle [open $source_file r]
set text [read $handle]
close $handle

# Both counters lose their reset values, so the counts from before a core
# reset survive it and a read after the scan shift is not zero.
set count 0
foreach counter {input_stalls writer_stalls} {
  incr count [regsub "\n\\s*$counter\\s*<= '0;" $text {} text]
}
if {$count != 2} {
  puts stderr "keep_counts: reset values of the stall counters not found in $source_file"
  exit 1
}

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
