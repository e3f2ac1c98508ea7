# Neverset-BIN

Neverset-BIN is the tile binning and primitive compaction unit of a mobile
GPU. It takes one post-cull primitive per cycle from the setup unit, tests
its bounding box and edge equations against 4 x 4-tile windows of a screen
of up to 64 x 32 tiles, appends it to the list of every tile it touches,
merges consecutive primitives of one draw into runs, and sends the lists to
the memory writer as 256-bit chunks. It is built in ASAP7 for 1.1 GHz, as a
shared top (`neverset_bin`) around eight copies of one hardened bank
partition (`bin_bank`), with 80 SRAM macros.

![Routed top level of the release 1.3 candidate: eight bank partitions around the spine](doc/images/neverset_bin_final.png)

The picture shows the routed top of run 014: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses. The
partition's own picture is in the floorplan note (`doc/floorplan.rst`).

## Status

The release 1.3 candidate is **not signed off**: its top gives SIGNOFF OPEN
on one pending goal, the sustained rate. It takes two primitive words per
cycle behind a 32-word primitive FIFO (design specification, sections 1.3
and 5.9). Since run 013, a core reset lowers `prim_ready` and `chunk_valid`
at the first edge at which the core is held in reset, so no word is taken
and no chunk is sent from that edge (interface specification, section 8.1),
and the top was laid out again with its input register beside its pins.
The partition did not change.

Run 014, the recording run, was made on a clean checkout of commit bc7cf68
whose build folder began empty (record in `runs/014-release.rst`). The
partition gave SIGNOFF PASS (28 checks passed), with its GDS unchanged byte
for byte since release 1.1 (SHA-256 719470a2...162293). The top gave
SIGNOFF OPEN: 28 checks passed, and the goals check is open on the rate
goal that `signoff/pending` lists. Two of the twenty workload draws stay
below one primitive per cycle (draw 10 at 0.9833 and near-limit draw 20 at
0.9972). The static crossing entry of the top now names only the reserved
bits of the partitions' chunk output, and the crossing check passed with
it. The top's IR figure holds each M9 strap at the supply over its whole
length; the drop along M9 from the GPU's bumps is left to the GPU's budget
(integration notes, section 6), and `make ir-bumps` gives it for one bump
array (run 014c). The top's DRC passed on its own draw of the run, and on
each of the nine other draws of `make drc-seeds`. The flat timing, clock
and target checks passed on the run's layouts and each rejected its bad
input, and the equivalence, four-state reset, scan shift and stall count
checks passed on its netlists. `make handoff` wrote the 24 hand-off files,
whose constraints read cleanly alone and whose bad constraints failed. The
release run with the release bars was not made at the top, because the
release bars fail on any open item.

Release 1.2 (commit 59ebab7) is the last signed-off release; release 1.1 is
commit 6d8731d and release 1.0 is commit d416e53. Release 1.2 was made as
an ECO on the routed top of release 1.1 and is rebuilt from its own commit.
Its patches, netlist patch script, layout stages and sign-off configuration
are kept below `eco/`, at the paths they had then, and run at commit 9b007ab,
which adds the changed design's four-state checks (`eco/README.rst`). No
make rule or CI step of this commit reads them.

