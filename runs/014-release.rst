..
   ===========================================================================
   014-release.rst
   Core reset ports, relaid top, recording run 014
   ===========================================================================

=============================================
Run 014: core reset ports and the relaid top
=============================================

1. Change
=========

At a core reset, ``prim_ready`` and ``chunk_valid`` came from registers
that take the synchronized reset, so they fell only at the edge at which
that reset already held the logic behind them. Counting ``core_clk`` edges
from the fall of ``core_rst_n``, the port took a word at the third edge,
the first edge in reset, and the input stage, cleared at that edge, lost
it. The last merge stage could send a chunk at the same edge. Each output
is now its register ANDed with the reset synchronizer's output register
(commit b796780), so both are low from the first edge in reset until after
the release and still change only at clock edges. The AHB port takes
``ahb_hresetn`` directly as a synchronous reset, so its register block is
held in reset at every edge at which it samples the reset low, and no
address phase is taken then. The partition ports lie inside the block,
where everything in flight at a core reset is discarded.

The top was laid out again from its floorplan for the change, with its
input register placed beside its pins (section 3). The partition did not
change, and its GDS is that of releases 1.1 to 1.3 byte for byte
(SHA-256 719470a2...162293).

The same run judges two sign-off entries of the top. The static crossing
entry from the partitions' ``chunk_data`` now names only the twelve
reserved bits of each bank (commit 2bbc0d9), and the documents state that
the top's IR figure holds each M9 strap at the supply, with the drop from
bumps given for the GPU's budget (commits d64a05d and 21aa006, section 4).

2. Core reset case
==================

The bench's core reset monitor now checks both ports from the third edge
after the fall (it checked from the fifth) and fails any word taken or chunk
sent from that edge to the release. The new case ``resets_core_offered`` of
``test=resets`` asserts a core reset of the minimum 16 cycles at seven
phases (1 ps, 10%, 25%, 50%, 75% of the period, 0.3 ns and 1 ps before the
next edge) and one random phase. One-tile words are offered in every cycle,
so ``prim_ready`` is high up to the reset, and the word offered at the
first edge in reset is held over it. The case checks that nothing is taken
from that edge to the release and that the held word is the first taken
after it.

The bench ran in the simulator, in four states at seed 1, on the RTL before
and after the change. Before it, a copy of the bench that runs only the new
case failed at each phase with lines like the following, and the whole
``test=resets`` run failed in the earlier cases on ``chunk_valid``.

.. code-block:: text

   BENCH FAIL at 2975.245 ns in resets: prim_ready is high at edge 3 of the core reset, at or after the first edge in reset
   BENCH FAIL at 2975.245 ns in resets: a word was taken at edge 3 of the core reset, at or after the first edge in reset
   BENCH FAIL at 3127.215 ns in resets: the first word taken after the core reset is not the word offered when the reset took effect
   BENCH FAIL at 3154.515 ns in resets: chunk_valid is high at edge 3 of the core reset, at or after the first edge in reset

After the change, all twelve bench runs of ``design.json`` passed in the
simulator, and the bench check of the sign-off command, which runs them in
Verilator, passed 16 of 16 items in the recording run. The rates did not
change: workload 1.0000, draw 10 at 0.9833.

3. Layout of the top
====================

The first layout of the change (run 014a, commit 2bbc0d9, 8 threads)
missed setup at SS by 32.0 ps, with a total of -139.1 ps on ten endpoints,
all from ``prim_data`` into ``u_prim_in.in_fields`` but one. The worst path
ran from ``prim_data[172]`` at the west edge to its register bit at
x = 355 um, through six inverters of the repair, and its capture clock came
72 ps before the mean arrival to which the port budget is referred.

.. code-block:: text

   410.00  949.74 ^ input external delay
    15.68  965.42 ^ prim_data[172] (in)
   ...
    47.10 1323.40 ^ u_prim_in.in_fields[172]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   467.55 1376.55   clock network delay (propagated)
                    -31.98   slack (VIOLATED)

Each input register bit fans out to its 32 FIFO entries, which run the
length of the spine, and timing-driven placement pulls the bit towards them.
Run 014a had 118 of the 245 bits more than 150 um from their pins, and run
013 had 58, so its margin on these paths was small. From commit bc7cf68 the
placement stage moves each bit whose D input reaches a pin through buffers
or inverters alone, with those cells, into eight columns beside the west
edge at its pin's height, and the later stages legalize them. All 246 bits
(245 fields and the flush bit) now lie between x = 6.7 and 19.3 um, and the
long wire lies on the register-to-FIFO paths, which have the whole cycle.

The layout stages' own figures are given in the following table.

