# Neverset-BIN bank partition, limits from the specification

kind = "block"
kit  = "asap7"

# Planned size: twice the partition's estimate of 31,000 cells
cells = 62000

# Outline at RTL freeze: the partition at 62% utilization of its outline
[[goal]]
figure = "die_area_um2"
max    = 14460

# The partition's share of the 3% static drop; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# Partitions route on M1 to M6
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Macro power estimates
[power.macro_mw]
fakeram_256x64     = 1.5
fakeregfile_128x64 = 1.8

# Core clock, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]
