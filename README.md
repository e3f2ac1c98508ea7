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

The design is **not signed off**. Both levels are synthesized and placed at
full size; clock tree, routing, GDS and the whole sign-off run are not done
yet. The figures below come from commit `README_COMMIT` unless a row names
another run.

The targets and the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | >= 1.0 primitive per cycle | 1.000 (3.38 tiles per primitive) | bench `test=workload` |
| Append latency, input register to state write | <= 12 cycles, equal for all banks | 10, spread 0 over 16 tables | bench `test=latency` |
| Bench, both levels | every run passes | 11 of 11 runs pass | `make bench` |
| Coverage, lines and branches | >= 90% | passes at both levels | `make mutants` |
| Mutants caught | 26 of 30, 14 of 20 control | passes at both levels | `make mutants` |
| Cells, whole design | about 286,000 | 155,220 (bank 12,575 x 8, top 54,620) | run 001 |
| SLVT share | <= 32% | 0% | run 001 |
| Partition utilization | 62% | 62% (84.24 x 168.75 um) | run 002 |
| Die aspect | <= 1.5 | 1.06 (384.96 x 409.50 um) | run 002 |
| Plain channels | <= 12 um | 12.0 um | run 002 |
| Placed setup slack at SS, bank | >= 0 (>= -45 ps at placement) | +9.6 ps | run 002 |
| Placed setup slack at SS, top | >= 0 (>= -45 ps at placement) | -10.9 ps, TNS -107 ps | run 002 |
| Global route overflow at placement | 0 | 0 at both levels | run 002 |
| Early sign-off (constraints, taps) | pass | pass at both levels | `make early` |
| Equivalence, netlist to RTL | proved | proved at both levels | `make equivalence` |
| Insertion delay, skew | <= 650 ps, 60 / 120 ps | not measured: no clock tree yet | |
| IR drop | 1.0% bank, 2.0% top | not measured | |
| DRC, LVS, routed timing | clean | not run | |

## Open items

- Clock tree, routing, GDS and the whole sign-off run of both levels.
- The top misses setup at placement by 10.9 ps (listed in `signoff/pending`).
- The fourth list SRAM of every table is written and never read (design
  review, finding 15); it is kept because the specification fixes eight list
  SRAMs per bank.
- The design comes to 155,220 cells against the estimate of 286,000, with
  `LANES` at its maximum of 8.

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
checks at both levels, synthesis, placement of both levels with the
partition views, the floorplan and slack checks, the early sign-off checks
on the placed databases, equivalence of the placed netlists with the RTL,
and the reset and scan shift checks. `make signoff` runs the whole
sign-off outside CI, and `make handoff` collects the views.

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the four
tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence. Only SIGNOFF PASS from `signoff` counts as signed off.
