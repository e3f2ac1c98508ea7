# ============================================================================
# eco_place.tcl
# Functional patch taken into the routed top
# ============================================================================

source [file dirname [info script]]/../common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl

read_views $corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

source $flow_dir/settings/neverset_bin_eco.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_PATCH)

set start_names {}
foreach inst [$block getInsts] {
  lappend start_names [$inst getName]
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

proc hold_start_cells {} {
  foreach {inst status} $::start_status {
    if {$status ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach {inst status} $::start_status {
    $inst setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# The database keeps the netlist's names with their brackets escaped, and
# the views written from it are read by that rule, so new registers are
# named the same way.
proc db_name {name} {
  return [string map {\\\[ \\\[ \\\] \\\] [ \\\[ ] \\\]} $name]
}

# Every input port meets a buffer before any logic. New logic on a port is
# hung on the output of a buffer that the port already drives, or of a new
# one where the port drives none.
proc port_buffer_net {net} {
  global block db eco_port_buffer
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name eco_port_buffer_[$net getName]
  set inst [odb::dbInst_create $block [$db findMaster $eco_port_buffer] [string map {[ _ ] _} $name]]
  set out [odb::dbNet_create $block [string map {[ _ ] _} $name]_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lappend ::added_cells $inst
  return $out
}

# A patch endpoint names where its net lies in this database: a new net, an
# existing register's output, a port, a partition pin or a constant.
array set new_net {}
set tie_count 0

proc endpoint_net {kind args} {
  global block db new_net tie_count tie_hi tie_lo
  switch -- $kind {
    new {
      set name [lindex $args 0]
      if {![info exists new_net($name)]} {
        set new_net($name) [odb::dbNet_create $block $name]
      }
      return $new_net($name)
    }
    reg - newreg - block {
      lassign $args cell pin
      set inst [$block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        error "eco: no cell $cell in the start database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $cell has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[string map {/ _ . _ [ _ ] _ $ _} $cell]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      return [port_buffer_net [$bterm getNet]]
    }
    const {
      set tie [expr {[lindex $args 0] ? $tie_hi : $tie_lo}]
      set inst [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] eco_tie_[incr tie_count]]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$inst findITerm [lindex $tie 1]] connect $net
      lappend ::added_cells $inst
      return $net
    }
  }
  error "eco: unknown endpoint $kind"
}

# ----------------------------------------------------------------------------
# Registers and gates
# ----------------------------------------------------------------------------

# New registers are scan flops from the start, under their synthesized
# names, so that sign-off pairs them with the RTL.
set added_cells {}
set added_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [db_name $name]]
  lappend added_cells $inst
  lappend added_flops [list $inst [lindex [lsearch -inline -index 0 $pins CLK] 2]]
}

foreach entry $eco_gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
  if {$inst eq "NULL"} {
    error "eco: cannot create eco_$name"
  }
  lappend added_cells $inst
  foreach pin $pins {
    lassign $pin pin_name direction kind
    [$inst findITerm $pin_name] connect [endpoint_net $kind {*}[lrange $pin 3 end]]
  }
}

foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [$block findInst [db_name $name]]
  foreach pin $pins {
    lassign $pin pin_name direction kind
    if {$direction eq "clock"} {
      continue
    }
    [$inst findITerm $pin_name] connect [endpoint_net $kind {*}[lrange $pin 3 end]]
  }
}

# Changed registers take their new input, and what drove the old one is
# removed once nothing else reads it.
set touched_names {}
foreach entry $eco_changed {
  lassign $entry name pin kind
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [endpoint_net $kind {*}[lrange $entry 3 end]]
  if {$old_net ne "NULL"} {
    lappend touched_names [$old_net getName]
    remove_dead_logic $old_net
  }
}

set removed_cells {}
foreach inst [$block getInsts] {
  set remaining_name([$inst getName]) 1
}
foreach name $start_names {
  if {![info exists remaining_name($name)]} {
    lappend removed_cells $name
  }
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed"

# Every cell of the start keeps its place. The statuses are restored after
# each legalization, so the DEF shows them as they were.
set start_status {}
foreach name $start_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_status $inst [$inst getPlacementStatus]
  }
}

