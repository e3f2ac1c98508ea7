# ============================================================================
# clock.tcl
# Macro clock pins taken off and back onto the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Taking pins off
# ----------------------------------------------------------------------------

# Returns {instance pin net} for every clock pin of the named masters, and
# leaves those pins unconnected.
proc detach_clock_pins {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isClocked]} {
        continue
      }
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net is a free branch when only buffers stand between it and the clock
# port. Nets behind a clock gate or an inverter are not.
proc free_branch {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $root} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Putting pins back
# ----------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own, driven from the branch above the
# leaf of the flop nearest to it. Hung on that leaf itself, a far macro
# would slow every flop on it.
proc attach_clock_pins {detached root buffer} {
  set block [ord::get_db_block]
  array set free {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![info exists free($name)]} {
      set free($name) [free_branch $net $root]
    }
    if {$free($name)} {
      lappend registers [concat [iterm_centre $clock] [list $net]]
    }
  }
  if {[llength $registers] == 0} {
    error "clock: no flop on a free branch of $root"
  }

  array set pins {}
  foreach item $detached {
    lassign $item inst_name pin_name
    lappend pins($inst_name) $pin_name
  }

  set index 0
  foreach inst_name [lsort [array names pins]] {
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm [lindex $pins($inst_name) 0]]
    lassign [iterm_centre $iterm] x y
    set leaf ""
    set best 0
    foreach register $registers {
      lassign $register rx ry net
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$leaf eq "" || $distance < $best} {
        set leaf $net
        set best $distance
      }
    }

    set driver [net_driver $leaf]
    set branch $leaf
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set branch [[[$driver getInst] findITerm A] getNet]
    }
    set loads {}
    foreach pin_name $pins($inst_name) {
      [$inst findITerm $pin_name] connect $branch
      lappend loads [get_pins $inst_name/$pin_name]
    }
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -net [get_nets [$branch getName]] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    puts [format "clock: %s on its own leaf from %s" $inst_name [$branch getName]]
    incr index
  }
}
