# ============================================================================
# bin_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/bin_bank.limits.toml"
design  = "designs/bin_bank.json"

[files]
synth = "build/synth/bin_bank/synth.v"
def   = "build/pnr/bin_bank/final.def"
gds   = "build/pnr/bin_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bin_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bin_bank_shift.sdc"]

# Memories, with own models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Port budgets, derived from the top's timing in the partition's own
# constraints: a lane word, the reset and chunk_ready arrive from top
# registers with 455 ps used outside; chunk_valid and chunk_marker leave
# 727 ps outside, because the merge stage answers them in the same cycle.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["chunk_valid", "chunk_marker"]
modes     = ["func"]
output_ns = [0.0, 0.727]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reserved bits
[[allow]]
what   = "constant_output"
names  = ["chunk_data[60]", "chunk_data[61]", "chunk_data[62]", "chunk_data[124]", "chunk_data[125]", "chunk_data[126]", "chunk_data[188]", "chunk_data[189]", "chunk_data[190]", "chunk_data[252]", "chunk_data[253]", "chunk_data[254]"]
reason = "bits 62 to 60 of every list entry are reserved and driven as zero, as the interface specification, section 4.1, gives"

# ----------------------------------------------------------------------------
# List port rates and latency, design specification section 5.3
# ----------------------------------------------------------------------------

# One closing append per table per cycle: closes in one tile, half fills in
# different tiles, and a fill wave over every row
[[goal]]
figure = "bench_min_closing_prims_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_min_fill_prims_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_min_wave_prims_per_cycle"
min    = 1.0

# Append latency of every table after half fills
[[goal]]
figure = "bench_max_append_latency_after_fill"
max    = 10
