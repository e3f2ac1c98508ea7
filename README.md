# Neverset-BIN

Neverset-BIN is the tile binning and primitive compaction unit of a mobile
GPU. It takes one post-cull primitive per cycle from the setup unit, tests
its bounding box and edge equations against 4 x 4-tile windows of a screen
of up to 64 x 32 tiles, appends it to the list of every tile it touches,
merges consecutive primitives of one draw into runs, and sends the lists to
the memory writer as 256-bit chunks. It is built in ASAP7 for 1.1 GHz, as a
shared top (`neverset_bin`) around eight copies of one hardened bank
partition (`bin_bank`), with 80 SRAM macros.

![Routed top level of release 1.2: eight bank partitions around the spine, with the cells of the change marked](doc/images/neverset_bin_eco.png)

The picture shows the changed top of run 012: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses, with
the cells that the change added highlighted in the middle of the spine and
along the channel to the bus pins. The top of release 1.1 is in
`doc/images/neverset_bin_final.png`, and the partition's own picture is in
the floorplan note (`doc/floorplan.rst`).

## Status

Release 1.2 is **signed off**. It adds the read-only register `STALLS`
(offset 0x00C: cycles in which the setup unit and the memory writer were
held) and `ID` version 2, made as a functional change on the routed top of
release 1.1. Run 012 ran `make signoff` with the release bars and then
`make handoff` from a clean checkout of commit ebcbd9b, whose build
folder began empty (record in `runs/012-release.rst`, figures in
`runs/signoff.csv`). Release 1.2 is commit 59ebab7, release 1.1 is
commit 6d8731d and release 1.0 is commit d416e53. The bench patches
committed after release 1.2 (e8559a4 and a873599, runs 012b and 012d) add
the stall count cases that the release bench lacked, and nine more DRC
draws of the changed top passed (runs 012 and 012e); the design and its
layout did not change.

- `bin_bank`: SIGNOFF PASS, 29 checks passed. Its GDS is that of
  release 1.1 byte for byte (SHA-256 719470a2...162293).
- `neverset_bin_eco` (the changed top): SIGNOFF PASS, 31 checks
  passed, with the frozen check against the routed top of release 1.1:
  no start cell moved, 559 cells added, and the 54 gates of the bus read
  data's old input logic removed.
- Flat timing across both levels, the clock insertion and skew check and
  the target checks pass on the changed top, and each rejects its bad input.
- `signoff/pending` is empty.
- Not closed: the seed-2 workload defect is open. The open items below
  list it and the rest.

The change lives in `eco/`: an RTL patch, a bench patch and the design
description of the patched copy, which make applies in the build folder, so
`rtl/` and `tb/` stay as released and still rebuild and check the
databases of 1.1 (`make signoff-base` signs off the top of 1.1 alone). The
patched RTL is synthesized with the released script; a script matches the
two netlists' registers by name and takes in the new registers and the
logic in front of them and of the read data register. Two layout stages
(`flow/neverset_bin/eco_place.tcl`, `eco_route.tcl`) read the routed top of
1.1, add and connect those cells, place them in free sites near their
loads with every start cell locked, splice the 98 new flops into the scan
chains of their clocks, repair only the new cells, route the touched nets
again, fill and write the database, DEF, netlist, SPEF and GDS. The
register is specified in interface section 6.2 and design specification
section 5.8, and was reviewed before the layout (design review, section 6).

