# ============================================================================
# liberty_note.tcl
# Timing view copied with the estimate note
# ============================================================================

lassign $argv source target

set note "The SRAM macros (fakeram_256x64, fakeregfile_128x64) have typical\
timing views only, which every corner reads with a 10% derate. The figures\
of this view rest on them and are estimates."

set file [open $source]
set text [read $file]
close $file

# The note goes into the library's comment attribute and, for a reader of
# the file, into a comment right below the library line.
if {![regexp -indices -line {^library\s*\([^)]*\)\s*\{$} $text line]} {
  error "liberty_note: no library group in $source"
}
set head [string range $text 0 [lindex $line 1]]
set body [string range $text [expr {[lindex $line 1] + 1}] end]
if {[regsub {\n  comment : "[^"\n]*";} $body "\n  comment : \"$note\";" body] != 1} {
  error "liberty_note: no comment attribute in $source"
}

# Comment lines of at most 68 characters
set words {}
set lines {}
foreach word [split $note " "] {
  if {[string length [join [concat $words $word]]] > 68} {
    lappend lines [join $words]
    set words {}
  }
  lappend words $word
}
lappend lines [join $words]
set block "\n  /*"
foreach line $lines {
  append block "\n   * $line"
}
append block "\n   */"

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file "$head$block$body"
close $file
