# ============================================================================
# move_bank.tcl
# Top database copy with bank 1 moved east
# ============================================================================

read_db $::env(TARGETS_BAD_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bank 1 moves 8 um east, so the plain channel between banks 0 and 1 grows
# to about 20 um and the one between banks 1 and 2 shrinks to about 4 um.
set bank [$block findInst {g_bank\[1\].u_bank}]
if {$bank eq "NULL"} {
  puts stderr "move_bank: no instance g_bank\[1\].u_bank"
  exit 1
}
# A fixed instance cannot move, so the bank is freed for the move and fixed
# again after it.
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 8 * $dbu}] $y
$bank setPlacementStatus $status
puts "move_bank: g_bank\[1\].u_bank moved from $x to [expr {$x + 8 * $dbu}] database units"

write_db $::env(TARGETS_BAD_OUT)
