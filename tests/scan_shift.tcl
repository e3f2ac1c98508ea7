# ============================================================================
# scan_shift.tcl
# Scan shift bench from a stitched netlist
# ============================================================================

proc fail {message} {
  puts stderr "scan_shift: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

# An escaped name that is a plain identifier is the same net as that
# identifier. Any other keeps its backslash, so that \a[3] and bit 3 of a
# differ.
proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    set body [string range $token 1 end]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $body]} {
      return $body
    }
    return "\\$body"
  }
  return $token
}

proc split_top_commas {text} {
  set items {}
  set depth 0
  set current ""
  set escaped 0
  foreach char [split $text ""] {
    if {$escaped} {
      append current $char
      if {[string is space $char]} {
        set escaped 0
      }
      continue
    }
    switch -- $char {
      "\\" { set escaped 1; append current $char }
      "\{" { incr depth; append current $char }
      "\}" { incr depth -1; append current $char }
      "," {
        if {$depth == 0} {
          lappend items [string trim $current]
          set current ""
        } else {
          append current $char
        }
      }
      default { append current $char }
    }
  }
  if {[string trim $current] ne ""} {
    lappend items [string trim $current]
  }
  return $items
}

# Bits of an expression, most significant first. Constants become 1'b0 and
# 1'b1 (or x and z) per bit.
proc expand {module text} {
  global vector
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    if {[string index $text end] ne "\}"} {
      fail "unparsed concatenation in $module: $text"
    }
    set bits {}
    foreach item [split_top_commas [string range $text 1 end-1]] {
      lappend bits {*}[expand $module $item]
    }
    return $bits
  }
  if {[string index $text 0] eq "\\"} {
    return [list [net_name $text]]
  }
  if {[regexp {^(\d+)'[sS]?([bB])([01xXzZ_]+)$} $text -> width base digits]} {
    set digits [string map {_ ""} $digits]
    set bits {}
    for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
      set position [expr {[string length $digits] - 1 - $index}]
      set digit [expr {$position >= 0 ? [string index $digits $position] : "0"}]
      lappend bits "1'b[string tolower $digit]"
    }
    return $bits
  }
  if {[regexp {^(\d+)'[sS]?[hHdD]} $text]} {
    fail "constant $text in $module is not binary"
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]$} $text -> name index]} {
    return [list "$name\[$index\]"]
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set index $high} {1} {incr index $step} {
      lappend bits "$name\[$index\]"
      if {$index == $low} {
        break
      }
    }
    return $bits
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $text]} {
    if {[info exists vector($module,$text)]} {
      lassign $vector($module,$text) high low
      return [expand $module "$text\[$high:$low\]"]
    }
    return [list $text]
  }
  fail "unparsed expression in $module: $text"
}

proc read_netlist {file} {
  global modules ports vector instances assigns

  set handle [open $file r]
  set text [read $handle]
  close $handle

  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  if {[regexp {\\[^\s]*;} $text name]} {
    fail "escaped name with a semicolon in $file: $name"
  }

  foreach chunk [regexp -all -inline {module\s.*?endmodule} $text] {
    set module ""
    foreach statement [split [string range $chunk 0 end-9] ";"] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
        set module [net_name $name]
        lappend modules $module
        set ports($module) {}
        set instances($module) {}
        set assigns($module) {}
        continue
      }
      if {$module eq ""} {
        fail "statement before any module in $file"
      }
      if {[regexp {^(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> direction high low names]} {
        foreach name [split $names ","] {
          set name [net_name $name]
          if {$high ne ""} {
            set vector($module,$name) [list $high $low]
          }
          lappend ports($module) [list $name $direction]
        }
        continue
      }
      if {[regexp {^wire\s*(?:\[(\d+):(\d+)\])?\s*(.*)$} $statement -> high low names]} {
        if {$high ne ""} {
          foreach name [split $names ","] {
            set vector($module,[net_name $name]) [list $high $low]
          }
        }
        continue
      }
      if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        lappend assigns($module) [list $left $right]
        continue
      }
      if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name body]} {
        set connections {}
        foreach {match pin expr} [regexp -all -inline {\.\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)} $body] {
          lappend connections [net_name $pin] [string trim $expr]
        }
        lappend instances($module) [list [net_name $cell] [net_name $name] $connections]
        continue
      }
      fail "unparsed statement in $module of $file: [string range $statement 0 80]"
    }
  }
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

