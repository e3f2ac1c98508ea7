# Neverset-BIN top level after a change made as an ECO, limits from the
# specification, the same as the top level's

kind = "block"
kit  = "asap7"

# Planned size: twice the top's own estimate of 38,000 cells
cells = 76000

# Outline at RTL freeze: eight partitions at 62% utilization, 12 um channels
# and the spine
[[goal]]
figure = "die_area_um2"
max    = 160000

# Crossings and asynchronous inputs are bounded within one core period
[timing]
max_delay_ns = 0.909

# The top's share of the 3% static drop; each partition holds the other 1%
[limits]
ir_drop_pct = 2.0

# The top routes signals on M1 to M7 and power up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# West edge: primitive input from the abutting setup unit
[[timing.port]]
name      = ["prim_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

# East edge: chunk output to the memory writer, and the event outputs
[[timing.port]]
name      = ["chunk_*", "perf_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# North edge: AHB-Lite on the fabric clock
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput on the workload run
[[goal]]
figure = "bench_prims_per_cycle"
min    = 1.0

# Append latency, input register to tile-state write, equal for every bank
[[goal]]
figure = "bench_max_append_latency"
max    = 12

[[goal]]
figure = "bench_max_append_latency_spread"
max    = 0
