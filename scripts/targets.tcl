# ============================================================================
# targets.tcl
# Outline, channel, threshold and size targets
# ============================================================================

# Usage: TARGETS_SURVEY=DB TARGETS_OUT=FIGURES (layout tool) targets.tcl
#        tclsh targets.tcl CHECK BANK_FIGURES TOP_FIGURES [PENDING]

# ============================================================================
# Judgement
# ============================================================================

# The utilization is met within one point, and the cell count within a
# tenth of the planned size of the design specification, section 1.2. That
# size corrects the requirements' estimate of 286,000 to the count that the
# design gives at eight lanes.
array set target {
  utilization_pct    62.0
  utilization_slack  1.0
  copies             8
  aspect             1.5
  channel_um         12.0
  slvt_pct           32.0
  cells              196500
  cells_slack        0.10
  macros             80
}

array set key_of {
  utilization  target_utilization
  aspect       target_aspect
  channels     target_channels
  slvt         target_slvt
  cells        target_total_cells
}

set passed 0
set failed 0
set listed {}

# A miss passes only while the pending list holds a row under its key.
proc result {ok detail {key ""}} {
  global passed failed missed listed pending_file key_of check
  if {$key eq ""} {
    set key $key_of($check)
  }
  if {$ok} {
    puts "PASS $key: $detail"
    incr passed
    return
  }
  incr missed($key)
  if {$key in $listed} {
    puts "PASS $key: $detail, a miss listed in $pending_file"
    incr passed
  } elseif {$pending_file eq ""} {
    puts "FAIL $key: $detail, judged without a pending list"
    incr failed
  } else {
    puts "FAIL $key: $detail, and $pending_file has no row $key"
    incr failed
  }
}

# A check that cannot be judged fails, whatever the pending list holds.
proc broken {reason} {
  global check key_of
  puts "FAIL $key_of($check): cannot be judged, $reason"
  puts "TARGETS FAIL $check"
  exit 1
}

proc finish {} {
  global check passed failed missed listed pending_file key_of
  set key $key_of($check)
  if {![info exists missed($key)] && $key in $listed} {
    puts "NOTE $key: met, so its row in $pending_file can go"
  }
  if {$failed == 0 && $passed > 0} {
    puts "TARGETS PASS $check"
    exit 0
  }
  puts "TARGETS FAIL $check"
  exit 1
}

