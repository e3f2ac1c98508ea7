# ============================================================================
# widen_bank.tcl
# Bank database copy with a wider outline
# ============================================================================

read_db $::env(TARGETS_BAD_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The outline grows by a quarter to the east while every cell stays, so the
# same area covers about 50% of it.
set width [expr {round([$die dx] * 1.25)}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "widen_bank: outline [$die dx] to $width database units wide"

write_db $::env(TARGETS_BAD_OUT)
