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
