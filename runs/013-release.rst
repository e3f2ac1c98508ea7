..
   ===========================================================================
   013-release.rst
   Two-word take and 32-word FIFO, recording run of release 1.3
   ===========================================================================

=============================================
Run 013: release 1.3 candidate
=============================================

1. Change
=========

Release 1.2 met the sustained rate at the workload's first draw only. The
walker took at most one word per cycle, so the primitive FIFO, which every
frame after the first enters full from the flush sweep, never ran down, and
any burst of large boxes then lowered ``prim_ready`` (record 012,
section 6). Release 1.3 folds the 1.2 change into ``rtl/`` and ``tb/``
(commit 0953061, whose bench equals run 012d figure for figure) and changes
the top's input stage and walker.

* ``bin_prim_in`` passes the two oldest words through a transit pair. Its
  FIFO holds 32 words in an even and an odd bank of 16, one read port each,
  and pops up to two words a cycle.
* ``bin_walker`` clamps both transit words. When the head and next slots
  end in one cycle, or the head ends with the next slot empty, the head
  takes the first word and the next slot the second.

The take rule, the recovery after a hold and the absorbed burst are given
in design specification sections 1.3 and 5.9 and interface section 10. The
review of the change (design review, section 8, findings 42 to 53) found no
fault in order or in the FIFO, and four medium faults in the text and the
floorplan, which are settled as its status paragraph says. The partition
did not change.

2. Workload draws and bursts
============================

The bench's ``test=draws`` runs the workload at seeds 1 to 16 and, with
the triangles' sizes scaled so that the average lies between 3.8 and 4.0
tiles, at seeds 17 to 20. The draws were run on the folded RTL of release
1.2 first and then on the change. Their rates are given in the following
table, as primitives per cycle over the steady windows, with the cycles
lost.

=====  ==========  =====  ======  ================  ================
Draw   Kind        Scale  Tiles   1.2               1.3
=====  ==========  =====  ======  ================  ================
1      workload    100%   3.3764  1.0000 (0)        1.0000 (0)
2      workload    100%   3.1295  0.9991 (3)        1.0000 (0)
3      workload    100%   3.5134  0.9926 (27)       1.0000 (0)
4      workload    100%   3.4264  0.9890 (40)       1.0000 (0)
5      workload    100%   2.8886  1.0000 (0)        1.0000 (0)
6      workload    100%   3.0966  0.9980 (7)        1.0000 (0)
7      workload    100%   3.0290  1.0000 (0)        1.0000 (0)
8      workload    100%   3.1699  0.9992 (3)        1.0000 (0)
9      workload    100%   3.4025  0.9933 (25)       1.0000 (0)
10     workload    100%   3.9475  0.9677 (126)      0.9833 (63)
11     workload    100%   3.4493  0.9986 (5)        1.0000 (0)
12     workload    100%   3.3082  0.9994 (2)        1.0000 (0)
13     workload    100%   3.1021  0.9991 (3)        1.0000 (0)
14     workload    100%   3.2323  0.9944 (19)       1.0000 (0)
15     workload    100%   3.2642  1.0000 (0)        1.0000 (0)
16     workload    100%   2.9673  0.9971 (10)       1.0000 (0)
17     near-limit  123%   3.8845  0.9962 (14)       1.0000 (0)
18     near-limit  127%   3.8261  1.0000 (0)        1.0000 (0)
19     near-limit  142%   3.8850  0.9995 (2)        1.0000 (0)
20     near-limit  113%   3.8150  0.9744 (96)       0.9972 (10)
=====  ==========  =====  ======  ================  ================