The targets and the measured results are given in the following table.
The figures are those of run 014 (clean checkout of commit bc7cf68) and of
the checks that ran on its layouts, which the working checkout's layouts
equal byte for byte; rows that name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle on every draw of the workload | 1.000 on 18 of 20 draws; draw 10 at 0.9833 (3.9475 tiles per primitive) and near-limit draw 20 at 0.9972 (3.8150) miss; `test=workload +seed=1` 1.000 at 3.38 tiles | bench `test=draws`, `test=workload` |
| Burst after a hold (design specification, section 1.3) | 248 windows above the lanes' capacity with `prim_ready` high; the named burst of 249 with one stall | 0 stalls at 248 (four bursts, three of them mixed), 1 stall at 249, counted by `INPUT_STALLS` | bench `test=burst` |
| Closing appends in one tile, half fills in different tiles, fill wave over 128 rows | >= 1.0 primitive per cycle each (section 1.3) | 1.000, 1.000, 1.000 | bench `test=review` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks; 10 after half fills (section 5.3) | 10, spread 0 over 16 tables; 10 after fills in every table | bench `test=latency`, `test=review` |
| `STALLS` and `ID` | as interface section 6.2 | every read of every run checked against the reference model within the lag (largest 18.87 ns); every case of design specification section 12.1; the scan case also in four states on the RTL and the routed netlists | bench `test=stalls`; `make stalls-scan` |
| Rate after a stall of `chunk_ready` (no limit) | -- | 0.922, 0.906, 0.828 appends per cycle over the 64 cycles after holds of 1, 4 and 16 cycles | bench `test=stalls` |
| Bench, gatesim, coverage, mutants | pass | bench 16 of 16 items at the top, with the core reset case at eight phases, and 14 of 14 at the partition; coverage 100% of lines and branches at both levels (689 and 310 at the top); mutants at the top 100% of all and of the control mutants (2 of 2 items), at the partition 29 of 30 and 18 of 20; gatesim 22 of 22 at the partition and 24 of 24 at the top | 014 |
| Setup slack, SS | >= 0 | partition +39.9 ps; top +16.1 ps (func), +477.0 ps (shift); flat +11.92 ps (func), +477.05 ps (shift) | 014 |
| Hold slack, FF | >= 0 | partition +12.6 ps; top +9.7 ps (func and shift); flat +9.68 ps (func and shift) | 014 |
| Insertion delay | <= 650 ps | 557.0 ps at SS (369.3 ps at FF) | 014, clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 13.4 ps and 80.6 ps at SS (flop arrivals) | 014, clock check |
| Router violations | 0 | 0 at both levels (routing check) | 014 |
| DRC, LVS | clean | partition clean; top LVS clean, top DRC clean on its own draw of 328 windows and on each of the nine draws of `make drc-seeds` | 014, 014 drc-seeds |
| IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.64%; top 1.21% (VDD) and 1.22% (VSS) with each M9 strap held at the supply over its whole length. Fed only at bumps on a 43.2 um array: 3.56% and 17.2%, left to the GPU's budget | 014, 014c (`make ir-bumps`) |
| Power on the workload, TT | (no limit) | partition 55.9 mW; the top's own cells 25.7 mW; the whole design 472.7 mW with eight partitions | 014 |
| Partition outline | at most 14,460 um2, 62% utilization | 14,238 um2, 62.52% | 014, targets |
| Die | at most 160,000 um2, aspect <= 1.5 | 157,848 um2, aspect 1.065 (384.96 x 410.04 um) | 014, targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Equivalence, netlist to RTL | proved | both levels' final netlists proved against the synthesized netlists and the RTL | 014 (`equiv`, `rtl`, `make layout-equivalence`) |
| Cells, whole design | planned 196,500 (design specification, section 1.2; estimate 286,000) | 207,307 (top 81,139, partition 15,771 x 8) placed logic cells | 014, targets |
| Scan shift | a pattern through every chain | 19 chains of the top with the banks linked, 2 of the partition: pass | 014, `make scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the RTL and the synthesized and routed netlists | 014, `make xcheck` |
| Protocol models | no error | both models pass (release 1.1; the change does not touch the append protocol) | `make model` |

## Open items and weaknesses

The following items are open or known weak, and are written down.

- Workload draws below one primitive per cycle (`signoff/pending`): draw 10
  (0.9833 at 3.9475 tiles per primitive) and near-limit draw 20 (0.9972 at
  3.8150). Runs of large triangles exhaust table credits for 26 to 46
  cycles, longer than the 32-word FIFO covers, while the tables take their
  peak of 16 appends per cycle. Three designs were measured (record 013,
  section 2): the two-word take with a 16-word FIFO (11 of 16 seeds), with
  the 32-word FIFO (adopted, 15 of 16 seeds and 3 of 4 near-limit draws)
  and with a 64-word FIFO in simulation (draw 10 at 0.9992, about 17,000
  more cells, beyond the planned size's tenth). The draws run reports a
  draw below the rate as a miss and the sign-off goal on the lowest rate
  fails, so that coverage and mutants stay judged.
- Release 1.3 is not signed off. The top gives SIGNOFF OPEN on the rate
  goal above, and its release run was not made, since the release bars
  fail on any open item.
- The top's IR share is met with each M9 strap held at the supply over its
  whole length, which the GPU's grid must provide. Fed only at bumps on a
  43.2 um array, the top's drop is 3.56% on VDD and 17.2% on VSS (run
  014c), above its 2.0% share; the integration notes leave the drop along
  M9 to the GPU's budget. A trial grid with 2.0 um M8 and M9 straps at half
  the pitch brought the bump-fed drop to 4.95% and was not adopted (record
  014, section 4).
- The core reset case runs on the RTL, where the first synchronizer stage
  never misses the fall of `core_rst_n`; a fall inside its setup window,
  after which the ports fall one edge later, is not simulated.
- The pin placer moved pins of the top within their groups (commit
  6cf2ead, and again in the layout of run 014), where the release asked for
  the pin plan of 1.2. Groups, edges, layers and budgets are unchanged.
- Design review, section 8: the FIFO was not moved beside the walker
  (finding 45); the spine routes clean with 6% of the die above the capacity
  of detailed routing at global route. The directed case of finding 47 is
  not in the bench.
- The stall count run's check of `INPUT_STALLS` inside the steady windows of
  seed 2 now compares 0 with 0, since that draw no longer loses a cycle. The
  whole-run count and the 249-window burst still check stalls counted in
  mid-stream.
- `stalls_status_cycle` shows a core reset in each of the first 11 core
  cycles of a status transfer, which takes 11 to 14. `stalls_scan` shifts
  random data only in the netlist runs, because the RTL has no chains.
- The bench's lag check passes a copy delayed by less than the stated bound
  (8 core and 7 fabric cycles); the largest lag seen was 18.87 ns against
  24.77 ns.
- The rate after a stall of `chunk_ready` is 0.92 to 0.83 appends per cycle
  over the next 64 cycles (design review, finding 26); it has no limit.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates at SS and FF, and their power is the specification's estimate.
- At a flush, a table that has ended its sweep holds the next frame's
  appends until the bank's marker is queued (design review, finding 29).
- Mutant survivors: none at the top (30 of 30 and 20 of 20 in run 014);
  at the partition in run 014 mutants 21, 98 and 106, the cleared-word bit, the direct write beside a
  read and the push place of a full read queue, as in release 1.1 (record 011 gives the argument for
  each). The read-queue bound stands as an assertion bound into every list
  port by its own run (`make list-queue-check`).
- The skew figure is the spread of flop arrivals; clock gates count for
  insertion only.
- The 1.5:1 aspect limit is read as the die's; the partition is 2.01:1.
- `make signoff SIGNOFF_FLAGS='--release --record'` is refused by the
  sign-off command, which takes the record and the release bars in separate
  runs.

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
| `scripts/` | the project's own checks (floorplan, slack gate, targets, flat timing, clock arrivals, pin plan, reset, scan and stall count checks) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, floorplan note, pin plan |
| `runs/` | run table, run records and `signoff.csv` |
| `eco/` | the files of the release 1.2 change on the routed top of release 1.1, which run at commit 9b007ab and no make rule reads (`eco/README.rst`) |
| `tools/` | tool-specific make rules, scripts and notes (see `tools/README.rst`) |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis, the layout of both levels through routing
and GDS with the partition views, the floorplan check, the target checks and
their bad inputs, the gate on layout slack and router violations, the early
sign-off checks on the placed databases, equivalence of the last layout
netlists with the RTL, the reset and scan shift checks, the stall counts'
scan case in the four-state simulator on the RTL and the routed netlists,
the read-queue bound, and the bad inputs of the project's own checks (18
steps). Its command passed all 18 steps on a clean clone of commit d64a05d
in 34 minutes. The commits after it change documents, the run table and the
picture.

`make signoff` rebuilds both levels from a clean checkout and runs the whole
sign-off of the partition and of the top, followed by the flat timing and
clock checks, the target checks and their bad inputs.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars, which compare with that
record; the command takes the two in separate runs. `make handoff` writes
the views of both levels from the routed databases (GDS, DEF, LEF, Liberty
at SS, TT and FF, netlists, SPEF and stand-alone constraints) and reads the
constraints alone in a plain timer. The integration notes, section 7, list
the files; the pin plan is `doc/pin_plan.rst` (`make pin-plan`). `make
drc-seeds` runs the DRC check of the top again with nine other draws of
windows, each into its own folder. `make ir-bumps` runs the top's power and
IR checks with its M9 straps fed only at bumps on a 43.2 um array
(`scripts/feed_points.py`), outside sign-off and CI; its IR items fail
against the top's share, and the figures are for the GPU's budget.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, `patch` and the
four tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