# Each new cell starts at the mean place of the cells and pins that it
# connects to, and the new cells settle among themselves in a few rounds.
proc net_anchor_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [info exists ::is_added($inst)]} {
      continue
    }
    lappend points [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [$box xCenter] [$box yCenter]
  }
  return $points
}

foreach inst $added_cells {
  set is_added($inst) 1
}

set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $added_cells {
  set place($inst) [list $core_x $core_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach {x y} [net_anchor_points $net $inst] {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [info exists is_added($neighbour)]} {
          lassign $place($neighbour) x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      set place($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
# The spine is crowded where the new cells' loads meet, and cells packed
# round one point there left the router short of tracks. Each cell goes to
# the nearest bin whose cells fill no more than eco_density of it.
foreach row [$block getRows] {
  set bin_size [expr {10 * [[$row getSite] getHeight]}]
  break
}
set bins_x [expr {([$core xMax] - [$core xMin]) / $bin_size + 1}]
set bins_y [expr {([$core yMax] - [$core yMin]) / $bin_size + 1}]
set bin_area [expr {double($bin_size) * $bin_size}]
array set bin_fill {}
foreach inst [$block getInsts] {
  if {[info exists is_added($inst)]} {
    continue
  }
  set box [$inst getBBox]
  set first_x [expr {max(0, ([$box xMin] - [$core xMin]) / $bin_size)}]
  set last_x  [expr {min($bins_x - 1, ([$box xMax] - [$core xMin]) / $bin_size)}]
  set first_y [expr {max(0, ([$box yMin] - [$core yMin]) / $bin_size)}]
  set last_y  [expr {min($bins_y - 1, ([$box yMax] - [$core yMin]) / $bin_size)}]
  for {set bx $first_x} {$bx <= $last_x} {incr bx} {
    for {set by $first_y} {$by <= $last_y} {incr by} {
      set low_x  [expr {max([$box xMin], [$core xMin] + $bx * $bin_size)}]
      set high_x [expr {min([$box xMax], [$core xMin] + ($bx + 1) * $bin_size)}]
      set low_y  [expr {max([$box yMin], [$core yMin] + $by * $bin_size)}]
      set high_y [expr {min([$box yMax], [$core yMin] + ($by + 1) * $bin_size)}]
      if {$high_x > $low_x && $high_y > $low_y} {
        set share [expr {double($high_x - $low_x) * ($high_y - $low_y) / $bin_area}]
        set bin_fill($bx,$by) [expr {[info exists bin_fill($bx,$by)] ? $bin_fill($bx,$by) + $share : $share}]
      }
    }
  }
}

proc free_bin {x y share} {
  global core bin_size bins_x bins_y bin_fill eco_density
  set home_x [expr {($x - [$core xMin]) / $bin_size}]
  set home_y [expr {($y - [$core yMin]) / $bin_size}]
  for {set ring 0} {$ring < max($bins_x, $bins_y)} {incr ring} {
    set best ""
    set best_distance 0
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set bx [expr {$home_x + $dx}]
        set by [expr {$home_y + $dy}]
        if {$bx < 0 || $by < 0 || $bx >= $bins_x || $by >= $bins_y} {
          continue
        }
        set fill [expr {[info exists bin_fill($bx,$by)] ? $bin_fill($bx,$by) : 0.0}]
        if {$fill + $share > $eco_density} {
          continue
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $bx $by]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco: no bin below [expr {100 * $eco_density}]% fill"
}

foreach inst $added_cells {
  lassign $place($inst) x y
  set box [$inst getBBox]
  set share [expr {double([$box getDX]) * [$box getDY] / $bin_area}]
  if {$share == 0} {
    set master [$inst getMaster]
    set share [expr {double([$master getWidth]) * [$master getHeight] / $bin_area}]
  }
  lassign [free_bin $x $y $share] bx by
  set bin_fill($bx,$by) [expr {([info exists bin_fill($bx,$by)] ? $bin_fill($bx,$by) : 0.0) + $share}]
  $inst setLocation [expr {[$core xMin] + $bx * $bin_size + $bin_size / 2}] \
                    [expr {[$core yMin] + $by * $bin_size + $bin_size / 2}]
  $inst setPlacementStatus PLACED
}

hold_start_cells
detailed_placement
release_start_cells

# ----------------------------------------------------------------------------
# Clock, scan enable and chains
# ----------------------------------------------------------------------------

# A new flop takes the leaf clock net and the scan enable net of the
# nearest start flop on its clock, and each clock's new flops are spliced
# into a chain of that clock. Only flops whose clock comes through buffers
# and inverters alone serve, since the nearest one may sit behind a clock
# gate.
proc free_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

array set domain_flops {}
foreach inst $start_names {
  set inst [$block findInst $inst]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  set root [free_clock_root [$inst findITerm CLK]]
  if {$root ne ""} {
    lappend domain_flops($root) $inst
  }
}

proc nearest_flop {x y candidates} {
  set best ""
  set best_distance 0
  foreach flop $candidates {
    set other [$flop getBBox]
    set distance [expr {abs([$other xCenter] - $x) + abs([$other yCenter] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

array set new_flops {}
foreach item $added_flops {
  lassign $item inst clock
  if {![info exists domain_flops($clock)]} {
    error "eco: no start flop on $clock"
  }
  set box [$inst getBBox]
  set reference [nearest_flop [$box xCenter] [$box yCenter] $domain_flops($clock)]
  [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$reference findITerm SE] getNet]
  lappend new_flops($clock) $inst
}

set spliced_nets {}
foreach clock [array names new_flops] {
  set flops $new_flops($clock)
  set x 0
  set y 0
  foreach flop $flops {
    incr x [[$flop getBBox] xCenter]
    incr y [[$flop getBBox] yCenter]
  }
  # The chain must run straight from the head's output to the next scan
  # input, so a head whose chain link passes a buffer is not taken.
  set heads {}
  foreach flop $domain_flops($clock) {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend heads $flop
        break
      }
    }
  }
  set head [nearest_flop [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $heads]

  set head_net [[$head findITerm QN] getNet]
  lappend touched_names [$head_net getName]
  set followers {}
  foreach iterm [$head_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend followers $iterm
    }
  }
  set outputs [$head_net getBTerms]

  set order {}
  set current $head
  set left $flops
  while {[llength $left] > 0} {
    set box [$current getBBox]
    set next [nearest_flop [$box xCenter] [$box yCenter] $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set current $next
  }

  set net $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    lappend spliced_nets $net
  }
  if {[llength $followers] + [llength $outputs] != 1} {
    error "eco: the chain behind [$head getName] goes on to [llength $followers] scan inputs and [llength $outputs] ports"
  }
  foreach iterm $followers {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm $outputs {
    $bterm disconnect
    $bterm connect $net
  }
  puts "eco: [llength $order] flops on $clock spliced in behind [$head getName]"
}

# ----------------------------------------------------------------------------
# Repair of the changed paths
# ----------------------------------------------------------------------------

# Start cells are untouchable, so repair sizes and buffers only the patch.
set_dont_touch [get_cells *]
foreach inst $added_cells {
  unset_dont_touch [get_cells [$inst getName]]
}

# The start database keeps its detailed wires. Global routes of every net
# give the repair its estimates of the new wires.
global_route
estimate_parasitics -global_routing
repair_design -slew_margin $eco_slew_margin
repair_scan_enable $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

hold_start_cells
detailed_placement
release_start_cells
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set file [open $out_dir/reports/eco_removed.txt w]
foreach name $removed_cells {
  puts $file $name
}
close $file
set file [open $out_dir/reports/eco_added.txt w]
set start_lookup {}
foreach name $start_names {
  dict set start_lookup $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $start_lookup [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# Every net that reaches a new cell, or lost a pin to the patch, loses its
# detailed wires, so that the router wires it again and leaves the rest.
set touched {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $net 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_lookup [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
set file [open $out_dir/reports/eco_nets.txt w]
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file [$net getName]
}
close $file
puts "eco: [dict size $touched] nets to be wired again"

save_stage 7_eco_place
report_stage 7_eco_place

# Worst paths through the patch's own nets, at both corners
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -through [get_nets eco_net_*] \
    -group_path_count 20 -fields {slew cap fanout} > $out_dir/reports/7_eco_place_patch_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -through [get_nets eco_net_*] \
    -group_path_count 20 -fields {slew cap fanout} > $out_dir/reports/7_eco_place_patch_hold_$corner.rpt
}
