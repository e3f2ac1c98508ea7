# ============================================================================
# swap_slvt.tcl
# Bank copy with two cells in five made SLVT
# ============================================================================

read_db $::env(TARGETS_BAD_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# Two of every five logic cells that have an SLVT twin take it, which puts
# the bank near 40% SLVT and the whole design, with the top unchanged, under
# the limit.
set index   0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  if {$index % 5 < 2} {
    $inst swapMaster $twin
    incr swapped
  }
  incr index
}
if {$swapped == 0} {
  puts stderr "swap_slvt: no cell has an SLVT twin"
  exit 1
}
puts "swap_slvt: $swapped of $index cells swapped to SLVT"

write_db $::env(TARGETS_BAD_OUT)
