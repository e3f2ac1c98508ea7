# ============================================================================
# sdc.tcl
# Stand-alone constraints of one level and mode
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl

set mode     $::env(HANDOFF_MODE)
set source   $::env(HANDOFF_SDC)
set target   $::env(HANDOFF_SDC_OUT)

# ----------------------------------------------------------------------------
# Citations
# ----------------------------------------------------------------------------

# The document sections that give each level's port budgets in each mode
array set citation {
  bin_bank,func {
    The budgets are those of the Neverset-BIN design specification,
    section 11 (Partition port budgets).
  }
  bin_bank,shift {
    The budgets are those of the Neverset-BIN design specification, section
    11 (Partition port budgets) and section 7 (Design for test), which time
    every port at 1000 ps in mode shift.
  }
  neverset_bin,func {
    The budgets are those of the Neverset-BIN design specification, section
    8.3 (Top pins). They count from the mean clock arrival, as section 9
    (Clock tree) gives.
  }
  neverset_bin,shift {
    The budgets are those of the Neverset-BIN design specification,
    section 7 (Design for test).
  }
}

# Text as comment lines of at most 76 characters
proc comment_block {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The reference registers were picked at the slow corner, where the budgets
# bind. This session holds every corner, to give their arrivals. SS
# parasitics stand in at TT, because the kit has a single set of extraction
# rules.
open_stage 6_final
foreach {spef_corner spef} $::env(HANDOFF_SPEF) {
  read_spef -corner $spef_corner $spef
}
set ::clock_tree_built 1
read_sdc $source

set file [open $::env(HANDOFF_REFERENCE)]
set references [split [string trim [read $file]] \n]
close $file

proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Each clock variable that the constraints set from the arrival helper is
# given as its words, with the reference register's name and arrivals.
proc reference_block {variable clock} {
  global corners references
  set found [lsearch -inline -index 0 $references $variable]
  if {$found eq "" || [lindex $found 1] ne $clock} {
    error "handoff: no reference register for $variable on $clock"
  }
  set name [lindex $found 2]
  set pin  [get_pins $name]
  if {[llength $pin] != 1} {
    error "handoff: the reference pin $name is not found again by its name"
  }

  set lines [comment_block "
    Budgets on $clock count from the clock arrival at the register below,
    the one nearest the mean arrival of the clock's registers at SS, the
    corner at which the budgets bind. Its arrival and the mean at every
    corner were measured on the routed database.
  "]
  lappend lines "#"
  lappend lines [format "#   %-6s  %9s  %13s" Corner "Mean (ps)" "Register (ps)"]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set at   [rising_arrival $pin $corner]
    lappend lines [format "#   %-6s  %9.1f  %13.1f" $corner $mean $at]
    puts [format "handoff: %s %s mean arrival %.1f ps, %s %.1f ps" $clock $corner $mean $name $at]
  }
  lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {$name}\]\]" ""
  return $lines
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# A source file begins with its ruled banner of four lines.
proc body_of {path} {
  set lines [read_lines $path]
  if {![string match "# ====*" [lindex $lines 0]] || ![string match "# ====*" [lindex $lines 3]]} {
    error "handoff: $path does not begin with its banner"
  }
  return [lrange $lines 4 end]
}

set parts         [list $source]
set body          {}
set after_budgets 0
set after_clocks  0
set cited         0
foreach line [body_of $source] {
  if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> part]} {
    set part [file join [file dirname $source] $part]
    lappend parts $part
    lappend body {*}[body_of $part]
  } elseif {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lappend body {*}[reference_block $variable $clock]
  } else {
    if {$after_clocks && ![string match "create_clock *" $line]} {
      lappend body "" "# The clocks are timed through the routed tree, from which the reference"
      lappend body "# registers below were chosen."
      lappend body "set_propagated_clock \[all_clocks\]"
      set after_clocks 0
    }
    lappend body $line
    if {[string match "create_clock *" $line]} {
      set after_clocks 1
    }
    if {$line eq "# Port budgets"} {
      set after_budgets 1
    } elseif {$after_budgets && [string match "# ----*" $line]} {
      lappend body "" {*}[comment_block $citation($design,$mode)]
      set after_budgets 0
      set cited 1
    }
  }
}

set description [string range [lindex [read_lines $source] 2] 2 end]
set rule        "# [string repeat = 76]"
set output      [list $rule "# [file tail $target]" "# $description, routed" $rule ""]
lappend output {*}[comment_block "
  Generated by flow/handoff/sdc.tcl from [join $parts {, }] and the routed
  database of $design. It reads without any other file. Change those, not
  this file.
"]
lappend output {*}$body

# Blank lines that dropped commands leave behind are folded into one.
set text [regsub -all {\n{3,}} [join $output \n] "\n\n"]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff} {
  if {[string first $word $text] >= 0} {
    error "handoff: $word is left in the constraints of $design, mode $mode"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff: a source command is left in the constraints of $design, mode $mode"
}
if {[string first "set_propagated_clock" $text] < 0} {
  error "handoff: no create_clock found in [file tail $source]"
}
if {!$cited} {
  error "handoff: no port budgets section in [file tail $source] to cite its source in"
}

file mkdir [file dirname $target]
set file [open $target w]
puts $file [string trimright $text \n]
close $file
puts "handoff: wrote $target"
