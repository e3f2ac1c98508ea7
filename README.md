# Neverset-BIN

Neverset-BIN is the tile binning and primitive compaction unit of a mobile
GPU. It takes one post-cull primitive per cycle from the setup unit, tests
its bounding box and edge equations against 4 x 4-tile windows of a screen
of up to 64 x 32 tiles, appends it to the list of every tile it touches,
merges consecutive primitives of one draw into runs, and sends the lists to
the memory writer as 256-bit chunks. It is built in ASAP7 for 1.1 GHz, as a
shared top (`neverset_bin`) around eight copies of one hardened bank
partition (`bin_bank`), with 80 SRAM macros.

![Routed top level: eight bank partitions around the spine](doc/images/neverset_bin_final.png)

The picture shows the routed top of run 007b: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses.

## Status

The design is **not signed off**. The figures below come from commit
ee8f581, whose layout both whole sign-off runs judged (runs 006 and
007b; records in `runs/`, figures in `runs/signoff.csv`).

- `bin_bank`: SIGNOFF OPEN, 27 checks passed. The one open item is the rtl
  check's `macros` item: the fourth list SRAM of each table is written and
  never read (design review, finding 15).
- `neverset_bin`: SIGNOFF OPEN, 28 checks passed. Its `levels` check stays open as long as the
  partition's run is OPEN.
- Flat timing across both levels and the clock arrival check pass at SS and
  FF; the target checks pass but for the total cell count.

**RTL freeze** is declared at commit e294d68 (the chunk queue's write-place
change, called for by the partition's first sign-off). A later RTL change
must name the report, review finding or failing test that needs it. The
outlines frozen with it are 84.24 x 169.02 um (14,238 um2) for the
partition and 384.96 x 410.04 um (157,848 um2) for the die.

The targets and the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks | 10, spread 0 over 16 tables | bench `test=latency` |
| Bench, gatesim, coverage, mutants | pass | pass at both levels; coverage of lines and branches 100% at the bank, 99.7% and 99.6% at the top | 006, 007b |
| Setup slack, SS | >= 0 | bank +36.6 ps, top +22.6 ps (sign-off); flat +12.2 ps | 006, 007b, flat |
| Hold slack, FF | >= 0 | bank +11.5 ps, top +15.2 ps (sign-off); flat +13.7 ps | 006, 007b, flat |
| Insertion delay | <= 650 ps | 532 ps (336.9 ps at FF) at SS, both levels | clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 18.7 ps, 49.6 ps at SS (flop arrivals) | clock check |
| Router violations | 0 | 0 at both levels | 006, 007b |
| DRC, LVS | clean | bank clean; top clean (the deck ran on 328 of 1,638 windows, as the command samples a top) | 006, 007b |
| IR drop | 3% per rail (1.0% bank, 2.0% top) | bank 0.64%, top 1.21%, 1.85% with the bank's share | 006, 007b |
| Power on the workload, TT | (no limit) | bank 55.6 mW, whole design 469.7 mW | 006, 007b |
| Partition utilization | 62% | 62.9% of the frozen outline | targets |
| Die aspect | <= 1.5 | 1.065 (384.96 x 410.04 um) | targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Cells, whole design | about 286,000 | 202,726 placed logic cells (bank 16,401 x 8, top 71,518): open | targets |
| Scan shift | a pattern through every chain | 19 chains of the routed top with the banks linked, 2 of the bank: pass | CI `scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the RTL, the synthesized and the routed netlists | CI `xcheck` |
| Equivalence, netlist to RTL | proved | proved at both levels on the routed netlists | CI |
| Protocol models | no error | both models pass; five variants show their errors | `make model` |

## Open items

The rows of `signoff/pending` are the open items. They are the following.

- `bin_bank:rtl:macros`: the fourth list SRAM of each table is written and
  never read, because a chunk takes the entry that completes it from the
  write register, as the plan gives. The requirements fix eight list SRAMs
  per bank, so the macros stay. A reader for them needs a change of the
  specification (a read of whole halves a cycle later, which a 1RW SRAM
  meets with the next entry's write), and that decision has not been made.
  Until then the partition and the top can reach SIGNOFF OPEN, not PASS.
- `target_total_cells`: 202,726 placed logic cells against about 286,000.
  `LANES` is already at its maximum of 8, and no logic is added to reach a
  size.

Weaknesses that no check fails on:

- Six mutants survive at the two levels; runs/003 argues why no port can
  show them. The bank's 26 of 30 sits at the bar.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates at SS and FF, and their power is the specification's estimate.
- The bad-input run of the cell count proves little while the design itself
  misses that target.
- The skew figure is the spread of flop arrivals; clock gates, which sit one
  level up the tree, count for insertion only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and of the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the reset and scan shift benches and the bad inputs of every own check |
| `model/` | Murphi models of the append protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, by level |
| `scripts/` | the project's own checks: floorplan, slack gate, targets, flat timing, clock arrivals |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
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
netlists with the RTL, and the reset and scan shift checks. It took 28
minutes on this machine.

`make signoff` rebuilds both levels and runs the whole sign-off of the
partition and then of the top, followed by the flat timing and clock
checks, the target checks and their bad inputs (`SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`). A top run takes about 50 minutes. `make handoff`
collects the GDS, netlists, DEF, SPEF, the partition's LEF and Liberty, and
the constraints.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the four
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