Release 1.2 fails 15 of the 20 draws. Release 1.3 fails draws 10 and 20.
In each of their lost windows ``bin_issue`` held the walker for 26 to 46
cycles on table credits, after a run of large triangles, the FIFO filled to
31 or 32 words and every lost cycle fell within 64 cycles of the hold. The
tables then take 16 appends a cycle, the requirements' peak, and the 32
words do not cover the hold. The bench prints the lowest rate and the
highest average as ``min_workload_prims_per_cycle`` (0.9833) and
``max_workload_tiles_per_prim`` (3.9475), whose goals are at least 1.0 and
below 4.0, and ``signoff/pending`` lists the first.

Three designs were measured on the workload, the first two in the bench's
draws and the third in the workload run at the seeds that the second
missed. They are given in the following table.

=========================================  ==========================  ==========================
Design                                     Draws at 1.000              Remark
=========================================  ==========================  ==========================
two-word take, 16-word FIFO                11 of 16 seeds              seeds 3, 4, 9, 10, 14 miss
two-word take, 32-word FIFO (adopted)      15 of 16 seeds, 3 of 4      draw 10 at 0.9833, draw 20
                                           near-limit                  at 0.9972
two-word take, 64-word FIFO                seed 10 at 0.9992           by the 32-word design's
                                                                       growth, about 17,000 more
                                                                       placed cells, above the
                                                                       planned size's tenth
=========================================  ==========================  ==========================

A 128-word FIFO reached 1.000 at seed 10 in the same workload run. In a
simulation of the input stage and walker alone, the 16-word design absorbed
120 windows and was back to one waiting word 14 cycles after a hold. The
64-word and 128-word designs were neither synthesized nor laid out.

The burst case holds the walker behind a flush sweep with 16 one-tile
primitives into one table, then sends primitives of one window that hit no
tile, one per cycle, and takes the burst's first word 28 cycles after
``prim_ready`` rises. Its results are given in the following table, as the
edges with ``prim_ready`` low and the stalls that ``INPUT_STALLS`` added.

=========================================  ======  ==============  =============
Burst                                      Excess  1.2             1.3
=========================================  ======  ==============  =============
31 primitives of 16 windows                248     30, +30 (fail)  0, +0
31 of 16 windows, then one of 9            249     31, +31 (fail)  1, +1
2 of 128 windows and one of 16             248     30, +30 (fail)  0, +0
31 of 16 windows and 16 of 5 among them    248     --              0, +0
=========================================  ======  ==============  =============

The hold lasted 107 edges on 1.2 and 90 on 1.3. A burst taken from edge 27
also passed on 1.3, so the stated 28 cycles hold with one to spare. The
mixed bursts were added after the first three were run on 1.2.

3. Implementation
=================

Synthesis of the top gave 62,662 cells, 17,468 of them registers, and
10,059 um2. Placed, the top has 83,122 logic cells against release 1.2's
70,488, and the whole design 209,290 against 196,656.
The floorplan, the die and the partition placement are those of release
1.2. The pin placer moved pins within their groups, whose edges, layers and
budgets did not change (``doc/pin_plan.rst``, commit 6cf2ead). The partition
was rebuilt from its unchanged sources and its GDS is that of release 1.1
byte for byte (SHA-256 719470a2...162293).

Three layouts of the change were judged before the recording run.

* Two read ports over all 32 entries: the flow's final stage read +3.6 ps
  at SS, and sign-off timing +10.2 ps. Shift hold missed by 10.0 ps at FF,
  from ``scan_in[16]`` to the first flop of chain 16, which sits behind a
  FIFO entry's gate. The functional constraints had cut the scan inputs, so
  the flow never repaired that hold. They now cut only their setup.
* The same with a setup repair margin of 15 ps: global route crowded the
  spine (9% of the die above the capacity of detailed routing) and the final
  stage read -26.7 ps on port paths. The margin was taken out again.
* Even and odd banks with one read port each (adopted): 2,370 fewer
  synthesized cells and 411 um2 less in a trial synthesis, 6% of the die above capacity at
  global route with the tightest cell at 121% near the spine's centre, and
  no router violation. The final stage read +1.8 ps at SS and +8.6 ps of
  hold at FF; sign-off timing read +13.8 ps and +7.3 ps.

