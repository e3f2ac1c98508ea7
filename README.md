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

The picture shows the routed top of run 010: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses, with
the clock nets highlighted. The partition's own picture is in the
floorplan note (`doc/floorplan.rst`).

## Status

Release 1.0 is **signed off**. Run 010 ran `make signoff` with the release
bars from a clean checkout of commit a3cb702, and every level gave SIGNOFF
PASS; the flat timing, clock and target checks passed (record in
`runs/010-release.rst`, figures in `runs/signoff.csv`).

- `bin_bank`: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable).
- `neverset_bin`: SIGNOFF PASS, 30 checks passed, its levels check counting the partition's PASS (frozen, antenna, rebuilt and faults not applicable).
- Flat timing across both levels, the clock insertion and skew check and
  the target checks pass, and each rejects its bad input.
- `signoff/pending` is empty.

The RTL was frozen at commit e294d68 and changed after that only where a
report, a review finding or a failing check asked for it: the list port
that gives every list SRAM a reader (design review, finding 15, and
section 4 of the review), and the input FIFO's registered select (run 008).
The outlines are frozen in the layout settings: 84.24 x 169.02 um
(14,238 um2) for the partition and 384.96 x 410.04 um (157,848 um2) for
the die.

The targets and the measured results are given in the following table. All
figures are from run 010 at commit a3cb702 unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks | 10, spread 0 over 16 tables; 12 at most after half fills | bench `test=latency`, `test=review` |
| Sustained rate of one table that closes every run | four appends in five cycles (design specification, section 5.3) | 0.800 primitive per cycle | bench `test=review` |
| Bench, gatesim, coverage, mutants | pass | pass at both levels; lines and branches 100% at the partition, 99.7% and 99.6% at the top; mutants 30 of 30 and 16 of 20 control at the top, 28 of 30 and 20 of 20 at the partition | 010 |
| Setup slack, SS | >= 0 | partition +24.1 ps, top +28.4 ps; flat +9.0 ps | 010 |
| Hold slack, FF | >= 0 | partition +12.2 ps, top +11.8 ps; flat +11.8 ps | 010 |
| Insertion delay | <= 650 ps | 553 ps at SS (354 ps at FF), both levels | 010, clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 24.5 ps and 81.0 ps at SS (flop arrivals) | 010, clock check |
| Router violations | 0 | 0 at both levels | 010 |
| DRC, LVS | clean | partition clean; top clean (the deck ran on 328 of 1,638 windows, as the command samples a top) | 010 |
| IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.64%, top 1.21%, 1.85% with the partition's share | 010 |
| Power on the workload, TT | (no limit) | partition 55.4 mW, whole design 468.3 mW | 010 |
| Partition outline | at most 14,460 um2, 62% utilization | 14,238 um2, 62.4% | 010, targets |
| Die | at most 160,000 um2, aspect <= 1.5 | 157,848 um2, aspect 1.065 (384.96 x 410.04 um) | 010, targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Cells, whole design | planned 196,500 (design specification, section 1.2; estimate 286,000) | 197,645 (top 72,021, partition 15,703 x 8) placed logic cells | targets |
| Scan shift | a pattern through every chain | 19 chains of the routed top with the banks linked, 2 of the partition: pass | CI `scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the RTL, the synthesized and the routed netlists | CI `xcheck` |
| Equivalence, netlist to RTL | proved | proved at both levels on the routed netlists | 010, CI |
| Protocol models | no error | both models pass (the pipeline model at two sizes); eleven variants show their errors | `make model` |

## Open items and weaknesses

No check is open. The following weaknesses are known and written down.

- The SRAM macros have typical-only timing views, so paths through them are
  estimates at SS and FF, and their power is the specification's estimate.
  The Liberty views of the hand-off say so.
- The list port holds a table's issue for up to two cycles after a half
  fill, so one table sustains four closing appends in five cycles, not
  one per cycle (design specification, section 5.3). The requirements'
  sustained rate holds while the tiles spread over the tables, as on the
  workload.
- Mutant survivors in run 010: two at the partition and four control
  mutants at the top, above the bars; runs 003 and 008 argue each.
  Survivor 90 of the top (the hold's one-read test) was a gap of the bench.
  The cases added after the release candidate (appends on consecutive
  edges and latency after fills in all 16 tables) catch it in the CI run
  of commit 82b2944.
- The DRC deck samples 328 of the top's 1,638 windows.
- The skew figure is the spread of flop arrivals; clock gates, which sit one
  level up the tree, count for insertion only.
- The 1.5:1 aspect limit is read as the die's; the partition is 2.01:1.
- `make signoff SIGNOFF_FLAGS='--release --record'` is refused by the
  sign-off command, which takes the record and the release bars in separate
  runs, so the release was preceded by a recording run (run 009).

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
| `scripts/` | the project's own checks: floorplan, slack gate, targets, flat timing, clock arrivals, pin plan |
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
netlists with the RTL, and the reset and scan shift checks. It took 27
minutes on this machine.

`make signoff` rebuilds both levels and runs the whole sign-off of the
partition and then of the top, followed by the flat timing and clock
checks, the target checks and their bad inputs. `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars, which compare with that record; the command takes the two in
separate runs. A top run takes about 45 minutes on 8 cores. `make handoff`
writes the views of both levels from the routed databases (GDS, DEF, LEF,
Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints) and
reads the constraints alone in a plain timer. The integration notes,
section 7, list the files; the pin plan is `doc/pin_plan.rst`
(`make pin-plan`).

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the four
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
