# ============================================================================
# reference.tcl
# Reference registers of the port budgets at one corner
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl

set source $::env(HANDOFF_SDC)

# The session holds one corner, as each timing session of sign-off does, so
# that the arrival helper picks the register that sign-off picks there.
open_stage 6_final
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $source

set file [open $source]
set text [read $file]
close $file

set references {}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  set words [set ::$variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "reference: $variable has no reference pin, so the clock tree is not timed"
  }
  set name [get_full_name [lindex $words [expr {$at + 1}]]]
  lappend references [list $variable $clock $name]
  puts "reference: $variable on $clock at $name, $corner"
}
if {[llength $references] == 0} {
  error "reference: [file tail $source] takes no budget from the arrival helper"
}

file mkdir [file dirname $::env(HANDOFF_REFERENCE)]
set file [open $::env(HANDOFF_REFERENCE) w]
puts $file [join $references \n]
close $file
