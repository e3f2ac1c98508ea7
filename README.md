# Neverset-BIN

Neverset-BIN is the tile binning and primitive compaction unit of a mobile
GPU. It takes one post-cull primitive per cycle from the setup unit, tests
its bounding box and edge equations against 4 x 4-tile windows of a screen
of up to 64 x 32 tiles, appends it to the list of every tile it touches,
merges consecutive primitives of one draw into runs, and sends the lists to
the memory writer as 256-bit chunks. It is built in ASAP7 for 1.1 GHz, as a
shared top (`neverset_bin`) around eight copies of one hardened bank
partition (`bin_bank`), with 80 SRAM macros.

![Routed top level of release 1.3: eight bank partitions around the spine](doc/images/neverset_bin_final.png)

The picture shows the routed top of run 013: the eight partitions in two
rows facing the 60 um spine that holds the top's logic and its buses. The
partition's own picture is in the floorplan note (`doc/floorplan.rst`).

## Status

Release 1.3 stands as a candidate and is **not signed off**: its top gives
SIGNOFF OPEN on one pending goal. It takes two primitive words per cycle
behind a 32-word primitive FIFO, so that the FIFO runs down after a flush
sweep and absorbs bursts of large boxes (design specification, sections
1.3 and 5.9; design review, section 8). The partition did not change.

Run 013, the recording run, was made on a clean checkout whose build folder
began empty (record in `runs/013-release.rst`). The partition gave SIGNOFF
PASS (28 checks passed), with its GDS unchanged byte for byte since release
1.1 (SHA-256 719470a2...162293). The top's whole run was made again on the
same build (run 013b, commit 7e4ee8f) and gave SIGNOFF OPEN: 28 checks
passed, and the goals check is open on the rate goal that `signoff/pending`
lists. Two of the twenty workload draws stay below one primitive per cycle
(draw 10 at 0.9833 and near-limit draw 20 at 0.9972). The top's DRC passed
on its own draw and on each of the nine other draws of `make drc-seeds`
(run 013c). The flat timing, clock and target checks passed on the run's
layouts and each rejected its bad input. `make handoff` wrote the 24
hand-off files, whose constraints read cleanly alone and whose bad
constraints failed. The release run with the release bars was made at the
partition (run 013d, SIGNOFF PASS, 29 checks passed, its record check 25
of 25 items). It was not made at the top, because the release bars fail on
any open item and the top cannot pass them while the rate goal is
pending.

Release 1.2 (commit 59ebab7) is the last signed-off release; release 1.1 is
commit 6d8731d and release 1.0 is commit d416e53. Release 1.2 was made as
an ECO on the routed top of release 1.1 and is rebuilt from its own commit:
there, `make signoff` applies `eco/rtl.patch` and `eco/tb.patch` to a copy
in `build/eco/src`, synthesizes it, patches the netlist with
`scripts/eco_patch.py` (`scripts/eco.mk`), lays the change out with
`flow/neverset_bin/eco_place.tcl` and `flow/neverset_bin/eco_route.tcl`
(settings in `flow/settings/neverset_bin_eco.tcl`) and signs the changed
top off with `signoff/neverset_bin_eco.toml`. The four-state checks of that
changed design, `make eco-xcheck` and `make eco-stalls-scan`, were added
after 59ebab7 and last stand in commit 9b007ab. From release 1.3 on, the
change is part of `rtl/` and `tb/`, and the top is laid out again from its
floorplan by the normal stages.