===========================================  ==============  ==============  ==============
Figure (final stage of the layout flow)      013             014a            014
===========================================  ==============  ==============  ==============
Setup slack at SS                            +1.8 ps         -32.0 ps        +4.0 ps
Hold slack at FF                             +8.6 ps         +13.2 ps        +12.3 ps
Global route overflow, last iteration        7 tracks        1 track         2 tracks
Router violations                            0               0               0
Flop skew at SS, top / across the levels     73.8 / 88.3 ps  --              70.7 / 81.5 ps
===========================================  ==============  ==============  ==============

The worst setup path of run 014's layout runs inside the walker, to
``u_walker.b_walk[4]`` (+4.0 ps).

4. IR drop from bumps
=====================

The top's sign-off configuration names no feed points, so the sign-off
feeds each supply over its block pins, the 18 M9 straps of each net, over
their whole length. Feed points on M9 were tried with the power and IR
checks alone (runs 014b), and none met the top's 2.0% share. The kit's M9
has 0.401 ohm per square, like M7, so a strap 1.6 um wide and 410 um long
has about 100 ohms.

====================================================  ===========  ========  ========
Feed                                                  Layout       VDD       VSS
====================================================  ===========  ========  ========
each M9 strap over its whole length (sign-off)        014          1.21%     1.22%
18 points a net, staggered array of 86.4 um           014a         7.01%     34.7%
2.0 um M8 and M9 straps at 10.8 um, 43.2 um array     trial grid   4.95%     3.34%
36 points a net, 43.2 um checkerboard (ir-bumps)      014          3.56%     17.2%
====================================================  ===========  ========  ========

The trial grid, with 2.0 um straps on M8 and M9 at half the pitch, brought
the worst bump-fed drop from 17.2% to 4.95%, still above the share, and
was not taken into this run, whose layout was already being signed off.
The design specification (section 10) and the integration
notes (section 6) now state that each strap must be held at the supply
over its whole length by the GPU's grid, and that the drop along M9 from
the GPU's bumps is budgeted at the GPU level. ``make ir-bumps`` (run 014c)
gives the bump-fed figure on the layout of run 014. Its worst VSS cell is
the clock root buffer in the southwest corner, 32 um below the first row of
bumps.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1103 s
           fail drop/VDD: 3.5603 % (at most 2), 24.9 mV at g_bank[1].u_bank (144.36, 319.85)
           fail drop/VSS: 17.201 % (at most 2), 120 mV at clkbuf_0_core_clk (7.344, 0.27)

5. Crossing entry
=================

The static entry now names ``chunk_data[60]`` to ``[62]``, ``[124]`` to
``[126]``, ``[188]`` to ``[190]`` and ``[252]`` to ``[254]`` of every bank.
The crossing check passed 10 of 10 items in the recording run. Its table
lists 192 crossings under the entry, the twelve bits of each of the eight
banks into ``east_data`` and ``skid_data``, and no other chunk bit.

6. Recording run
================

The recording run ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8 TOOL_THREADS=8`` on a clean clone of commit bc7cf68 beside
the project's parent folder, whose build folder began empty. The build
(synthesis, both layouts, the partition views and the GDS) took 10
minutes, the partition's run 16 minutes and the top's 55 minutes, followed
by the flat timing and clock checks and the target checks with their bad
inputs. The layouts equal those of the working checkout byte for byte. Their
SHA-256 are the following.

.. code-block:: text

   719470a2a11369209db420efe6ba9f691a608d857400f63abeabf2b657162293  bin_bank
   6b84bfbda19afb4850f4680d356414c07dfcbe1f53eef377df41a52d6b2dfe32  neverset_bin

The verdicts are the following.

