# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings/kit.tcl
source $root/flow/settings/$::env(LEVEL).tcl
source $root/scripts/pin_groups.tcl

set passed 0
set failed 0

proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

if {![file readable $::env(CHECK_DEF)]} {
  result 0 def "cannot read $::env(CHECK_DEF)"
  finish
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A corner pin lies within the reach of the die corner, in um. The layer
# limits are the highest signal and supply layers of each level.
set utilization_target 62.0
set utilization_slack  1.0
set channel_limit      12.0
set aspect_limit       1.5
set corner_reach       20.0
array set layer_limit {
  bin_bank     {M6 M6}
  neverset_bin {M7 M9}
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  [expr {double($die_x1 - $die_x0) / $dbu}]
set height [expr {double($die_y1 - $die_y0) / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
set outline [format "%.2f x %.2f um, aspect %.3f" $width $height $aspect]

# The aspect limit binds the die. The bank's outline is only reported.
if {$design eq "neverset_bin"} {
  result [expr {$aspect <= $aspect_limit}] aspect "$outline, at most $aspect_limit"
} else {
  puts "NOTE outline: $outline"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# The bank's core is its whole outline, with the SRAM columns flush with the
# edges, so utilization counts against the die and not the rows' extent.
if {$design eq "bin_bank"} {
  set die_area [expr {double($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / $die_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_slack}] utilization \
    [format "%.2f%% of %.0f um2, target %.0f +- %.0f" $utilization \
      [expr {$die_area / $dbu / $dbu}] $utilization_target $utilization_slack]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc inside_die {box} {
  global die_x0 die_y0 die_x1 die_y1
  return [expr {[$box xMin] >= $die_x0 && [$box yMin] >= $die_y0 &&
                [$box xMax] <= $die_x1 && [$box yMax] <= $die_y1}]
}

proc expected_orient {inst} {
  global design
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$design eq "bin_bank"} {
    foreach {pattern kind} [list $::list_pattern $::list_master $::state_pattern $::state_master] {
      if {$master eq $kind && [regexp -- $pattern $name -> table]} {
        return $::table_orient($table)
      }
    }
  } elseif {$master eq $::bank_master && [regexp -- $::bank_pattern $name -> bank]} {
    return [expr {$bank < 4 ? $::bank_orient(north) : $::bank_orient(south)}]
  }
  return ""
}

result [expr {[llength $macros] > 0}] macros "[llength $macros] found"
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expected_orient $inst]
  result [inside_die $box] "inside $name" \
    "([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]])"
  result [expr {$wanted ne "" && $orient eq $wanted}] "orientation $name" \
    "$orient, stated [expr {$wanted eq {} ? {none} : $wanted}]"
  set keepout [$inst getHalo]
  if {$keepout eq "NULL"} {
    result 0 "keep-out $name" "no halo"
  } else {
    set least [expr {min([$keepout xMin], [$keepout yMin], [$keepout xMax], [$keepout yMax])}]
    result [expr {$least >= round($halo * $dbu)}] "keep-out $name" \
      "halo [um $least] um, stated $halo um"
  }
  if {$design eq "bin_bank" && [[$inst getMaster] getName] eq $list_master} {
    set flush [expr {[$box xMin] == $die_x0 || [$box xMax] == $die_x1}]
    result $flush "flush $name" "x [um [$box xMin]] to [um [$box xMax]] um"
  }
}

# Plain channels lie between neighbouring bank columns of one row.
if {$design eq "neverset_bin"} {
  array set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  foreach y [array names rows] {
    set spans [lsort -integer -index 0 $rows($y)]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {double([lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]) / $dbu}]
      result [expr {$gap <= $channel_limit}] "channel at y [um $y] #$i" \
        [format "%.2f um, at most %.0f" $gap $channel_limit]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  if {[$box yMin] <= $die_y0} { return south }
  if {[$box yMax] >= $die_y1} { return north }
  if {[$box xMin] <= $die_x0} { return west }
  if {[$box xMax] >= $die_x1} { return east }
  return inside
}

proc layer_index {name} {
  return [lsearch -exact $::layer_order $name]
}

proc stated_side {name} {
  return [lindex [port_group $::design $name] 1]
}

set signal_top [lindex $layer_limit($design) 0]
set wrong_side {}
set wrong_layer {}
set placed_pins 0
array set group_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend group_ports([lindex [port_group $design $name] 0]) $name
  set box  [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong_side "$name unplaced"
    continue
  }
  incr placed_pins
  set side   [side_of $box]
  set stated [stated_side $name]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$stated eq "southwest"} {
    set reach [expr {hypot($x - $die_x0, $y - $die_y0) / $dbu}]
    set ok [expr {$side in {south west} && $reach <= $corner_reach}]
  } else {
    set ok [expr {$side eq $stated}]
  }
  if {!$ok} {
    lappend wrong_side "$name on $side, stated [expr {$stated eq {} ? {none} : $stated}]"
  }
  set layer [[$box getTechLayer] getName]
  if {$design eq "bin_bank" && $layer ne $pin_layer} {
    lappend wrong_layer "$name on $layer"
  } elseif {[layer_index $layer] > [layer_index $signal_top]} {
    lappend wrong_layer "$name on $layer"
  }
}
result [expr {$placed_pins > 0 && [llength $wrong_side] == 0}] "pin sides" \
  "$placed_pins pins, [llength $wrong_side] off their side [lrange $wrong_side 0 4]"
result [expr {$placed_pins > 0 && [llength $wrong_layer] == 0}] "pin layers" \
  "[llength $wrong_layer] off their layer [lrange $wrong_layer 0 4]"

set empty_groups {}
foreach group $pin_groups($design) {
  if {![info exists group_ports([lindex $group 0])]} {
    lappend empty_groups [lindex $group 0]
  }
}
result [expr {[llength $empty_groups] == 0}] "pin groups" \
  "[llength $pin_groups($design)] groups, [llength $empty_groups] without ports [lrange $empty_groups 0 4]"

proc pin_centre_x {name} {
  set box [pin_box [[ord::get_db_block] findBTerm $name]]
  if {$box eq ""} {
    return ""
  }
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

if {$design eq "bin_bank"} {
  set centre [expr {($die_x0 + $die_x1) / 2.0 / $dbu}]
  set x [pin_centre_x $clock_port]
  result [expr {$x ne "" && abs($x - $centre) <= 1.0}] "clock pin" \
    "$clock_port at x $x um, centre $centre um"
  set outside 0
  set count 0
  set lane_group "lane bus"
  set lane_names [expr {[info exists group_ports($lane_group)] ? $group_ports($lane_group) : {}}]
  foreach name $lane_names {
    incr count
    set x [pin_centre_x $name]
    if {$x eq "" || abs($x - $centre) > $lane_span / 2.0} {
      incr outside
    }
  }
  result [expr {$count > 0 && $outside == 0}] "lane pins" \
    "$count pins, $outside outside the central $lane_span um"
} else {
  set centre [expr {($die_x0 + $die_x1) / 2.0 / $dbu}]
  set outside 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[stated_side [$bterm getName]] eq "north"} {
      incr count
      set x [pin_centre_x [$bterm getName]]
      if {$x eq "" || abs($x - $centre) > $north_span / 2.0} {
        incr outside
      }
    }
  }
  result [expr {$count > 0 && $outside == 0}] "north pins" \
    "$count pins, $outside outside the middle $north_span um"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set supply_top [lindex $layer_limit($design) 1]
set settings_top [lindex [split $signal_layers -] 1]
result [expr {$settings_top eq $signal_top}] "signal layers" \
  "flow routes $signal_layers, limit $signal_top"
result [expr {$supply_layer eq $supply_top}] "supply pins" \
  "flow puts supply pins on $supply_layer, stated $supply_top"

array set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set strap_layers([[$wire getTechLayer] getName]) 1
      }
    }
  }
}
set used [lsort -command {apply {{a b} {expr {[layer_index $a] - [layer_index $b]}}}} [array names strap_layers]]
set highest [lindex $used end]
result [expr {$highest eq $supply_top}] "power layers" "straps on $used, top layer stated $supply_top"
if {$design eq "neverset_bin"} {
  result [expr {[info exists strap_layers(M8)] && [info exists strap_layers(M9)]}] "power M8 M9" \
    "straps on M8 and M9"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] ||
               [string match CKINV* $master] || [string match HB* $master]}]
}