The worst paths at SS are given in section 5.

4. Recording run
================

The recording run ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 6e28c22 beside the project's parent folder, whose build
folder began empty, at 8 threads a stage and 8 jobs, beside the DRC draws
of section 6. The build (synthesis, both layouts, the partition views and
the GDS) took 23 minutes. Before the sign-off commands started, the clone
was moved forward to commit 1cb21ec, whose changes after 6e28c22 are
bench-only (``tb/neverset_bin_tb.sv``: the mixed bursts and the scan case's
shift length), so the build's inputs were those of 1cb21ec. To start the
top's run before the partition's had ended, make was stopped once the
partition's run had begun, and the top's run, the flat timing and clock
checks and the target checks were started by hand with the same commands
and options as make's. The layouts equal those of the working checkout
byte for byte. Their SHA-256 are the following.

.. code-block:: text

   719470a2a11369209db420efe6ba9f691a608d857400f63abeabf2b657162293  bin_bank
   b65183c03a375f07fde2db92980d67ff4dc674bc5019a7496164a5d8a04396e1  neverset_bin

The partition's GDS is that of releases 1.1 and 1.2 byte for byte.

The top's first run in this clone was stopped unfinished when the work
landed, with 25 checks passed and routing, drc, levels and goals not
ended. Its whole run was then made again in the same clone on the same
build (run 013b). The clone was moved forward to commit 7e4ee8f, whose
changes after 1cb21ec are documents and synthesis notes, and ``make all``
then rebuilt nothing. ``signoff run signoff/neverset_bin.toml -j 6
--record`` took 127 minutes beside three DRC draws (section 6) and wrote
33 figures to ``signoff.csv`` (commit cf1d71b). The verdicts are the
following.