.. code-block:: text

   SIGNOFF PASS bin_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN neverset_bin (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record
   PASS  crossings    10 of 10 items passed, 213 s
   PASS  drc          3 of 3 items passed, 3285 s
   PASS  ir           2 of 2 items passed, 1546 s
   OPEN  goals        9 of 10 items passed, 0 s
           fail bench_min_workload_prims_per_cycle: 0.9833 (at least 1)

The only item that is not met is the pending rate goal, as in run 013. The
run wrote 33 figures of the top to ``signoff.csv`` (commit fb658da); the
partition's rows did not change. The figures of run 014 and of run 013 are
given in the following table.

=============================================  ======================  ======================
Figure                                         014                     013
=============================================  ======================  ======================
Top setup slack at SS, func / shift            +16.1 / +477.0 ps       +13.8 / +605.8 ps
Top hold slack at FF, func / shift             +9.7 / +9.7 ps          +7.3 / +7.3 ps
Flat setup slack at SS, func / shift           +11.92 / +477.05 ps     +6.02 / +605.9 ps
Flat hold slack at FF, func / shift            +9.68 / +9.68 ps        +2.81 / +2.81 ps
Partition setup / hold                         +39.9 / +12.6 ps        +39.9 / +12.6 ps
Insertion delay at SS (FF)                     557.0 ps (369.3 ps)     565.2 ps (382.3 ps)
Skew, partition and hierarchy, at SS           13.4 ps, 80.6 ps        13.3 ps, 90.5 ps
Port register skew at SS, core_clk             19.8 ps                 --
Top placed logic cells                         81,139                  83,122
Whole design placed logic cells                207,307                 209,290
Top cell area                                  13,180 um2              13,431 um2
Power on the workload, TT, whole design        472.7 mW                472.7 mW
IR drop, partition and top (VDD / VSS)         0.64%, 1.21% / 1.22%    0.64%, 1.21%
Bench, coverage, gatesim, mutants at the top   pass                    pass
=============================================  ======================  ======================

The top's worst setup path at SS runs from the transit word
(``u_prim_in.word1_fields[59]``) to the walker's next slot
(``u_walker.b_walk[7]``), and its worst hold path at FF between two FIFO
entries on the scan chain. The shift mode's worst setup path is the status
crossing's maximum delay (``u_cfg_sync.u_status_req_sync`` to
``u_status_ack_sync``, +477.0 ps). The worst flat setup path at SS runs
from the transit word to the walker's next slot (+11.92 ps), and the worst
flat hold path at FF between two FIFO entries on the scan chain; in run 013
it ran from the primitive pins to the input register (+2.81 ps).

``make handoff`` ran in the same clone after the run and wrote the 24 files
of both levels. The constraints of each level read cleanly alone in both
modes, and the bad constraints failed on 4 items.

7. Checks on the netlists
=========================

In the recording run's clone, after its build, ``make layout-netlists
layout-equivalence xcheck scan-shift stalls-scan`` passed. The final
netlists of both levels were proved equal to the RTL (with ``scan_en`` at
0), the four-state reset check found no unknown control output on the RTL
and the synthesized and routed netlists, all 19 chains of the top and 2 of
the partition shifted, and the stall count run's scan case passed on the
RTL and the routed netlists.

.. code-block:: text

   XCHECK PASS: no unknown control output after the combined, core and fabric resets
   SCAN PASS: 2 chains shifted in 3626 cycles
   SCAN PASS: 19 chains shifted in 17356 cycles

8. DRC with other draws
=======================

The DRC draws of ``make drc-seeds`` ran on run 014's GDS in the
recording run's clone after the run, draws 1 to 4 two at a time and
the others five at a time. Their results are given in the following
table.

=====  ====  ========  ========  ==========================
Draw   Jobs  Time      Verdict   Markers in unjudged rules
=====  ====  ========  ========  ==========================
1      7     33 min    PASS      248,262
2      7     34 min    PASS      254,018
3      7     36 min    PASS      256,963
4      7     35 min    PASS      253,608
5      3     83 min    PASS      252,093
6      3     85 min    PASS      254,899
7      3     84 min    PASS      255,174
8      3     85 min    PASS      253,362
9      3     84 min    PASS      251,784
=====  ====  ========  ========  ==========================

9. Not checked or open
======================

* The top is SIGNOFF OPEN on the pending rate goal: workload draws 10 and
  20 stay below one primitive per cycle (0.9833 and 0.9972), as in run 013.
  The top's release run was not made, because the release bars fail on any
  open item.
* The top's IR share is met with each M9 strap held at the supply over its
  whole length. Fed only at bumps on the 43.2 um array, the drop is 3.56%
  on VDD and 17.2% on VSS (run 014c), above the 2.0% share, and the
  documents leave the drop along M9 to the GPU's budget. The trial grid of
  section 4 lowered the bump-fed drop to 4.95% and was not adopted.
* The new reset case runs on the RTL in simulation, where the first
  synchronizer stage never misses the fall of ``core_rst_n``. The case of a
  fall inside the stage's setup window, after which the reset takes effect
  one edge later (interface specification, section 8.1), is not simulated.
* The trial runs of section 4 (014b) judged power and IR drop alone, and
  their layouts and run 014a's were not signed off.
* The pin placer moved pins of the top within their groups again (pin plan,
  commit ffe7eb5). Groups, edges, layers and budgets are unchanged.
* Carried from run 013: the FIFO is not beside the walker (design review,
  finding 45) and the directed case of finding 47 is not in the bench; the
  seed-2 in-window stall check compares 0 with 0; the partition's mutant
  survivors 21, 98 and 106; the other weaknesses that the README lists.
* The files of the release 1.2 change are in ``eco/`` from commit
  e156a2f, which came after this run; they run at commit 9b007ab and were
  not run here.
* CI's command ran on a clean clone of commit d64a05d and passed its 18
  steps in 34 minutes. The later commits change documents, the run table
  and the picture.
