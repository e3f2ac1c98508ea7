# ============================================================================
# drop_cells.tcl
# Bank database copy with half its logic cells removed
# ============================================================================

read_db $::env(TARGETS_BAD_IN)
set block [ord::get_db_block]

# Every second logic cell goes, which takes the eight banks' share of the
# count down by half.
set index   0
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {$index % 2 == 0} {
    odb::dbInst_destroy $inst
    incr dropped
  }
  incr index
}
if {$dropped == 0} {
  puts stderr "drop_cells: no logic cell found"
  exit 1
}
puts "drop_cells: $dropped of $index logic cells removed"

write_db $::env(TARGETS_BAD_OUT)