proc cell_kind {cell} {
  if {[regexp {^SDFH[^_]*_ASAP7_75t_} $cell]} {
    return flop
  }
  if {[regexp {^(BUF|HB)[^_]*_ASAP7_75t_} $cell]} {
    return buffer
  }
  if {[regexp {^(CK)?INV[^_]*_ASAP7_75t_} $cell]} {
    return inverter
  }
  return other
}

proc port_direction {module port} {
  global ports
  foreach item $ports($module) {
    if {[lindex $item 0] eq $port} {
      return [lindex $item 1]
    }
  }
  return ""
}

# Bus pins of a partition instance arrive either as one concatenation or as
# escaped single bits, and both end as pin bits here.
proc pin_bits {module cell pin expr} {
  global vector
  set bits [expand $module $expr]
  if {[info exists vector($cell,$pin)]} {
    lassign $vector($cell,$pin) high low
    if {[llength $bits] != abs($high - $low) + 1} {
      fail "pin $pin of $cell in $module has [llength $bits] bits"
    }
    set result {}
    set index $high
    set step [expr {$high >= $low ? -1 : 1}]
    foreach bit $bits {
      lappend result "$pin\[$index\]" $bit
      incr index $step
    }
    return $result
  }
  # Bus pins of a macro are taken as [width-1:0].
  if {[llength $bits] != 1} {
    set result {}
    set index [llength $bits]
    foreach bit $bits {
      incr index -1
      lappend result "$pin\[$index\]" $bit
    }
    return $result
  }
  if {[regexp {^\\(.*)$} $pin -> body]} {
    set pin $body
  }
  return [list $pin [lindex $bits 0]]
}

proc index_module {module} {
  global instances assigns modules driver pin_net flop_names plain_flops
  set kit_outputs {Y QN Q GCLK CON SN H L}
  set flop_names($module) {}
  set plain_flops($module) {}

  foreach instance $instances($module) {
    lassign $instance cell name connections
    set submodule [expr {[lsearch -exact $modules $cell] >= 0}]
    foreach {pin expr} $connections {
      foreach {bit net} [pin_bits $module $cell $pin $expr] {
        set pin_net($module,$name,$bit) $net
        if {$submodule} {
          set port [regsub {\[\d+\]$} $bit ""]
          set output [expr {[port_direction $cell $port] eq "output"}]
        } else {
          set output [expr {[lsearch -exact $kit_outputs $bit] >= 0}]
        }
        if {$output && ![string match "1'b*" $net]} {
          set driver($module,$net) [list $cell $name $bit]
        }
      }
    }
    if {[cell_kind $cell] eq "flop"} {
      lappend flop_names($module) $name
    } elseif {[regexp {^(DFF|SDF)\w*_ASAP7_75t_} $cell]} {
      lappend plain_flops($module) $name
    }
  }

  foreach pair $assigns($module) {
    lassign $pair left right
    set left_bits  [expand $module $left]
    set right_bits [expand $module $right]
    if {[llength $left_bits] != [llength $right_bits]} {
      fail "assign of unequal widths in $module: $left"
    }
    foreach left_bit $left_bits right_bit $right_bits {
      set driver($module,$left_bit) [list assign $right_bit ""]
    }
  }
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Walks back from scan_out[chain] to scan_in[chain]. Every scan flop and
# inverter on the way inverts the data and buffers pass it. A partition
# instance adds the chain that ends on the scan_out pin it is entered by.
proc trace_chain {module chain} {
  global driver pin_net chain_flops chain_inverted chain_order modules ports
  if {[info exists chain_flops($module,$chain)]} {
    return
  }
  set target "scan_in\[$chain\]"
  set net [lindex [expand $module "scan_out\[$chain\]"] 0]
  set flops 0
  set inverted 0
  set order {}
  set steps 0

  while {$net ne $target} {
    if {[incr steps] > 1000000} {
      fail "chain $chain of $module does not end"
    }
    if {![info exists driver($module,$net)]} {
      if {[regexp {^(\w+)\[\d+\]$|^(\w+)$} $net -> bus scalar] && [port_direction $module "$bus$scalar"] eq "input"} {
        fail "chain $chain of $module starts at $net, not $target"
      }
      fail "chain $chain of $module: no scan flop, buffer or inverter drives $net"
    }
    lassign $driver($module,$net) cell name pin
    if {$cell eq "assign"} {
      set net $name
      continue
    }
    if {[lsearch -exact $modules $cell] >= 0} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        fail "chain $chain of $module passes $name at $pin"
      }
      trace_chain $cell $inner
      incr flops $chain_flops($cell,$inner)
      set inverted [expr {$inverted ^ $chain_inverted($cell,$inner)}]
      lappend order "$name/chain$inner"
      set net $pin_net($module,$name,scan_in\[$inner\])
      continue
    }
    switch -- [cell_kind $cell] {
      flop {
        if {$pin ne "QN"} {
          fail "chain $chain of $module leaves $name at $pin"
        }
        incr flops
        set inverted [expr {!$inverted}]
        lappend order $name
        set net $pin_net($module,$name,SI)
      }
      buffer {
        set net $pin_net($module,$name,A)
      }
      inverter {
        set inverted [expr {!$inverted}]
        set net $pin_net($module,$name,A)
      }
      default {
        fail "chain $chain of $module passes $cell $name"
      }
    }
  }

  set chain_flops($module,$chain)    $flops
  set chain_inverted($module,$chain) $inverted
  set chain_order($module,$chain)    [lreverse $order]
}

