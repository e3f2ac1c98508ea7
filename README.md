# Neverset-BIN

Neverset-BIN is the tile binning and primitive compaction unit of a mobile
GPU. It takes one post-cull primitive per cycle from the setup unit, tests
its bounding box and edge equations against 4 x 4-tile windows of a screen
of up to 64 x 32 tiles, appends it to the list of every tile it touches,
merges consecutive primitives of one draw into runs, and sends the lists to
the memory writer as 256-bit chunks. It is built in ASAP7 for 1.1 GHz, as a
shared top (`neverset_bin`) around eight copies of one hardened bank
partition (`bin_bank`), with 80 SRAM macros.

![Placed top level: eight bank partitions around the spine](doc/images/neverset_bin_place.png)

The picture shows the placed top of run 002: the eight partitions in two
rows facing the 60 um spine that holds the top's logic.

## Status

The design is **not signed off**. Both levels are synthesized, placed,
clock-tree built, routed and streamed to GDS at full size (run 004, layout
of commit 0aecc33). The bank has had one whole sign-off run (run 005:
SIGNOFF FAIL, 24 checks passed, 4 items open); the top has had its timing
and layout groups run once on an earlier layout and no whole run. The
figures below come from those runs; run records are in `runs/`.

The targets and the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks | 10, spread 0 over 16 tables | bench `test=latency` |
| Bench, gatesim, coverage, mutants | pass | pass at the bank level; bench, coverage, mutants pass at the top | runs 003, 005 |
| Cells, whole design | about 286,000 | 155,220 (bank 12,575 x 8, top 54,620) | run 001 |
| SLVT share | <= 32% | 0% | run 001 |
| Partition utilization | 62% | 62% by the floorplan script; the sign-off command reports 115% over its smaller core | runs 002, 005 |
| Die aspect | <= 1.5 | 1.06 (384.96 x 409.50 um) | run 002 |
| Plain channels | <= 12 um | 12.0 um | run 002 |
| Setup slack at SS, bank | >= 0 | +2.6 ps in the flow; -0.98 ps at sign-off (listed) | runs 004, 005 |
| Setup slack at SS, top | >= 0 | +16.5 ps in the flow; sign-off not rerun | run 004 |
| Hold slack, fast corner | >= 0 | bank +12.1 ps at sign-off; top +14.3 ps in the flow | runs 004, 005 |
| Router violations | 0 | 0 at both levels | run 004 |
| Insertion delay | <= 650 ps | 491 ps at SS, both levels (flow figure) | run 004 |
| Clock skew | 60 ps partition, 120 ps hierarchy | 14.8 ps, 56.4 ps at SS (flow figures) | run 004 |
| IR drop | 1.0% bank, 2.0% top | bank 0.64%; top not run | run 005 |
| DRC, LVS | clean | bank clean; top not run | run 005 |
| Equivalence, netlist to RTL | proved | proved at both levels on the routed netlists | CI |
| Protocol models | no error | both models pass; five variants show their errors | `make model` |

## Open items

- The whole sign-off run of the top, flat timing across both levels, and
  the partition's `--record` row; the bank's open items stand in
  `signoff/pending` (0.98 ps of setup on `chunk_ready`, the write-only
  SRAM in the rtl check, the record row).
- The fourth list SRAM of every table is written and never read (design
  review, finding 15); it is kept because the specification fixes eight list
  SRAMs per bank.
- The design comes to 155,220 cells against the estimate of 286,000, with
  `LANES` at its maximum of 8.
- The partition utilization of 62% is taken over the whole outline, while
  the sign-off command divides by a smaller core; the two are not reconciled.
- The insertion delay and skew figures are the flow's own report at SS and
  FF; no separate script of the project's measures them yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two memories and of the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | the reset and scan shift benches and their bad cases |
| `model/` | Murphi models of the append protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, by level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | tool-specific make rules, scripts and notes (see `tools/README.rst`) |

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, synthesis, the layout of both levels through routing
and GDS with the partition views, the floorplan check, the gate on layout
slack and router violations, the early sign-off checks on the placed
databases, equivalence of the last layout netlists with the RTL, and the
reset and scan shift checks. It took 24 minutes on this machine. `make signoff` runs the whole
sign-off outside CI, and `make handoff` collects the views.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the four
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