The targets and the measured results are given in the following table.
The figures are those of run 013 (build of commit 1cb21ec, the top's
sign-off run 013b at commit 7e4ee8f) and of the checks that ran on its
layouts, which the working checkout's layouts equal byte for byte; rows
that name another run come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle on every draw of the workload | 1.000 on 18 of 20 draws; draw 10 at 0.9833 (3.9475 tiles per primitive) and near-limit draw 20 at 0.9972 (3.8150) miss; `test=workload +seed=1` 1.000 at 3.38 tiles | bench `test=draws`, `test=workload` |
| Burst after a hold (design specification, section 1.3) | 248 windows above the lanes' capacity with `prim_ready` high; the named burst of 249 with one stall | 0 stalls at 248 (four bursts, three of them mixed), 1 stall at 249, counted by `INPUT_STALLS` | bench `test=burst` |
| Closing appends in one tile, half fills in different tiles, fill wave over 128 rows | >= 1.0 primitive per cycle each (section 1.3) | 1.000, 1.000, 1.000 | bench `test=review` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks; 10 after half fills (section 5.3) | 10, spread 0 over 16 tables; 10 after fills in every table | bench `test=latency`, `test=review` |
| `STALLS` and `ID` | as interface section 6.2 | every read of every run checked against the reference model within the lag (largest 18.87 ns); every case of design specification section 12.1; the scan case also in four states on the RTL and the routed netlists | bench `test=stalls`; `make stalls-scan` |
| Rate after a stall of `chunk_ready` (no limit) | -- | 0.922, 0.906, 0.828 appends per cycle over the 64 cycles after holds of 1, 4 and 16 cycles | bench `test=stalls` |
| Bench, gatesim, coverage, mutants | pass | bench 16 of 16 items at the top and 14 of 14 at the partition; coverage 100% of lines and branches at both levels (689 and 310 at the top); mutants at the top 100% of all and of the control mutants (2 of 2 items), at the partition 29 of 30 and 18 of 20; gatesim 22 of 22 at the partition and 24 of 24 at the top | 013, 013b |
| Setup slack, SS | >= 0 | partition +39.9 ps; top +13.8 ps (func), +605.8 ps (shift); flat +6.02 ps (func), +605.9 ps (shift) | 013 |
| Hold slack, FF | >= 0 | partition +12.6 ps; top +7.3 ps (func and shift); flat +2.81 ps (func and shift) | 013 |
| Insertion delay | <= 650 ps | 565.2 ps at SS (382.3 ps at FF) | 013, clock check |
| Clock skew | 60 ps partition, 120 ps hierarchy | 13.3 ps and 90.5 ps at SS (flop arrivals) | 013, clock check |
| Router violations | 0 | 0 at both levels (routing check) | 013, 013b |
| DRC, LVS | clean | partition clean; top LVS clean, top DRC clean on its own draw of 328 windows and on each of the nine other draws | 013, 013b, 013c |
| IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.64%, top 1.21% | 013 |
| Power on the workload, TT | (no limit) | partition 55.9 mW; the top's own cells 25.7 mW; the whole design 472.7 mW with eight partitions | 013, 013b |
| Partition outline | at most 14,460 um2, 62% utilization | 14,238 um2, 62.52% | 013, targets |
| Die | at most 160,000 um2, aspect <= 1.5 | 157,848 um2, aspect 1.065 (384.96 x 410.04 um) | 013, targets |
| Plain channels | <= 12 um | 12.0 um | targets |
| SLVT share | <= 32% of cells | 0% at both levels | targets |
| Equivalence, netlist to RTL | proved | both levels' final netlists proved against the synthesized netlists and the RTL | 013 (`equiv`, `rtl`) |
| Cells, whole design | planned 196,500 (design specification, section 1.2; estimate 286,000) | 209,290 (top 83,122, partition 15,771 x 8) placed logic cells | 013, targets |
| Scan shift | a pattern through every chain | 19 chains of the top with the banks linked (chains 16 and 17 now 8,674 flops each, chain 18 112), 2 of the partition: pass | CI `scan-shift` |
| Four-state reset | no unknown control output after each reset | pass on the RTL and the synthesized and routed netlists | CI `xcheck` |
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
- The pin placer moved pins of the top within their groups (commit
  6cf2ead), where the release asked for the pin plan of 1.2. Groups, edges,
  layers and budgets are unchanged.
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
- Mutant survivors: none at the top (30 of 30 and 20 of 20 in the CI
  step's run on the working checkout); at the partition in run 013
  mutants 21, 98 and 106, the cleared-word bit, the direct write beside a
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
steps). CI passed on commit 7e4ee8f in 68 minutes. The commits after it
change documents, the pin plan's script and the run table, and no CI dry
run was made of them.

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
windows, each into its own folder.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator, `patch` and the
four tools that `tools/README.rst` names for synthesis, layout, simulation
and equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