# Figures of one level
proc read_survey {file design} {
  if {![file readable $file]} {
    broken "no survey $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne "SURVEY $design"} {
    broken "$file is not a survey of $design"
  }
  if {[lindex $lines end] ne "SURVEY END"} {
    broken "$file ends early"
  }
  # Every line between the first and last
  set figures [dict create]
  set number 1
  foreach line [lrange $lines 1 end-1] {
    incr number
    if {![regexp {^FIGURE (\S+) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> name value]} {
      broken "line $number of $file does not parse: $line"
    }
    dict set figures $name $value
  }
  return $figures
}

proc value {figures name} {
  if {![dict exists $figures $name]} {
    broken "the survey has no figure $name"
  }
  return [dict get $figures $name]
}

proc show {name value} {
  puts "FIGURE $name $value"
}

proc share {part whole} {
  return [format %.2f [expr {100.0 * $part / $whole}]]
}

proc aspect {width height} {
  return [format %.3f [expr {max($width, $height) / min($width, $height)}]]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Utilization is the share of the bank outline that logic cells, taps and
# macros cover, the macros at their own size. Fill and decap only fill what
# is left, and halos are keep-outs, so neither counts. The sign-off command
# divides the same area by the box of the rows, which leaves out the SRAM
# columns, and so reads more than 100%.
proc judge_utilization {bank top copies} {
  global target
  set outline [value $bank die_area_um2]
  set height  [value $bank die_height_um]
  set used [expr {[value $bank logic_area_um2] + [value $bank tap_area_um2] + [value $bank macro_area_um2]}]
  set utilization [expr {100.0 * $used / $outline}]
  show bank_outline_um2     $outline
  show bank_used_um2        [format %.3f $used]
  show bank_utilization_pct [format %.2f $utilization]
  show bank_row_box_pct     [format %.2f [expr {100.0 * $used / [value $bank row_box_area_um2]}]]
  show bank_with_halos_pct  [format %.2f [expr {100.0 * ($used + [value $bank macro_halo_area_um2]) / $outline}]]
  show bank_with_fill_pct   [format %.2f [expr {100.0 * ($used + [value $bank spacer_area_um2]) / $outline}]]
  show bank_copies          $copies

  # Outline at the target for the same cells, present height, flow grid
  set grid  [value $bank width_grid_um]
  set width [expr {round($used / ($target(utilization_pct) / 100.0) / $height / $grid) * $grid}]
  show outline_width_um        [format %.3f $width]
  show outline_height_um       [format %.3f $height]
  show outline_area_um2        [format %.3f [expr {$width * $height}]]
  show outline_utilization_pct [format %.2f [expr {100.0 * $used / $width / $height}]]

  result [expr {abs($utilization - $target(utilization_pct)) <= $target(utilization_slack)}] \
    [format "bank %.2f%% of its %s x %s um outline, target %.0f +- %.0f" $utilization \
      [value $bank die_width_um] $height $target(utilization_pct) $target(utilization_slack)]
  result [expr {$copies == $target(copies)}] \
    "$copies copies of the bank placed in the top, stated $target(copies)"
}

# ----------------------------------------------------------------------------
# Die aspect
# ----------------------------------------------------------------------------

proc judge_aspect {bank top copies} {
  global target
  set die_aspect [aspect [value $top die_width_um] [value $top die_height_um]]
  show die_aspect       $die_aspect
  show die_corners      [value $top die_corners]
  show partition_aspect [aspect [value $bank die_width_um] [value $bank die_height_um]]
  result [expr {$die_aspect <= $target(aspect)}] \
    "die [value $top die_width_um] x [value $top die_height_um] um, aspect $die_aspect, at most $target(aspect)"
  result [expr {[value $top die_corners] == 4}] \
    "die outline with [value $top die_corners] corners, stated a rectangle"
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------

proc judge_channels {bank top copies} {
  global target
  set widest ""
  set count 0
  dict for {name width} $top {
    if {[regexp {^plain_(\S+)_um$} $name -> gap]} {
      incr count
      if {$widest eq "" || $width > [lindex $widest 1]} {
        set widest [list $gap $width]
      }
    }
  }
  if {$count == 0} {
    broken "the survey of the top has no channel"
  }
  lassign $widest gap width
  show channels          $count
  show widest_channel_um $width
  result [expr {$width <= $target(channel_um) + 0.0005}] \
    "widest plain channel $width um ($gap) of $count, at most $target(channel_um)"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The share is taken of logic cells. Fill and taps are left out, because
# fill alone outnumbers the logic several times over. The whole design
# counts the bank once for each copy.
proc judge_slvt {bank top copies} {
  global target
  set cells(bank) [value $bank logic_cells]
  set slvt(bank)  [value $bank logic_slvt_cells]
  set cells(top)  [value $top logic_cells]
  set slvt(top)   [value $top logic_slvt_cells]
  set cells(design) [expr {$cells(top) + $copies * $cells(bank)}]
  set slvt(design)  [expr {$slvt(top) + $copies * $slvt(bank)}]
  set physical      [expr {[value $top tap_cells] + [value $top spacer_cells] +
                           $copies * ([value $bank tap_cells] + [value $bank spacer_cells])}]
  set physical_slvt [expr {[value $top physical_slvt_cells] + $copies * [value $bank physical_slvt_cells]}]
  # Shares by level
  foreach level {bank top design} {
    show ${level}_slvt_pct [share $slvt($level) $cells($level)]
  }
  show design_slvt_cells    $slvt(design)
  show design_slvt_fill_pct [share [expr {$slvt(design) + $physical_slvt}] [expr {$cells(design) + $physical}]]
  foreach level {bank top design} {
    set percent [share $slvt($level) $cells($level)]
    result [expr {$percent <= $target(slvt_pct)}] \
      "$level $percent% SLVT, $slvt($level) of $cells($level) logic cells, at most $target(slvt_pct)%"
  }
}

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# The count is of logic cells, as the estimate was made from the netlist.
# Fill, decap and taps are given beside it.
proc judge_cells {bank top copies} {
  global target
  set logic [expr {[value $top logic_cells] + $copies * [value $bank logic_cells]}]
  set physical [expr {[value $top tap_cells] + [value $top spacer_cells] +
                      $copies * ([value $bank tap_cells] + [value $bank spacer_cells])}]
  # Placed logic cells
  set low  [expr {round($target(cells) * (1.0 - $target(cells_slack)))}]
  set high [expr {round($target(cells) * (1.0 + $target(cells_slack)))}]
  show top_cells           [value $top logic_cells]
  show bank_cells          [value $bank logic_cells]
  show design_cells        $logic
  show design_placed_cells [expr {$logic + $physical}]
  show design_cells_pct    [format %.1f [expr {100.0 * $logic / $target(cells)}]]
  foreach {level figures} [list bank $bank top $top] {
    if {[value $figures unplaced_cells] > 0} {
      broken "[value $figures unplaced_cells] cells of the $level are not placed"
    }
  }
  result [expr {$logic >= $low && $logic <= $high}] \
    "$logic logic cells, [value $top logic_cells] in the top and [value $bank logic_cells] in each of $copies banks, target $target(cells) within $low to $high"

  # SRAM macros, the top's blocks other than the banks included
  set macros [expr {[value $top macro_cells] - $copies + $copies * [value $bank macro_cells]}]
  show design_macros $macros
  result [expr {$macros == $target(macros)}] \
    "$macros SRAM macros, [value $bank macro_cells] in each of $copies banks, stated $target(macros)" target_sram_macros
}

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

if {![info exists ::env(TARGETS_SURVEY)]} {
  lassign $argv check bank_file top_file pending_file
  # Arguments
  if {![info exists key_of($check)] || $top_file eq ""} {
    puts stderr "usage: tclsh targets.tcl [join [lsort [array names key_of]] |] BANK_FILE TOP_FILE \[PENDING\]"
    exit 2
  }

  # Pending keys
  if {$pending_file ne ""} {
    if {![file readable $pending_file]} {
      broken "no pending list $pending_file"
    }
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*([^#\s]\S*)\s} "$line " -> key]} {
        lappend listed $key
      }
    }
    close $handle
  }

  # Both levels
  set bank [read_survey $bank_file bin_bank]
  set top  [read_survey $top_file neverset_bin]
  foreach {level figures} [list bank $bank top $top] {
    if {[value $figures logic_cells] == 0} {
      broken "no logic cells in the $level"
    }
  }
  set copies [value $top banks]
  if {$copies == 0} {
    broken "no bank is placed in the top"
  }
  judge_$check $bank $top $copies
  finish
}

# ============================================================================
# Survey of one level
# ============================================================================

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc um2 {value} {
  return [format %.3f [expr {double($value) / $::dbu / $::dbu}]]
}

proc figure {name value} {
  puts $::survey "FIGURE $name $value"
}

proc is_buffer {master} {
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Share of each strip of a gap that logic covers
proc strip_cover {boxes axis low high span_low span_high depth} {
  set strips [expr {($high - $low + $depth - 1) / $depth}]
  set cover [lrepeat $strips 0.0]
  foreach box $boxes {
    if {$axis eq "x"} {
      lassign $box along_low across_low along_high across_high
    } else {
      lassign $box across_low along_low across_high along_high
    }
    set across [expr {min($across_high, $span_high) - max($across_low, $span_low)}]
    if {$across <= 0 || $along_high <= $low || $along_low >= $high} {
      continue
    }
    set from [expr {max($along_low, $low)}]
    set to   [expr {min($along_high, $high)}]
    for {set strip [expr {($from - $low) / $depth}]} {$strip < $strips} {incr strip} {
      set strip_low [expr {$low + $strip * $depth}]
      if {$strip_low >= $to} {
        break
      }
      set strip_high [expr {min($strip_low + $depth, $high)}]
      set part [expr {double(min($to, $strip_high) - max($from, $strip_low)) * $across}]
      lset cover $strip [expr {[lindex $cover $strip] + $part}]
    }
  }
  # Cover over strip area
  set fractions {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set strip_low  [expr {$low + $strip * $depth}]
    set strip_high [expr {min($strip_low + $depth, $high)}]
    lappend fractions [expr {[lindex $cover $strip] / (double($strip_high - $strip_low) * ($span_high - $span_low))}]
  }
  return $fractions
}

# Widest run of plain strips from either end of a gap
proc plain_width {fractions low high depth threshold} {
  set first -1
  set last  -1
  for {set strip 0} {$strip < [llength $fractions]} {incr strip} {
    if {[lindex $fractions $strip] >= $threshold} {
      if {$first < 0} {
        set first $strip
      }
      set last $strip
    }
  }
  if {$first < 0} {
    return [expr {$high - $low}]
  }
  set from_low  [expr {$first * $depth}]
  set from_high [expr {$high - min($low + ($last + 1) * $depth, $high)}]
  return [expr {max($from_low, $from_high)}]
}

set root [file normalize [file dirname [info script]]/..]
read_db $::env(TARGETS_SURVEY)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
source $root/flow/settings/kit.tcl
source $root/flow/settings/$design.tcl

set survey [open $::env(TARGETS_OUT) w]
puts $survey "SURVEY $design"

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set die [$block getDieArea]
figure die_width_um  [um [$die dx]]
figure die_height_um [um [$die dy]]
figure die_area_um2  [um2 [expr {double([$die dx]) * [$die dy]}]]
set corners [[$block getDieAreaPolygon] getPoints]
if {[lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
figure die_corners [llength $corners]

# Box of the rows

set rows [$block getRows]
if {[llength $rows] == 0} {
  error "no rows in $design"
}
set row_box [[lindex $rows 0] getBBox]
lassign [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] row_x0 row_y0 row_x1 row_y1
foreach row $rows {
  set box [$row getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set site [[lindex $rows 0] getSite]
figure row_box_area_um2 [um2 [expr {double($row_x1 - $row_x0) * ($row_y1 - $row_y0)}]]
figure site_width_um    [um [$site getWidth]]
figure row_height_um    [um [$site getHeight]]
if {[info exists width_grid]} {
  figure width_grid_um $width_grid
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Logic cells are the netlist's standard cells, ties included. Taps, fill
# and decap carry no function. Blocks are the bank's macros or the top's
# banks. Buffers and inverters are logic cells, but not the top's logic in
# the channel survey below.
foreach kind {logic tap spacer macro other} {
  set count($kind) 0
  set area($kind)  0.0
}
set count(logic_slvt)    0
set count(physical_slvt) 0
set count(unplaced)      0
set halo_area   0.0
set banks       {}
set logic_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set size   [expr {double([$master getWidth]) * [$master getHeight]}]
  set slvt   [string match *_ASAP7_75t_SL [$master getName]]
  if {![$inst isPlaced]} {
    incr count(unplaced)
    continue
  }
  if {[string match BLOCK* $type]} {
    set kind macro
    if {[info exists bank_master] && [$master getName] eq $bank_master} {
      lappend banks $inst
    }
    set keepout [$inst getHalo]
    if {$keepout ne "NULL"} {
      set box [$inst getBBox]
      set outer_x0 [expr {max([$box xMin] - [$keepout xMin], [$die xMin])}]
      set outer_y0 [expr {max([$box yMin] - [$keepout yMin], [$die yMin])}]
      set outer_x1 [expr {min([$box xMax] + [$keepout xMax], [$die xMax])}]
      set outer_y1 [expr {min([$box yMax] + [$keepout yMax], [$die yMax])}]
      set halo_area [expr {$halo_area + double($outer_x1 - $outer_x0) * ($outer_y1 - $outer_y0) - $size}]
    }
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set kind logic
    incr count(logic_slvt) $slvt
    if {$type eq "CORE" && ![is_buffer $master]} {
      set box [$inst getBBox]
      lappend logic_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
    incr count(physical_slvt) $slvt
  } elseif {[string match CORE* $type] || [string match ENDCAP* $type]} {
    set kind spacer
    incr count(physical_slvt) $slvt
  } else {
    set kind other
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
}
# Counts and areas
foreach kind {logic tap spacer macro other} {
  figure ${kind}_cells    $count($kind)
  figure ${kind}_area_um2 [um2 $area($kind)]
}
foreach kind {logic_slvt physical_slvt unplaced} {
  figure ${kind}_cells $count($kind)
}
figure macro_halo_area_um2 [um2 $halo_area]

# ----------------------------------------------------------------------------
# Banks and channels of the top
# ----------------------------------------------------------------------------

# Each side of a bank faces a gap up to the nearest bank across it, or else
# up to the die edge. The gap is cut into strips of four rows along it, and
# a strip that the top's logic covers to a quarter or more is logic area.
# The plain channel runs from either end of the gap to the first such
# strip, so a gap without logic is plain across its width and the spine is
# plain only up to its logic.
if {$design eq "neverset_bin"} {
  set depth     [expr {round(4 * [$site getHeight])}]
  set threshold 0.25
  set master    [[ord::get_db] findMaster $bank_master]
  figure banks          [llength $banks]
  figure bank_width_um  [um [$master getWidth]]
  figure bank_height_um [um [$master getHeight]]

  # Bank boxes by number
  set boxes {}
  foreach inst $banks {
    if {![regexp -- $bank_pattern [string map {\\ {}} [$inst getName]] -> number]} {
      error "no bank number in [$inst getName]"
    }
    set box [$inst getBBox]
    lappend boxes [list bank$number [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -dictionary -index 0 $boxes]

  # Gap on each side
  set gaps [dict create]
  foreach this $boxes {
    lassign $this name x0 y0 x1 y1
    foreach side {west east south north} {
      set nearest ""
      set distance ""
      foreach that $boxes {
        lassign $that other ox0 oy0 ox1 oy1
        if {$other eq $name} {
          continue
        }
        switch $side {
          west  { set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]; set apart [expr {$x0 - $ox1}] }
          east  { set overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]; set apart [expr {$ox0 - $x1}] }
          south { set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]; set apart [expr {$y0 - $oy1}] }
          north { set overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]; set apart [expr {$oy0 - $y1}] }
        }
        if {$overlap > 0 && $apart >= 0 && ($distance eq "" || $apart < $distance)} {
          set nearest  $that
          set distance $apart
        }
      }
      if {$nearest eq ""} {
        set key ${name}_${side}_edge
        switch $side {
          west  { set gap [list x [$die xMin] $x0 $y0 $y1] }
          east  { set gap [list x $x1 [$die xMax] $y0 $y1] }
          south { set gap [list y [$die yMin] $y0 $x0 $x1] }
          north { set gap [list y $y1 [$die yMax] $x0 $x1] }
        }
      } else {
        lassign $nearest other ox0 oy0 ox1 oy1
        set key [join [lsort -dictionary [list $name $other]] _]
        set span_x [list [expr {max($x0, $ox0)}] [expr {min($x1, $ox1)}]]
        set span_y [list [expr {max($y0, $oy0)}] [expr {min($y1, $oy1)}]]
        switch $side {
          west  { set gap [list x $ox1 $x0 {*}$span_y] }
          east  { set gap [list x $x1 $ox0 {*}$span_y] }
          south { set gap [list y $oy1 $y0 {*}$span_x] }
          north { set gap [list y $y1 $oy0 {*}$span_x] }
        }
      }
      dict set gaps $key $gap
    }
  }

  # Plain width of each gap
  foreach key [lsort -dictionary [dict keys $gaps]] {
    lassign [dict get $gaps $key] axis low high span_low span_high
    set plain [expr {$high - $low}]
    if {$plain > 0} {
      set fractions [strip_cover $logic_boxes $axis $low $high $span_low $span_high $depth]
      set plain [plain_width $fractions $low $high $depth $threshold]
    }
    figure gap_${key}_um   [um [expr {$high - $low}]]
    figure plain_${key}_um [um $plain]
  }
}

puts $survey "SURVEY END"
close $survey
