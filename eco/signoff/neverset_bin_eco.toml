# ============================================================================
# neverset_bin_eco.toml
# Sign-off configuration of the top after the stall-count change
# ============================================================================

include  = "signoff/neverset_bin_eco.limits.toml"
name     = "neverset_bin_eco"
design   = "eco/design.json"
patience = 4

[vars]
eco = "build/eco"

# The resynthesized patched RTL, and the changed top from the ECO stages
[files]
synth = "$eco/synth/neverset_bin/synth.v"
def   = "$eco/pnr/final.def"
gds   = "$eco/pnr/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.cfg_ack", "u_cfg_sync.cfg_need", "u_cfg_sync.cfg_req", "u_cfg_sync.core_ready_q", "u_cfg_sync.status_req", "u_cfg_sync.u_status_req_sync.q"]
reason = "request and acknowledge of the configuration and status handshakes, and the core's ready flag, each through a two-flop synchronizer into the other clock's domain"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_sync.core_in_reset"]
reason = "the core's reset state, registered on core_clk, reaches the fabric side only through a two-flop synchronizer, for STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.cfg_hold"]
to     = ["u_cfg_sync.cfg_pending"]
reason = "the SCREEN value is held on the fabric side from the request until its acknowledge, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.status_hold"]
to     = ["u_cfg_sync.status_frames"]
reason = "the marker count is held on the core side from the request until its acknowledge, and the fabric side takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.stalls_hold"]
to     = ["u_cfg_sync.status_stalls"]
reason = "the stall counts are held on the core side with the marker count, in the same transfer, and the fabric side takes them only on the synchronized request"

[[crossing]]
scheme = "static"
from   = ["g_bank[*].u_bank.chunk_data"]
to     = ["g_merge[*].u_merge.east_data", "g_merge[*].u_merge.skid_data"]
modes  = ["func"]
reason = "bits 62 to 60 of every list entry are reserved and tied low inside the partition, so its timing view has no arc for them (interface specification, section 4.1); the other bits are timed on core_clk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_bank[*].u_bank.scan_in"]
modes  = ["func"]
reason = "scan_in is read only in the shift mode; in func the scan enable is held low, so no partition's scan input is captured"


# Bus outputs held by the specification
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite access completes with zero wait states and an OKAY response, as the interface specification gives in section 6.1"

# Inputs that the specification leaves unread
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike and IDLE and BUSY alike, so only ahb_htrans[1] is read (interface specification, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable register, SCREEN, has fields in bits 5 to 0 and 12 to 8; the other write-data bits are reserved (interface specification, section 6.2)"

[[allow]]
what   = "unread_input"
names  = ["prim_data[245]", "prim_data[246]", "prim_data[247]", "prim_data[248]", "prim_data[249]", "prim_data[250]", "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]"]
reason = "bits 254 to 245 of the primitive word are reserved (interface specification, section 3.2)"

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

# ----------------------------------------------------------------------------
# Change made on the routed top of release 1.1
# ----------------------------------------------------------------------------

# The start is the routed top as its stages rebuild it, before fill. The
# cells under except are the gates of the bus read data's old input logic,
# which the change replaces and sweeps; the list is the one that the
# change's placement stage writes to its removed-cells report.
[frozen]
start  = "build/pnr/neverset_bin/5_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  '_064711_', '_064946_', '_064953_', '_064954_', '_066293_', '_066294_',
  '_074271_', '_074272_', '_074274_', '_074275_', '_074276_', '_074277_',
  '_074278_', '_074279_', '_074280_', '_074281_', '_074282_', '_074283_',
  '_074284_', '_074285_', '_074286_', '_074287_', '_074288_', '_074317_',
  '_074318_', '_074319_', '_074320_', '_074321_', '_074322_', '_074323_',
  '_074324_', '_074325_', '_074326_', '_074327_', '_074328_', 'rebuffer4087',
  'rebuffer7659', 'rebuffer9155', 'rebuffer9156', 'rebuffer9158', 'u_regs.read_data\[14\]$_DFF_P__11598', 'u_regs.read_data\[7\]$_DFF_P__11599',
  'u_regs.read_data\[15\]$_DFF_P__11600', 'u_regs.read_data\[13\]$_DFF_P__11601', 'u_regs.read_data\[6\]$_DFF_P__11602', 'load_slew11799', 'remap16680', 'remap16681',
  'remap16935', 'remap16936', 'remap17324', 'rebuffer25541', 'rebuffer25542', 'rebuffer25543',
]
reason = "the stall counts, their crossing and the read word are added as a functional change; no start cell moves, and the only start cells removed are the 54 gates of the read data's old input logic, which nothing reads after the change"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1000
