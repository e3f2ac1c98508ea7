# ============================================================================
# stretch_die.tcl
# Top database copy with a die of aspect 1.6
# ============================================================================

read_db $::env(TARGETS_BAD_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]

# The die grows to the east until it is 1.6 times as wide as it is high.
set width [expr {round([$die dy] * 1.6)}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "stretch_die: die [$die dx] x [$die dy] to $width x [$die dy] database units"

write_db $::env(TARGETS_BAD_OUT)