# Clock port that reaches a clock pin, back through buffers and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and output ports reached from a net through buffers.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained 0
foreach chain $scan_chains {
  lassign $chain in_port out_port clock
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result 0 "chain $in_port" "no net on the scan input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set mixed {}
  set excluded {}
  set fault ""
  array unset seen
  while {1} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] > 1} {
      set fault "forks into [llength $flops] scan inputs after $length flops"
      break
    }
    if {[llength $flops] == 0} {
      if {[lsearch -exact -index 1 $ports $out_port] < 0} {
        set fault "ends after $length flops without reaching $out_port"
      }
      break
    }
    set flop [lindex $flops 0 1]
    if {[info exists seen($flop)]} {
      set fault "loops after $length flops"
      break
    }
    set seen($flop) 1
    incr length
    set source [clock_source [$flop findITerm CLK]]
    if {$source ne $clock} {
      lappend mixed "[$flop getName] on $source"
    }
    foreach pattern $scan_exclude {
      if {[string match $pattern [$flop getName]]} {
        lappend excluded [$flop getName]
      }
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "breaks at [$flop getName]"
      break
    }
  }
  incr chained $length
  result [expr {$fault eq "" && $length > 0}] "chain $in_port" \
    "$length flops to $out_port[expr {$fault eq {} ? {} : ", $fault"}]"
  result [expr {[llength $mixed] == 0}] "chain $in_port domain" \
    "[llength $mixed] flops off $clock [lrange $mixed 0 2]"
  result [expr {[llength $excluded] == 0}] "chain $in_port synchronizers" \
    "[llength $excluded] synchronizer first stages [lrange $excluded 0 2]"
}
result [expr {$scan_flops > 0 && $chained == $scan_flops}] "scan flops" \
  "$chained of $scan_flops on the chains"

finish
