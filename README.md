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

The picture shows the routed top of run 011: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses, with
the clock nets highlighted. The partition's own picture is in the
floorplan note (`doc/floorplan.rst`).

## Status

Release 1.1 is **signed off**. Run 011 ran `make signoff` with the release
bars from a clean checkout of commit 73b81e1, whose build folder began
empty, and every level gave SIGNOFF PASS; the flat timing, clock and target
checks passed (record in `runs/011-release.rst`, figures in
`runs/signoff.csv`). Release 1.0 is commit d416e53 (tag v1.0).

- `bin_bank`: SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable).
- `neverset_bin`: SIGNOFF PASS, 30 checks passed, its levels check counting the partition's PASS (frozen, antenna, rebuilt and faults not applicable).
- Flat timing across both levels, the clock insertion and skew check and
  the target checks pass, and each rejects its bad input.
- `signoff/pending` is empty.

Release 1.1 changes the partition's list port (design specification,
section 5.3) so that a table takes one closing append in every cycle on
every stream, where release 1.0 took four in five. The four list SRAMs of a
table work independently, an entry whose SRAM is busy waits one cycle in a
held write register and is forwarded to the read of its own half, and every
list SRAM still feeds the chunk path. The change was reviewed before its
RTL (design review, section 5). The outlines stayed frozen: 84.24 x 169.02
um (14,238 um2) for the partition and 384.96 x 410.04 um (157,848 um2) for
the die.

The targets and the measured results are given in the following table. All
figures are from run 011 at commit 73b81e1 unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Closing appends in one tile, half fills in different tiles, fill wave over 128 rows | >= 1.0 primitive per cycle each (design specification, section 1.3) | 1.000, 1.000, 1.000 | bench `test=review` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks; 10 after half fills (section 5.3) | 10, spread 0 over 16 tables; 10 after fills in every table | bench `test=latency`, `test=review` |
| Bench, gatesim, coverage, mutants | pass | pass at both levels; lines and branches 100% at the partition, 99.7% and 99.6% at the top; mutants 29 of 30 and 18 of 20 control at the partition, 30 of 30 and 19 of 20 at the top | 011 |
| Setup slack, SS | >= 0 | partition +39.9 ps, top +20.1 ps; flat +21.6 ps | 011 |
| Hold slack, FF | >= 0 | partition +12.6 ps, top +7.1 ps (shift; +13.3 ps in func); flat +12.7 ps (func), +5.1 ps (shift) | 011 |
| Insertion delay | <= 650 ps | 517 ps at SS (331 ps at FF), both levels | 011, clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 13.3 ps and 50.1 ps at SS (flop arrivals) | 011, clock check |
| Router violations | 0 | 0 at both levels | 011 |
| DRC, LVS | clean | clean at both levels; the deck samples windows (36 of 153 in the partition, 328 of 1,638 in the top), and the other draws are listed below | 011, `make drc-seeds` |
| IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.64%, top 1.22%, 1.86% with the partition's share | 011 |
| Power on the workload, TT | (no limit) | partition 55.9 mW, whole design 471.0 mW | 011 |
| Partition outline | at most 14,460 um2, 62% utilization | 14,238 um2, 62.5% | 011, targets |
| Die | at most 160,000 um2, aspect <= 1.5 | 157,848 um2, aspect 1.065 (384.96 x 410.04 um) | 011, targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Cells, whole design | planned 196,500 (design specification, section 1.2; estimate 286,000) | 196,151 (top 69,983, partition 15,771 x 8) placed logic cells | targets |
| Scan shift | a pattern through every chain | 19 chains of the routed top with the banks linked, 2 of the partition: pass | CI `scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the RTL, the synthesized and the routed netlists | CI `xcheck` |
| Equivalence, netlist to RTL | proved | proved at both levels on the routed netlists | 011, CI |
| Protocol models | no error | both models pass, the pipeline model at seven sizes; its 16 variants and the message model's 2 each show their error | `make model` |

## Open items and weaknesses

No sign-off check is open. The following items are open or known weak,
and are written down.

- DRC with other draws of windows (`make drc-seeds`, record 011): seeds 1
  to 9 of the partition and seeds 1 to 3 of the top passed. Seeds 4 to 9 of
  the top were not run, because a draw of the top takes about 4 core-hours.

- The DRC deck samples windows of each die. The release's draw and the
  draws listed above passed; the other windows of the top were not checked.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates at SS and FF, and their power is the specification's estimate.
  The Liberty views of the hand-off say so.
- A table takes one append per cycle while the bank's chunk port keeps up.
  When `chunk_ready` falls, or both tables of a bank send chunks in the same
  cycles, a table's reads wait, and after the wait later reads also wait for
  the entries held in the meantime, so a short stall costs the table a few
  more issue cycles (design review, finding 26). The rate after a stall is
  not measured.
- At a flush, a table that has ended its sweep holds the next frame's
  appends until the bank's marker is queued (design review, finding 29).
- Mutant survivors of run 011: at the partition the cleared-word bit, the
  direct write beside a read (the macro returns the old word on a write),
  and the push place of a full read queue; at the top the credit compare
  after reset. Run 011 gives the argument for each and the assertion that
  shows its condition is never reached or never visible.
- The workload run at another seed (`+seed=2`, not a CI run) measured 0.9992
  primitive per cycle on both list ports, 3 of 3,553 window cycles; the cause
  was not looked into beyond `prim_ready` falling once in the frame.
- The skew figure is the spread of flop arrivals; clock gates, which sit one
  level up the tree, count for insertion only.
- The 1.5:1 aspect limit is read as the die's; the partition is 2.01:1.
- `make signoff SIGNOFF_FLAGS='--release --record'` is refused by the
  sign-off command, which takes the record and the release bars in separate
  runs, so the release was preceded by a recording run (run 011).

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
netlists with the RTL, and the reset and scan shift checks. It took 33
minutes on this machine with other runs beside it.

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
(`make pin-plan`). `make drc-seeds` runs the DRC check again with nine
other draws of windows at each level.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the four
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
