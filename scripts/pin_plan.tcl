# ============================================================================
# pin_plan.tcl
# Pin plan of both levels from the routed layouts
# ============================================================================

# Usage: LEVEL=LEVEL PIN_SURVEY=DEF PIN_MODE=MODE PIN_PLAN_DIR=DIR (layout tool) pin_plan.tcl
#        tclsh pin_plan.tcl DIR OUT

set root [file normalize [file dirname [info script]]/..]
source $root/scripts/pin_groups.tcl

set levels {neverset_bin bin_bank}
set modes  {func shift}

# ============================================================================
# Constraints
# ============================================================================

# The survey writes each mode's constraints back one port at a time. They
# are replayed in a safe interpreter whose commands only record what each
# port is given.
set recorder {
  array set found {}
  proc unknown {args} {}

  proc get_ports {names} {
    lmap name $names { string cat port: $name }
  }
  proc get_clocks {names} {
    lmap name $names { string cat clock: $name }
  }
  proc ports_of {objects} {
    set ports {}
    foreach object [concat {*}$objects] {
      if {[string match port:* $object]} {
        lappend ports [string range $object 5 end]
      }
    }
    return $ports
  }

  # Flags, options with their values and the remaining words of a command
  proc parse {words} {
    set valued {-name -period -waveform -clock -reference_pin -from -to -through}
    set flags {}
    set values {}
    set others {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      if {[string index $word 0] ne "-" || [string is double -strict $word]} {
        lappend others $word
      } elseif {$word in $valued} {
        dict set values $word [lindex $words [incr i]]
      } else {
        lappend flags $word
      }
    }
    return [list $flags $values $others]
  }

  proc create_clock {args} {
    lassign [parse $args] flags values others
    foreach port [ports_of [lindex $others end]] {
      set ::found(source,$port) [list [dict get $values -name] [dict get $values -period]]
    }
  }

  proc port_delay {words} {
    lassign [parse $words] flags values others
    set clock [string range [lindex [dict get $values -clock] 0] 6 end]
    set limits [lsearch -all -inline -regexp $flags {^-(max|min)$}]
    if {[llength $limits] == 0} {
      set limits {-max -min}
    }
    foreach port [ports_of [lindex $others end]] {
      set ::found(clock,$port) $clock
      foreach limit $limits {
        set ::found(delay[string range $limit 1 end],$port) [lindex $others 0]
      }
    }
  }
  proc set_input_delay {args} {
    port_delay $args
  }
  proc set_output_delay {args} {
    port_delay $args
  }

  proc set_max_delay {args} {
    lassign [parse $args] flags values others
    foreach option {-from -to} {
      if {[dict exists $values $option]} {
        foreach port [ports_of [dict get $values $option]] {
          set ::found(bound,$port) [lindex $others end]
        }
      }
    }
  }

  # Only a path cut for setup takes a port out of timing. A cut for setup
  # alone leaves the minimum budget timed.
  proc set_false_path {args} {
    lassign [parse $args] flags values others
    if {"-hold" in $flags} {
      return
    }
    set kind [expr {"-setup" in $flags ? "setupcut" : "cut"}]
    foreach option {-from -to} {
      if {[dict exists $values $option]} {
        foreach port [ports_of [dict get $values $option]] {
          set ::found($kind,$port) 1
        }
      }
    }
  }

  proc set_case_analysis {value objects} {
    foreach port [ports_of $objects] {
      set ::found(constant,$port) $value
    }
  }
}

proc read_constraints {file} {
  set sdc [interp create -safe]
  $sdc eval $::recorder
  set handle [open $file]
  $sdc eval [read $handle]
  close $handle
  set found [$sdc eval {array get found}]
  interp delete $sdc
  return $found
}

# ============================================================================
# Tables
# ============================================================================

proc ps {value scale} {
  set time [expr {$value * $scale / 1e-12}]
  if {abs($time - round($time)) < 0.05} {
    return [format %.0f $time]
  }
  return [format %.1f $time]
}

# What the constraints of one mode give a port
proc budget {found scale port} {
  if {[dict exists $found source,$port]} {
    return "period [ps [lindex [dict get $found source,$port] 1] $scale]"
  }
  if {[dict exists $found constant,$port]} {
    return "constant [dict get $found constant,$port]"
  }
  if {[dict exists $found cut,$port]} {
    return "false path"
  }
  if {[dict exists $found setupcut,$port] && [dict exists $found delaymin,$port]} {
    return "cut / [ps [dict get $found delaymin,$port] $scale]"
  }
  if {[dict exists $found delaymax,$port]} {
    return "[ps [dict get $found delaymax,$port] $scale] / [ps [dict get $found delaymin,$port] $scale]"
  }
  if {[dict exists $found bound,$port]} {
    return "max delay [ps [dict get $found bound,$port] $scale]"
  }
  return "none"
}

