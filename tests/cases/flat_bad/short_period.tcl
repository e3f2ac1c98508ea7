# ============================================================================
# short_period.tcl
# Constraint copy with a shorter core clock period
# ============================================================================

lassign $argv source_file target_file period

set handle [open $source_file r]
set text [read $handle]
close $handle

set pattern {(create_clock -name core_clk\s+-period )(\d+)}
if {![regexp $pattern $text -> head old]} {
  puts stderr "short_period: no core_clk period in $source_file"
  exit 1
}
regsub $pattern $text "\\1$period" text
puts "short_period: core_clk period $old ps cut to $period ps"

set handle [open $target_file w]
puts -nonewline $handle $text
close $handle

# The constraints source their common file from their own folder, so it is
# copied beside the target.
foreach {line name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
  file copy -force [file join [file dirname $source_file] $name] [file join [file dirname $target_file] $name]
}