The targets and the measured results are given in the following table.
The figures are those of the recording run 012a (commit 1147d42, recorded
in commit ebcbd9b), which release run 012 repeated: its three GDS files
are the same byte for byte and every recorded figure matched. Rows that
name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Closing appends in one tile, half fills in different tiles, fill wave over 128 rows | >= 1.0 primitive per cycle each (design specification, section 1.3) | 1.000, 1.000, 1.000 | bench `test=review` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks; 10 after half fills (section 5.3) | 10, spread 0 over 16 tables; 10 after fills in every table | bench `test=latency`, `test=review` |
| `STALLS` and `ID` | as interface section 6.2 | every read of every run checked against the reference model within the lag; holds of 1, 4, 16 and random writer cycles counted exactly; idle ports; wrap at 2^16 with reads in every fabric cycle; core and fabric resets in mid-count and in the first 11 cycles of a status transfer; ID version 2; the scan case also in four states | bench `test=stalls`, all runs, RTL and routed netlist (gatesim), run 012d; CI `eco-stalls-scan` |
| Rate after a stall of `chunk_ready` (no limit) | -- | 0.922, 0.906, 0.828 appends per cycle over the 64 cycles after holds of 1, 4 and 16 cycles | bench `test=stalls` |
| Bench, gatesim, coverage, mutants | pass | pass at both levels; lines and branches 100% at the partition, and at the changed top with the bench of run 012d (99.7% and 99.65% in 012a); mutants 29 of 30 and 18 of 20 control at the partition, 30 of 30 and 19 of 20 at the changed top | 012a |
| Changed top against release 1.1 | no start cell moved; at most 1,000 cells added | 0 moved, 559 added (hold buffers included), 54 removed, 0 resized, 1,732 nets rerouted | 012a, frozen |
| Setup slack, SS | >= 0 | partition +39.9 ps; changed top +18.8 ps (func), +486.1 ps (shift); flat +23.5 ps (func), +486.0 ps (shift) | 012a |
| Hold slack, FF | >= 0 | partition +12.6 ps; changed top +13.3 ps (func), +7.2 ps (shift); flat +12.7 ps (func), +6.3 ps (shift) | 012a |
| Insertion delay | <= 650 ps | 516.9 ps at SS (330.9 ps at FF), both levels | 012a, clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 13.3 ps and 50.1 ps at SS (flop arrivals) | 012a, clock check |
| Router violations | 0 | 0 at both levels, and 0 after the change's route stage | 012a |
| DRC, LVS | clean | clean at both levels; the deck samples windows (36 of 153 in the partition, 328 of 1,638 in the top); nine more draws pass at each level (seeds 1 to 9) | 012a; `make drc-seeds`, runs 011, 012 and 012e |
| IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.64%, changed top 1.22% | 012a |
| Power on the workload, TT | (no limit) | partition 55.9 mW, whole design 471.2 mW | 012a |
| Partition outline | at most 14,460 um2, 62% utilization | 14,238 um2, 62.5% | 012a, targets |
| Die | at most 160,000 um2, aspect <= 1.5 | 157,848 um2, aspect 1.065 (384.96 x 410.04 um) | 012a, targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Cells, whole design | planned 196,500 (design specification, section 1.2; estimate 286,000) | 196,656 (changed top 70,488, partition 15,771 x 8) placed logic cells | 012a, targets |
| Scan shift | a pattern through every chain | 19 chains of the changed top with the banks linked (chain 16 now 6,605 flops, chain 18 112), 2 of the partition: pass | CI `eco-scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the released RTL and the synthesized and routed netlists of release 1.1, and on the patched RTL, the patched top's synthesized netlist and the changed top's routed netlist | CI `xcheck`, `eco-xcheck` (run 012c) |
| Equivalence, netlist to RTL | proved | the changed top's netlist proved against the resynthesized patched RTL and against the patched RTL | 012a |
| Protocol models | no error | both models pass (release 1.1; the change does not touch the append protocol) | `make model` |

## Open items and weaknesses

No sign-off check is open. The following items are open or known weak,
and are written down.

- DRC with other draws of windows (`make drc-seeds`, record 012): seeds 1
  to 9 of the changed top pass (runs 012 and 012e). The partition's draws
  of release 1.1 (seeds 1 to 9) stand, because its GDS is unchanged byte
  for byte. The DRC deck samples windows of each die, the draws can
  overlap, and windows that no draw took were not checked.
- Workload rate at other seeds: the seed-2 workload takes 3,523 primitives
  in 3,526 window cycles (0.9991). This is a defect, not a load beyond the
  buffers: no table's append FIFO or credit was short (lowest credit 5 of
  16, largest append FIFO 7 of 16, busiest table 0.34 appends per cycle
  over the 64 cycles before). Six large boxes of one draw (73 windows in 6
  cycles) kept the walker from taking a word for 3 cycles, and the input
  FIFO, which every frame after the first enters full from the previous
  flush sweep, could not absorb them, so `prim_ready` fell in cycles 5816,
  5817 and 5819. Seeds 3 and 4 lose 27 and 40 cycles (0.9926, 0.9890) the
  same way, by the bench's own count. A fix (a walker that takes two words
  in a cycle, or a deeper queue ahead of the lanes) is a later job; the
  bench case `test=stalls +seed=2` records the figure and checks
  `INPUT_STALLS` against the cycles lost (3 and 3).
- The rate after a stall of `chunk_ready` is 0.92 to 0.83 appends per cycle
  over the next 64 cycles (design review, finding 26); it has no limit.
- The bench's lag check passes a copy delayed by less than the stated bound
  (8 core and 7 fabric cycles); the largest lag seen was 18.9 ns against
  24.8 ns (run 012d), so a design up to about 6 ns slower than the worst
  case would pass.
- Bench cases of the design specification, section 12.1. The release bench
  (runs 012a and 012) lacked four cases of the table and ran three in part.
  The bench patches committed after the release (runs 012b and 012d,
  record 012, sections 8 and 10) have a case for every row, and twelve
  faulty copies of the RTL each failed them. One case still
  differs from the table. A status transfer takes 11 to 14 core cycles, and
  `stalls_status_cycle` shows a core reset in each of the first 11 only,
  because a later reset cannot be told from one that cut a transfer short.
  `stalls_scan` shifts random data only in the netlist runs, because the
  RTL has no chains.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates at SS and FF, and their power is the specification's estimate.
  The Liberty views of the hand-off say so.
- At a flush, a table that has ended its sweep holds the next frame's
  appends until the bank's marker is queued (design review, finding 29).
- Mutant survivors: at the partition (release 1.1) the cleared-word bit, the
  direct write beside a read and the push place of a full read queue; at
  the changed top the credit compare after reset. Record 011 gives the
  argument for each. The read-queue bound now stands as an assertion bound
  into every list port by its own run (`make list-queue-check`), which
  fires on a copy whose hold lets a full queue be pushed and stays silent
  on the unreachable mutant.
- The skew figure is the spread of flop arrivals; clock gates, which sit one
  level up the tree, count for insertion only.
- The 1.5:1 aspect limit is read as the die's; the partition is 2.01:1.
- `make signoff SIGNOFF_FLAGS='--release --record'` is refused by the
  sign-off command, which takes the record and the release bars in separate
  runs, so the release was preceded by a recording run (run 012a).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and of the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the reset and scan shift benches and the bad inputs of every own check |
| `model/` | Murphi models of the append protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, by level, and the hand-off |
| `scripts/` | the project's own checks (floorplan, slack gate, targets, flat timing, clock arrivals, pin plan) and the change's make rules and patch script |
| `eco/` | the change of release 1.2: RTL and bench patches and the patched copy's design description |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, floorplan note, pin plan |
| `runs/` | run table, run records and `signoff.csv` |
| `tools/` | tool-specific make rules, scripts and notes (see `tools/README.rst`) |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis, the layout of both levels through routing
and GDS with the partition views, the floorplan check, the target checks and
their bad inputs, the gate on layout slack and router violations, the early
sign-off checks on the placed databases, equivalence of the last layout
netlists with the RTL, the reset and scan shift checks, the read-queue
bound, and for release 1.2 the patched copy, its lock, design and bench
checks, the change's layout stages to GDS, the scan shift and four-state
reset checks of the changed top, and the stall counts' scan case in the
four-state simulator with its bad input. A dry run of `.ci/run` on a clean
clone of commit 1e76602, with an empty HOME, passed all 22 steps in 59
minutes on a machine shared with runs 012d, 012e and 012f. A dry run with
the whole environment cleared stopped in synthesis, because the build takes
the flow's folder from `FLOW_HOME`.

`make signoff` rebuilds both levels of release 1.1 from the released
sources, applies the change and runs the whole sign-off of the partition
and of the changed top (`neverset_bin_eco`), followed by the flat timing and
clock checks, the target checks and their bad inputs on the changed top.
`make signoff-base` runs the sign-off of the top of release 1.1 instead.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars, which compare with that
record; the command takes the two in separate runs. `make handoff` writes
the views of the partition and of the changed top from the routed databases
(GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone
constraints) and reads the constraints alone in a plain timer. The
integration notes, section 7, list the files; the pin plan is
`doc/pin_plan.rst` (`make pin-plan`), and it is the same for both tops but
for its source line. `make drc-seeds` runs the DRC check of the changed top
again with nine other draws of windows. The change's own steps are `make
eco-src`, `eco-synth`, `eco-patch`, `eco-place`, `eco` and `eco-pictures`.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, `patch` and the
four tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
