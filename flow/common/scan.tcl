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

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

# Buffers and inverters that repair may put on a scan path. An inverter
# there only changes the polarity of the chain, which the netlist states.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The flop or port that a net carries, through any repeaters on the way.
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {![is_repeater $driver]} {
      return "flop [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan: no flop or port drives [$net getName]"
}

# Repeaters that fed only a scan input before the new order go away.
proc remove_dead_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![is_repeater $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Once the tree stands, the flops of a chain that share a clock net are
# made neighbours, in the order in which the chain first reaches that net.
# A shift between two flops of one leaf needs no hold delay, while the
# order by location alone crossed from leaf to leaf at most steps and took
# thousands of hold buffers.
proc order_chains_by_leaf {chains} {
  set block [ord::get_db_block]
  array set follower {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      set follower([scan_source [$si getNet]]) $inst
    }
  }

  set chained 0
  foreach chain $chains {
    lassign $chain in_port out_port
    set order {}
    set source "port $in_port"
    while {[info exists follower($source)]} {
      set flop $follower($source)
      lappend order $flop
      set source "flop [$flop getName]"
    }
    if {[llength $order] == 0} {
      error "scan: nothing shifts from $in_port"
    }
    set out_term [$block findBTerm $out_port]
    set last [lindex $order end]
    if {[scan_source [$out_term getNet]] ne "flop [$last getName]"} {
      error "scan: $out_port does not follow the last flop of its chain"
    }

    # Flops grouped by clock net, groups in the order of first arrival
    set nets {}
    array unset members
    foreach flop $order {
      set net [[[$flop findITerm CLK] getNet] getName]
      if {![info exists members($net)]} {
        lappend nets $net
      }
      lappend members($net) $flop
    }
    set ordered {}
    foreach net $nets {
      set ordered [concat $ordered $members($net)]
    }

    # Scan inputs
    set entry [[[lindex $order 0] findITerm SI] getNet]
    set old_nets {}
    set previous ""
    foreach flop $ordered {
      set si [$flop findITerm SI]
      set want [expr {$previous eq "" ? $entry : [[$previous findITerm QN] getNet]}]
      if {[$si getNet] ne $want} {
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $want
      }
      set previous $flop
    }

    # Scan output, which the new last flop takes over at the buffer that
    # drives the port, or at the port itself
    set new_last [lindex $ordered end]
    if {$new_last ne $last} {
      set new_qn   [[$new_last findITerm QN] getNet]
      set port_net [$out_term getNet]
      set driver   ""
      set loads    0
      foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          incr loads
        }
      }
      if {$driver ne "" && [is_repeater $driver]} {
        if {$loads > 0} {
          error "scan: the buffer at $out_port also drives logic"
        }
        set input [$driver findITerm A]
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $new_qn
      } else {
        $out_term disconnect
        $out_term connect $new_qn
      }
    }

    foreach net [lsort -unique $old_nets] {
      remove_dead_repeaters $net
    }
    puts "scan: $in_port -> $out_port, [llength $ordered] flops on [llength $nets] clock nets"
    incr chained [llength $ordered]
  }
  if {$chained != [array size follower]} {
    error "scan: the chains hold $chained of [array size follower] scan flops"
  }
}