proc clock_of {found port} {
  if {[dict exists $found source,$port]} {
    return [lindex [dict get $found source,$port] 0]
  }
  if {[dict exists $found clock,$port]} {
    return [dict get $found clock,$port]
  }
  return ""
}

proc bus {base low high} {
  if {$low == $high} {
    return "$base\[$low\]"
  }
  return "$base\[$high:$low\]"
}

# Port names with their bits joined into ranges
proc port_ranges {names} {
  array set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      lappend bits($base) $bit
    } else {
      set bits($name) {}
    }
  }
  set ranges {}
  foreach base [lsort -dictionary [array names bits]] {
    if {[llength $bits($base)] == 0} {
      lappend ranges $base
      continue
    }
    set sorted [lsort -integer -unique $bits($base)]
    set low  [lindex $sorted 0]
    set high $low
    foreach bit [lrange $sorted 1 end] {
      if {$bit == $high + 1} {
        set high $bit
        continue
      }
      lappend ranges [bus $base $low $high]
      set low  $bit
      set high $bit
    }
    lappend ranges [bus $base $low $high]
  }
  return $ranges
}

# Words joined with commas into lines of at most width characters
proc wrap {words width} {
  set lines {}
  set line ""
  foreach word $words {
    if {$line ne "" && [string length "$line, $word"] > $width} {
      lappend lines "$line,"
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      set line "$line, $word"
    }
  }
  lappend lines $line
  return $lines
}

# Simple table: each cell is a list of lines, and the first column holds
# one line only, so that the lines below a row continue it.
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      foreach line $cell {
        lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set text [list $rule]
  set cells {}
  foreach cell $header width $widths {
    lappend cells [format %-*s $width $cell]
  }
  lappend text [string trimright [join $cells "  "]] $rule
  foreach row $rows {
    set depth [tcl::mathfunc::max {*}[lmap cell $row { llength $cell }]]
    for {set line 0} {$line < $depth} {incr line} {
      set cells {}
      foreach cell $row width $widths {
        lappend cells [format %-*s $width [lindex $cell $line]]
      }
      lappend text [string trimright [join $cells "  "]]
    }
  }
  lappend text $rule
  return [join $text "\n"]
}

# ============================================================================
# Plan of one level
# ============================================================================

proc pin_side {die box} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$y0 <= $die_y0} { return south }
  if {$y1 >= $die_y1} { return north }
  if {$x0 <= $die_x0} { return west }
  if {$x1 >= $die_x1} { return east }
  return inside
}

proc read_survey {dir level} {
  global modes
  set handle [open $dir/$level.pins]
  set survey [dict create pins {}]
  foreach line [split [read $handle] "\n"] {
    switch -- [lindex $line 0] {
      def { dict set survey def [lindex $line 1] }
      die { dict set survey die [lrange $line 1 4] }
      pin { dict lappend survey pins [lrange $line 1 end] }
    }
  }
  close $handle
  foreach mode $modes {
    set handle [open $dir/$level.$mode.units]
    dict set survey scale,$mode [lindex [read $handle] 1]
    close $handle
    dict set survey found,$mode [read_constraints $dir/$level.$mode.sdc]
  }
  return $survey
}

