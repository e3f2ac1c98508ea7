# ============================================================================
# drop_reset.tcl
# Chunk merge copy whose output valid has no reset
# ============================================================================

lassign $argv source_file target_file

set handle [open $source_file r]
set text [read $handle]
close $handle

# The reset branch of east_valid and skid_valid goes, so the output register
# keeps an unknown start while chunk_ready is low.
set pattern {if \(!rst_n\) begin\s*east_valid <= 1'b0;\s*skid_valid <= 1'b0;\s*end else if \(out_free\)}
if {[regsub $pattern $text {if (out_free)} text] != 1} {
  puts stderr "drop_reset: reset of east_valid not found in $source_file"
  exit 1
}

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
