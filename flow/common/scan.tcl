# ============================================================================
# scan.tcl
# Scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan twin has two more pins than the flop, which dbInst swapMaster
# refuses, so each flop is rebuilt under its own name.
proc swap_scan_flops {enable_port exclude} {
  global scan_twin
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept    {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $exclude]} {
      lappend kept $name
      continue
    }
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master)] ${name}__scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }

  puts "scan: $swapped flops swapped, [llength $kept] kept out"
  foreach name $kept {
    puts "scan: kept out $name"
  }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock port that feeds it.
proc clock_root {iterm} {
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
    if {$driver eq ""} {
      return ""
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# A net that nothing reads any more loses its driver, and so on backwards.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      return
    }
    lappend drivers [$term getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

# The RTL ties every scan output low. The port leaves that net, and the tie
# logic is removed once nothing else reads it.
proc free_scan_output {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  remove_dead_logic $net
}

# Rows of flops are taken in bands, west to east and back, from the south.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  # The band height weighs the run along a band against the jog between
  # neighbours, for flops spread evenly.
  set band [expr {max(1, int(sqrt(3.0 * $area / $count)))}]
  set base [lindex $ys 0]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {($y - $base) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Each chain is {scan_in_port scan_out_port clock_port}. Chains on one clock
# share its flops, split west to east, so none mixes clock domains.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]

  array set domain {}
  set orphans 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      puts "scan: no clock port reaches [$inst getName]"
      incr orphans
      continue
    }
    lappend domain($root) $inst
  }
  if {$orphans > 0} {
    error "scan: $orphans flops have no clock port"
  }

  array set chains_of {}
  foreach chain $chains {
    lappend chains_of([lindex $chain 2]) $chain
  }
  foreach root [array names domain] {
    if {![info exists chains_of($root)]} {
      error "scan: no chain for the [llength $domain($root)] flops on $root"
    }
  }

  foreach root [array names chains_of] {
    if {![info exists domain($root)]} {
      error "scan: no flop on $root"
    }
    set parts [llength $chains_of($root)]
    set keyed {}
    foreach flop $domain($root) {
      lappend keyed [list [lindex [$flop getLocation] 0] $flop]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]

    for {set part 0} {$part < $parts} {incr part} {
      lassign [lindex $chains_of($root) $part] in_port out_port
      set first [expr {$part * $total / $parts}]
      set last  [expr {($part + 1) * $total / $parts - 1}]
      set order [serpentine [lrange $sorted $first $last]]

      set net [port_net $block $in_port]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$flop getName]__qn]
          [$flop findITerm QN] connect $net
        }
      }
      free_scan_output $block $out_port
      [$block findBTerm $out_port] connect $net
      puts "scan: $in_port -> $out_port on $root, [llength $order] flops"
    }
  }
}