.. code-block:: text

   SIGNOFF PASS bin_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF OPEN neverset_bin (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        9 of 10 items passed, 0 s
           fail bench_min_workload_prims_per_cycle: 0.9833 (at least 1)
   PASS  drc          3 of 3 items passed, 7614 s
   PASS  mutants      2 of 2 items passed, 5356 s
   PASS  gatesim      24 of 24 items passed, 4226 s

The only item that is not met is the pending rate goal. The top's mutants
were killed in full in this run (100% of all and of the control mutants),
and coverage was 100% of lines and branches. Its slack, hold, power and
cell figures equal those of the first run.

The flat timing and clock checks read the netlist and parasitics that the
top's run had exported and extracted, once those files were complete, and
ran while the rest of that run went on. They and the target checks gave
the following lines, and each of them rejected its bad input.

.. code-block:: text

   PASS flat_setup_func_SS: worst setup slack 6.02 ps, 0 violating endpoints
   PASS flat_hold_func_FF: worst hold slack 2.81 ps, 0 violating endpoints
   PASS flat_setup_shift_SS: worst setup slack 605.89 ps, 0 violating endpoints
   PASS flat_hold_shift_FF: worst hold slack 2.81 ps, 0 violating endpoints
   PASS clock_insertion_SS: core_clk insertion 565.2 ps, limit 650 ps
   PASS clock_skew_bank_SS: core_clk skew in the worst bank 13.3 ps, limit 60 ps
   PASS clock_skew_hierarchy_SS: core_clk skew across the hierarchy 90.5 ps, limit 120 ps
   PASS target_utilization: bank 62.52% of its 84.240 x 169.020 um outline, target 62 +- 1
   PASS target_aspect: die 384.960 x 410.040 um, aspect 1.065, at most 1.5
   PASS target_channels: widest plain channel 12.000 um (bank0_bank1) of 22, at most 12.0
   PASS target_slvt: design 0.00% SLVT, 0 of 209290 logic cells, at most 32.0%
   PASS target_total_cells: 209290 logic cells, 83122 in the top and 15771 in
        each of 8 banks, target 196500 within 176850 to 216150

The working checkout's own checks, run on the same layouts before the
recording run, passed: the floorplan check, the slack gate, equivalence of
the layout netlists with the RTL, the four-state reset check, scan shift
through all 19 chains of the top (chains 16 and 17 now 8,674 flops each)
and both of the partition, the stall counts' scan case on the RTL and the
routed netlists, the read-queue bound, the early sign-off checks and the
bad inputs of each. The mutant and coverage checks of the top (the CI step)
gave lines 689 of 689, branches 310 of 310, mutants 30 of 30 and 20 of 20
in control, and the partition's (recording run) 29 of 30 and 18 of 20.


5. Release 1.3 against release 1.2
==================================

The figures of the release 1.3 candidate and of release 1.2 are given in
the following table. Those of 1.2 are from run 012a, those of 1.3 from run
013 and the checks on its layouts.

=============================================  ======================  ======================
Figure                                         1.3 (run 013)           1.2 (run 012a)
=============================================  ======================  ======================
Workload draws at one primitive per cycle      18 of 20                5 of 20
Burst of 248 windows after a hold              no stall                30 stalls
Top setup slack at SS, func / shift            +13.8 / +605.8 ps       +18.8 / +486.1 ps
Top hold slack at FF, func / shift             +7.3 / +7.3 ps          +13.3 / +7.2 ps
Flat setup slack at SS, func / shift           +6.02 / +605.9 ps       +23.5 / +486.0 ps
Flat hold slack at FF, func / shift            +2.81 / +2.81 ps        +12.7 / +6.3 ps
Partition setup / hold                         +39.9 / +12.6 ps        +39.9 / +12.6 ps
Insertion delay at SS (FF)                     565.2 ps (382.3 ps)     516.9 ps (330.9 ps)
Skew, partition and hierarchy, at SS           13.3 ps, 90.5 ps        13.3 ps, 50.1 ps
Top placed logic cells                         83,122                  70,488
Whole design placed logic cells                209,290                 196,656
Power of the top's own cells, TT               25.7 mW                 about 24 mW
IR drop, partition and top                     0.64%, 1.21%            0.64%, 1.22%
Coverage at the top, lines / branches          689 / 310 of the same   664 / 286 (run 012d)
Mutants at the top, all / control (CI step)    30 of 30, 20 of 20      30 of 30, 19 of 20
=============================================  ======================  ======================

The workload's activity for power is that of ``test=workload +seed=1``,
which is the same in both. The top's own power is the sum of the instance
table of run 013's power step, whose check passed; its report was not
written before this record. Release 1.2's is its whole design's 471.2 mW
less eight partitions of 55.9 mW. The top's drop is that of its passed
drop check.

The hierarchy's skew grew from 50.1 to 90.5 ps, and insertion by 48 ps,
with some 4,000 more flops in the spine, most of them behind the FIFO's
entry gates. The clock check's report of run 013 at SS gives the cause, in
the following lines (pin names left out). The latest flops are the FIFO's
entries behind their clock gates (``u_prim_in.g_entry[2].stored[57]`` at
530.4 ps), and the earliest are those of banks 1 and 5, which the tree
reaches 17 to 33 ps before the other six banks.

.. code-block:: text

   Clock      Group  Kind   Sinks Earliest   Latest     Mean     Late  Spread
   core_clk   top    flop   17351    458.9    530.4    484.1    565.2    71.4
   core_clk   bank1  flop    3617    439.9    453.2    445.3    483.4    13.3
   core_clk   bank3  flop    3617    472.5    485.9    477.9    518.1    13.3
   core_clk   all    flop   46287    439.9    530.4    472.6    565.2    90.5

The worst flat hold paths at FF run from the primitive input ports to the
input register (``prim_data[87]`` to ``u_prim_in.in_fields[87]``, +2.81
ps).

The worst setup paths of the top's own timing at SS run from a lane's
triple to the issue stage's demand (+13.8 ps), from a lane's origin
(+16.1 ps) and from the walker's head slot to the lane word register
(``u_walker.a_walk`` to ``u_walker.lane_window``, +17.2 ps). In the
working layouts before the banked FIFO, the next slot's clamp of the second
transit word and the entry gates' enables also came within 5 ps.

6. DRC with other draws
=======================

The DRC deck samples 328 of the top's 1,638 windows of 10 um, and ``make
drc-seeds`` runs it again with nine other draws (run 013c). The draws ran
on the top's GDS in the working checkout, whose SHA-256 b65183c0...96e1
equals the recording run's. Draws 1 to 3 ran at 3 jobs each beside run
013b, draws 4 to 8 at 3 jobs each after them, and draw 9 at 13 jobs at
the end. A first start of draw 9 at 2 jobs was stopped after 29 windows,
because it would not have ended within the session. The results are given
in the following table, with the markers in the rules that the check
does not judge.

=====  ====  ========  ========  ==========================
Draw   Jobs  Time      Verdict   Markers in unjudged rules
=====  ====  ========  ========  ==========================
1      3     124 min   PASS      252,126
2      3     128 min   PASS      257,688
3      3     128 min   PASS      261,554
4      3     114 min   PASS      256,217
5      3     117 min   PASS      258,259
6      3     118 min   PASS      259,249
7      3     113 min   PASS      259,337
8      3     115 min   PASS      259,161
9      13    38 min    PASS      255,936
=====  ====  ========  ========  ==========================

Every draw passed, which with the recording run's own draw makes ten draws
of the top's windows. Each log ends with lines like the following (draw 1).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7420 s
           note: the deck ran on 328 of the die's 1638 windows; --seed draws others
           note: 252126 markers lie in 16 rules that stock blocks break too, and are not judged

The partition's draws of release 1.1 (seeds 1 to 9) stand, because its
GDS is unchanged byte for byte.

7. Hand-off and the partition's release run
============================================

``make handoff`` ran in the recording run's clone after run 013b, on commit
7e4ee8f, and took 3 minutes. It wrote the 24 files of both levels, the
constraints of each level read cleanly alone in both modes, and the bad
constraints failed on 4 items.

.. code-block:: text

   PASS: the constraints of bin_bank read alone
   PASS: the constraints of neverset_bin read alone
   PASS: check_sdc rejects the bad constraints in 4 items: files/func names/func unconstrained/func check_setup/func

The partition's release run (run 013d) ran ``signoff run
signoff/bin_bank.toml -j 14 --release`` in the same clone, moved to commit
cf1d71b whose run table holds run 013's figures, into a folder of its own,
after the DRC draws. It took 15 minutes, and its record check found every
figure equal to the run table's.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS bin_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's and the top's timing views are each written in a session
that loads one corner, from constraints without a driving cell, so the fast
views carry the fast corner's delays.

8. Not checked or open
======================

* The top is SIGNOFF OPEN on the pending rate goal: workload draws 10 and
  20 stay below one primitive per cycle (section 2).
* The top's release run was not made. The release bars fail on any open
  item, so the top cannot pass them while the rate goal is pending, and
  the cores went to the DRC draws of section 6. The partition's release
  run passed (section 7).
* The pin placer moved pins within their groups (commit 6cf2ead), where the
  release asked for the pin plan of 1.2. The plan's scan inputs, which
  showed "false path" in the functional mode, now show their timed hold
  budget (commit 366f1b5).
* The FIFO was not moved beside the walker (design review, finding 45), and
  the directed case of finding 47 is not in the bench. The review's model
  was run again on the banked FIFO, with the reviewed version's figures
  (design review, section 8).
* CI passed on commit 7e4ee8f. No CI dry run was made of the later commits,
  which change documents, the pin plan's script and the run table.