proc chain_count {module} {
  global vector
  if {![info exists vector($module,scan_out)]} {
    fail "$module has no scan_out bus"
  }
  lassign $vector($module,scan_out) high low
  return [expr {abs($high - $low) + 1}]
}

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

proc write_bench {file top clocks period} {
  global ports vector chain_flops chain_inverted
  set chains [chain_count $top]
  set lengths {}
  set inversions {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths $chain_flops($top,$chain)
    lappend inversions $chain_inverted($top,$chain)
  }

  set out [open $file w]
  puts $out "// ============================================================================"
  puts $out "// [file tail $file]"
  puts $out "// Generated scan shift bench of $top"
  puts $out "// ============================================================================"
  puts $out ""
  puts $out "`timescale 1ns / 1ps"
  puts $out ""
  puts $out "module scan_shift_tb;"
  puts $out ""
  puts $out "  localparam int      CHAINS            = $chains;"
  puts $out "  localparam realtime PERIOD            = $period;"
  puts $out "  localparam int      LENGTH \[CHAINS\]   = '{[join $lengths {, }]};"
  puts $out "  localparam bit      INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
  puts $out "  localparam int      EXTRA             = 8;"
  puts $out "  localparam int      REPORT_LIMIT      = 5;"
  puts $out ""

  puts $out "  // Functional inputs stay unknown, since shift must not depend on them."
  set connections {}
  foreach item $ports($top) {
    lassign $item name direction
    set range ""
    if {[info exists vector($top,$name)]} {
      lassign $vector($top,$name) high low
      set range "\[$high:$low\] "
    }
    set kind [expr {$direction eq "input" ? "logic" : "wire "}]
    puts $out "  $kind $range$name;"
    lappend connections [format "    .%s (%s)" $name $name]
  }
  puts $out ""
  puts $out "  $top dut ("
  puts $out [join $connections ",\n"]
  puts $out "  );"
  puts $out ""

  puts $out "  // Shift clocks, all in phase"
  puts $out "  initial begin"
  foreach clock $clocks {
    puts $out "    $clock = 1'b0;"
  }
  puts $out "    forever begin"
  puts $out "      #(PERIOD / 2);"
  foreach clock $clocks {
    puts $out "      $clock = ~$clock;"
  }
  puts $out "    end"
  puts $out "  end"
  puts $out ""

  puts $out {  // Each chain has its own 32-bit Galois LFSR with a fixed seed.
  function automatic bit [31:0] step(bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  int  shifts;
  int  mismatches [CHAINS];
  int  compared [CHAINS];
  bit  sent [CHAINS][$];
  bit  [31:0] lfsr [CHAINS];
  int  failures;

  initial begin
    shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1D872B41 ^ (c * 32'h9E3779B9);
      shifts = (2 * LENGTH[c] + EXTRA > shifts) ? 2 * LENGTH[c] + EXTRA : shifts;
    end

    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;

    // Sample and drive at the falling edge. A bit driven before rising edge
    // m is expected at scan_out after exactly LENGTH rising edges.
    for (int m = 0; m < shifts; m++) begin}
  puts $out "      @(negedge [lindex $clocks 0]);"
  puts $out {      for (int c = 0; c < CHAINS; c++) begin
        if (m >= LENGTH[c] && m - LENGTH[c] < LENGTH[c] + EXTRA) begin
          logic expected;
          expected = sent[c][m - LENGTH[c]] ^ INVERTED[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT)
              $display("scan_shift_tb: chain %0d: bit %0d came out as %b after %0d shifts, expected %b",
                       c, m - LENGTH[c], scan_out[c], m, expected);
          end
        end
        if (m < LENGTH[c] + EXTRA) begin
          scan_in[c] = lfsr[c][0];
          sent[c].push_back(lfsr[c][0]);
          lfsr[c] = step(lfsr[c]);
        end else begin
          scan_in[c] = 1'b0;
        end
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift_tb: chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches",
               c, LENGTH[c], INVERTED[c] ? "inverting" : "not inverting", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] != LENGTH[c] + EXTRA || LENGTH[c] == 0)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted in %0d cycles", CHAINS, shifts);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan_shift_tb failed");
  end

endmodule}
  close $out
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

