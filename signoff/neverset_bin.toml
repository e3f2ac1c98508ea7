# ============================================================================
# neverset_bin.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/neverset_bin.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/synth/neverset_bin/synth.v"
def   = "build/pnr/neverset_bin/final.def"
gds   = "build/pnr/neverset_bin/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/neverset_bin_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/neverset_bin_shift.sdc"]

# Hardened bank partition
[[macro]]
name = "bin_bank"
lef  = "build/views/bin_bank.lef"
gds  = "build/pnr/bin_bank/final.gds"
lib  = { slow = "build/views/bin_bank_SS.lib", typical = "build/views/bin_bank_TT.lib", fast = "build/views/bin_bank_FF.lib" }

# Memories inside the partition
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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
reason = "asynchronous reset pin, assertion and release synchronized"