proc level_rows {level survey} {
  global modes
  set die [dict get $survey die]
  set rows {}
  foreach group $::pin_groups($level) {
    lassign $group name edge
    set keys {}
    foreach pin [lsort -dictionary -index 0 [dict get $survey pins]] {
      lassign $pin port direction layer x0 y0 x1 y1
      if {[lindex [port_group $level $port] 0] ne $name} {
        continue
      }
      if {$layer eq ""} {
        error "pin_plan: $level port $port has no pin shape"
      }
      set side [pin_side $die [list $x0 $y0 $x1 $y1]]
      if {$side ne $edge && !($edge eq "southwest" && $side in {south west})} {
        error "pin_plan: $level port $port lies on the $side edge, and its group $name on the $edge edge"
      }
      set clock ""
      set budgets {}
      foreach mode $modes {
        set found [dict get $survey found,$mode]
        if {$clock eq ""} {
          set clock [clock_of $found $port]
        }
        lappend budgets [budget $found [dict get $survey scale,$mode] $port]
      }
      set key [list [dict get {INPUT in OUTPUT out INOUT inout} $direction] $clock {*}$budgets]
      if {$key ni $keys} {
        lappend keys $key
      }
      set axis [expr {$side in {south north} ? "x" : "y"}]
      set position [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      dict lappend ports $key $port
      dict lappend layers $key $layer
      dict lappend positions $key $position
      dict set axes $key $axis
    }
    if {[llength $keys] == 0} {
      error "pin_plan: $level group $name holds no port"
    }
    foreach key [lsort -index 0 $keys] {
      lassign $key direction clock func shift
      set along [lsort -real [dict get $positions $key]]
      set low  [format %.2f [lindex $along 0]]
      set high [format %.2f [lindex $along end]]
      set range [expr {$low eq $high ? "[dict get $axes $key] $low" : "[dict get $axes $key] $low to $high"}]
      lappend rows [list [list $name] [wrap [port_ranges [dict get $ports $key]] 34] \
        [list $direction] [list [llength [dict get $ports $key]]] [list $edge] \
        [list [join [lsort -unique [dict get $layers $key]] ", "]] [list $range] \
        [list [expr {$clock eq "" ? "none" : $clock}]] [list $func] [list $shift]]
    }
    unset ports layers positions axes
  }
  return $rows
}

# ============================================================================
# Document
# ============================================================================

if {![info exists ::env(PIN_SURVEY)]} {
  lassign $argv dir out
  if {$dir eq "" || $out eq ""} {
    puts stderr "usage: tclsh pin_plan.tcl DIR OUT"
    exit 2
  }
  foreach level $levels {
    set surveys($level) [read_survey $dir $level]
  }

  set title "Neverset-BIN pin plan"
  set text [list ".." \
    "   [string repeat = 75]" \
    "   pin_plan.rst" \
    "   Generated by scripts/pin_plan.tcl through make pin-plan" \
    "   [string repeat = 75]" \
    "" \
    [string repeat = [string length $title]] \
    $title \
    [string repeat = [string length $title]] \
    ""]

  lappend text {The pins of both levels are grouped as the interface specification groups
the ports. This plan is generated from the routed layout of each level by
``make pin-plan``, which runs ``scripts/pin_plan.tcl``, and is not edited
by hand. The edge of each group comes from the group table in
``scripts/pin_groups.tcl``, which the floorplan check also reads, and the
plan is not written when a pin lies off the edge of its group.} ""

  lappend text "1. Layouts" "==========" ""
  lappend text {The routed layouts that the plan was taken from are listed in the
following table.} ""
  set rows {}
  foreach level $levels {
    lassign [dict get $surveys($level) die] x0 y0 x1 y1
    lappend rows [list [list "``$level``"] [list "``[dict get $surveys($level) def]``"] \
      [list [format "%.2f x %.2f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]] \
      [list [llength [dict get $surveys($level) pins]]]]
  }
  lappend text [table {Level {Routed layout} {Die (um)} Pins} $rows] ""

  lappend text {A row gives the ports of a group that share direction, clock and budgets.
Positions are pin centres in um from the southwest corner of the level,
along x on the north and south edges and along y on the west and east
edges. The budgets are the port delays of the constraints of each mode, as
maximum / minimum in ps, counted from the mean clock arrival at the port
registers. A clock port gives its period, a port that the mode holds by
case analysis its constant, and a port whose paths the mode cuts "false
path". Where a mode cuts only the setup paths of a port, "cut" stands for
the maximum. "max delay" is a bound on the route from a port with no
clock.} ""

  set header {Group Ports Dir Pins Edge Layer {Position (um)} Clock {Func (ps)} {Shift (ps)}}
  set section 2
  foreach level $levels description {{Top level} {Partition}} {
    set heading "$section. $description ``$level``"
    lappend text $heading [string repeat = [string length $heading]] ""
    lappend text "The pins of ``$level`` are placed as given in the following table." ""
    lappend text [table $header [level_rows $level $surveys($level)]] ""
    incr section
  }

  set handle [open $out w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
  puts "pin_plan: wrote $out"
  exit 0
}

# ============================================================================
# Survey of one level and mode
# ============================================================================

source $root/flow/settings/kit.tcl
source $root/flow/settings/$::env(LEVEL).tcl

set mode    $::env(PIN_MODE)
set out_dir $::env(PIN_PLAN_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs [level_libs SS]] {
  read_liberty $lib
}
read_def $::env(PIN_SURVEY)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set pins [open $out_dir/$design.pins w]
puts $pins [list def $::env(PIN_SURVEY)]
puts $pins [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      break
    }
    break
  }
  puts $pins [list pin [$bterm getName] [$bterm getIoType] {*}$shape]
}
close $pins

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Written back with every variable and pattern resolved, in the time unit of
# the libraries
read_sdc $root/constraints/${design}_$mode.sdc
write_sdc -no_timestamp $out_dir/$design.$mode.sdc

set units [open $out_dir/$design.$mode.units w]
puts $units [list time [sta::unit_scale time]]
close $units