set top     ""
set bench   ""
set report  ""
set clocks  {}
set period  5.0
set files   {}
while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -top    { set argv [lassign $argv top] }
    -bench  { set argv [lassign $argv bench] }
    -report { set argv [lassign $argv report] }
    -clocks { set argv [lassign $argv clocks] }
    -period { set argv [lassign $argv period] }
    default { lappend files $word }
  }
}
if {$top eq "" || $bench eq "" || $report eq "" || [llength $clocks] == 0 || [llength $files] == 0} {
  fail "usage: scan_shift.tcl -top MODULE -clocks {CLOCK ...} -bench FILE -report FILE NETLIST ..."
}

set modules {}
foreach file $files {
  if {![file readable $file]} {
    fail "no netlist $file"
  }
  read_netlist $file
}
if {[lsearch -exact $modules $top] < 0} {
  fail "no module $top in [join $files {, }]"
}
foreach module $modules {
  index_module $module
}

# Chains of the top, with those of every partition they pass
set chains [chain_count $top]
for {set chain 0} {$chain < $chains} {incr chain} {
  trace_chain $top $chain
}

# A scan flop on no chain means a cut that the trace went around.
set report_handle [open $report w]
set loose 0
foreach module $modules {
  set on_chain {}
  foreach key [array names chain_order $module,*] {
    foreach name $chain_order($key) {
      if {![string match */chain* $name]} {
        lappend on_chain $name
      }
    }
  }
  set on_chain [lsort -unique $on_chain]
  set missing [expr {[llength $flop_names($module)] - [llength $on_chain]}]
  puts $report_handle "$module: [llength $flop_names($module)] scan flops, [llength $on_chain] on chains, [llength $plain_flops($module)] flops without scan"
  if {$missing != 0} {
    puts $report_handle "$module: $missing scan flops on no chain"
    incr loose
  }
  foreach key [lsort -dictionary [array names chain_order $module,*]] {
    set chain [lindex [split $key ,] end]
    set order $chain_order($key)
    puts $report_handle [format "%s chain %d: %d flops, %s, first %s, last %s" $module $chain \
      $chain_flops($key) [expr {$chain_inverted($key) ? "inverting" : "not inverting"}] \
      [lindex $order 0] [lindex $order end]]
  }
}
close $report_handle

if {$loose > 0} {
  fail "scan flops on no chain, see $report"
}

write_bench $bench $top $clocks $period
puts "scan_shift: $chains chains of $top traced, bench $bench"
