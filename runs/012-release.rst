..
   ===========================================================================
   012-release.rst
   Functional change, recording run and release run of release 1.2
   ===========================================================================

=============================================
Run 012: release 1.2
=============================================

1. Change
=========

Release 1.2 adds the read-only register ``STALLS`` at offset 0x00C, whose
fields count the core cycles in which the setup unit (``INPUT_STALLS``) and
the memory writer (``WRITER_STALLS``) were held, and raises the ``ID``
version to 2 (interface specification, section 6.2). Each stalled cycle is
registered in a flag at the port, counted by a 16-bit counter and carried
to the fabric in the transfer of ``STATUS.FRAMES`` (design specification,
section 5.8). The review of the change found ten faults in the first text
(design review, section 6), all settled by the text.

The change was made as a functional ECO on the routed top of release 1.1.
``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to a copy of
``rtl/`` and ``tb/`` in the build folder. The patched RTL is synthesized
with the released script. ``scripts/eco_patch.py`` matches the registers
of the released and the patched netlists by name and writes the patch: the
98 new registers and the logic cones in front of them and of the 32 bus
read data registers, cut at registers, ports and partition pins (460
cells). The placement stage reads the routed top (``5_route.odb``) as make
rebuilds it, adds the cells, places each in the nearest bin of ten rows
that is at most half full near the mean of its connections, legalizes them
with every start cell locked, clocks each new flop from the leaf net of the
nearest start flop whose clock no gate drives, splices the new flops into
chain 16 (core clock) and chain 18 (fabric clock), sweeps the 54 gates that
the read data no longer reads, and repairs the new cells alone (start cells
dont_touch). The route stage routes the 696 touched nets, repairs timing
and the scan enable's slews on extracted wires, fills and writes the views.

The first runs showed four faults of the stage, each fixed before the
release: a new flop clocked from a gated leaf (31 registers differed from
the RTL), a chain head whose link passed a buffer (66 flops on no chain),
new register names with unescaped brackets (228 nets read as unannotated
by the sign-off extraction) and unrepaired scan enable leaves (44 pins at
0.362 ns against 0.32 ns). Port logic of the read mux now hangs behind the
ports' input buffers.

2. Before routing
=================

The worst setup paths through the patch's nets at placement were the
writer stall flag from ``chunk_ready`` (+46.7 ps at SS, port budget
0.455 ns) and the counters' increments (+100 ps and more); the crossing
paths from ``stalls_hold`` to ``status_stalls`` met the 0.909 ns maximum
delay by 577 ps. The worst hold paths were the new scan links (+18.4 ps at
FF). The picture ``doc/images/neverset_bin_eco.png`` marks the added cells:
the core logic in the middle of the spine and the read mux along the
channel to the bus pins on the north edge.

3. Runs
=======

The build (``make all eco``) ran first in the working checkout at commit
1147d42, from a build folder that began empty, in 15 minutes on 4 threads
a stage. The recording run, ``make signoff SIGNOFF_FLAGS=--record``,
followed in the same checkout and took 155 minutes on 6 cores beside other
runs (the DRC draws of section 5 and a CI dry run). The partition's GDS and
the top of release 1.1 came out byte for byte as in release 1.1, and the
changed top's GDS is new. Their SHA-256 are the following.

.. code-block:: text

   719470a2a11369209db420efe6ba9f691a608d857400f63abeabf2b657162293  bin_bank
   92b521ad2369f866f1465c1a05eab92f1aef8d81d759ccbbf67451ff8fed672e  neverset_bin, release 1.1
   01689bc88be665bff4a3b55b334f49eeae5225c2769a935cf08a32d819f0adff  neverset_bin_eco

The figures went into ``signoff.csv`` in commit ebcbd9b, the release
candidate; the partition's figures did not change.

The release run ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` on a clean checkout of commit ebcbd9b beside the
project's parent folder, whose build folder began empty. The build took 29
minutes beside other runs. The first sign-off start, at 6 jobs, was
stopped in the partition's first minute and started again at 9 jobs on the
same build, which make left as it was; sign-off, flat timing, clock and
target checks then took 104 minutes, and the hand-off 3. All three GDS
files equal the recording run's byte for byte, every figure of the record
check matched, and the hand-off's 24 files were written, its stand-alone
constraints read cleanly at both levels in both modes and its bad
constraints failed on four items. Its verdicts are the following.

.. code-block:: text

   SIGNOFF PASS bin_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS neverset_bin_eco: 31 passed; not applicable: antenna,
   rebuilt, faults
   PASS  record  25 of 25 items passed (bin_bank), 32 of 32 (neverset_bin_eco)

The pin plan of the changed top equals that of the top of release 1.1 but
for the layout it was read from (``make pin-plan`` of both tops):

.. code-block:: text

   < ``neverset_bin``  ``build/pnr/neverset_bin/6_final.def``  384.96 x 410.04  674
   > ``neverset_bin``  ``build/eco/pnr/6_final.def``       384.96 x 410.04  674


The verdicts and the lines of the flat timing, clock and target checks of
the recording run are given below. Each of the flat, clock and target
checks also rejected its bad input.

.. code-block:: text

   SIGNOFF PASS bin_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS neverset_bin_eco: 30 passed; not applicable: antenna,
   rebuilt, faults, record
   PASS flat_setup_func_SS: worst setup slack 23.49 ps, 0 violating endpoints
   PASS flat_hold_func_FF: worst hold slack 12.69 ps, 0 violating endpoints
   PASS flat_setup_shift_SS: worst setup slack 486.03 ps, 0 violating endpoints
   PASS flat_hold_shift_FF: worst hold slack 6.29 ps, 0 violating endpoints
   PASS clock_insertion_SS: core_clk insertion 516.9 ps, limit 650 ps
   PASS clock_skew_bank_SS: core_clk skew in the worst bank 13.3 ps, limit 60 ps
   PASS clock_skew_hierarchy_SS: core_clk skew across the hierarchy 50.1 ps, limit 120 ps
   PASS target_total_cells: 196656 logic cells, 70488 in the top and 15771 in
        each of 8 banks, target 196500 within 176850 to 216150
   TARGETS PASS utilization, aspect, channels, slvt, cells

The frozen check of ``neverset_bin_eco`` compared the changed top with
the routed top of release 1.1 as make rebuilds it:

.. code-block:: text

   PASS  frozen  6 of 6 items passed
         ports, pins, pin_order, outline, placement: 0 changes
         listed: 0 frozen.except names that match no change
         cells_added 559, cells_removed 54, cells_resized 0,
         cells_moved 0, nets_rerouted 1732

4. Release 1.2 against release 1.1
==================================

The figures of the changed top and of the top of release 1.1 are given in
the following table. Those of 1.2 are from run 012a, and those of 1.1 from
run 011, except the rows marked (b), which come from a slack run and a
flat timing run of the rebuilt top of release 1.1 in this session (its GDS
equals release 1.1's). The partition is the same in both.

=============================================  ===================  ===================
Figure                                         1.2 (run 012a)       1.1
=============================================  ===================  ===================
Cells added, removed, resized, moved           559, 54, 0, 0        --
Nets rerouted                                  1,732                --
Top placed logic cells                         70,488               69,983
Top cell area                                  10,809 um2           10,737 um2
Top wire length                                943,554 um           930,124 um
Top setup slack, func at SS                    +18.8 ps             +20.1 ps
Top setup slack, shift at SS                   +486.1 ps            +483.3 ps (b)
Top hold slack, func at FF                     +13.3 ps             +13.3 ps
Top hold slack, shift at FF                    +7.2 ps              +7.1 ps
Flat setup slack, func at SS                   +23.5 ps             +21.6 ps
Flat setup slack, shift at SS                  +486.0 ps            +483.3 ps (b)
Flat hold slack, func at FF                    +12.7 ps             +12.7 ps
Flat hold slack, shift at FF                   +6.3 ps              +5.1 ps
Insertion delay at SS (FF)                     517 ps (331 ps)      517 ps (331 ps)
Skew, partition and hierarchy, at SS           13.3 ps, 50.1 ps     13.3 ps, 50.1 ps
Power on the workload at TT, whole design      471.2 mW             471.0 mW
IR drop, top                                   1.22%                1.22%
Timed endpoints of the top                     60,464               60,062
=============================================  ===================  ===================

The top's worst setup path is the same in both, from ``chunk_ready`` into
the chunk merge, and lost 1.3 ps. ``chunk_ready`` now also feeds the writer
stall flag, whose load is the likely cause. Hold and the clock figures
moved by 1.2 ps at most. No start cell moved, and the new flops hang on
existing clock leaves. The top's wire grew by 13,430 um (1.4%) with the
new cells' nets and the 1,732 rerouted nets; the share of each was not
measured.

The change itself took the following time on 4 threads, from the routed
top of release 1.1: synthesis of the patched RTL 1.5 minutes (beside the
released synthesis), extraction of the patch under a second, the
placement stage 40 seconds, the route stage 87 seconds, and the GDS merge
4.7 minutes. The layout of the top of release 1.1 from its floorplan to
its final stage took 6.2 minutes in the same build.

5. DRC with other draws
=======================

The DRC deck samples 328 of the top's 1,638 windows of 10 um. ``make
drc-seeds`` runs it again with other draws, each into its own folder. The
draws ran on the changed top's GDS of the working checkout, whose SHA-256
equals the release run's, beside the other runs of this release. Their
verdicts are given in the following table.

================  ===============  ========  =============================
Level             Seeds            Verdict   Windows checked in each draw
================  ===============  ========  =============================
changed top       1, 2, 3 and 4    pass      328 of 1,638
changed top       5, 6, 7, 8, 9    pass      328 of 1,638
================  ===============  ========  =============================

Each draw ended with SIGNOFF PARTIAL (only ``drc`` asked), with its drc
check passed (``PASS drc 3 of 3 items passed``). Seeds 1 to 4 ran beside
the release runs, 109 to 116 minutes each on 4 cores. Seeds 5 to 9 ran
after the release (run 012e), on the changed top's GDS in the build folder
kept from the recording run (SHA-256 01689bc8...0adff, as in the release
run), five at once on 3 cores each beside runs 012d and a CI dry run, in
147 to 150 minutes each (8,802 to 9,012 s). With the
draw of the sign-off runs themselves, ten draws of the changed top passed.
The draws can overlap, and windows that no draw took were not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9012 s     (seed 5)
   PASS  drc          3 of 3 items passed, 8802 s     (seed 9)
           note: the deck ran on 328 of the die's 1638 windows; --seed draws others

The partition's draws of release 1.1 (seeds 1 to 9, each passing) stand,
because its GDS is byte-identical to release 1.1's (SHA-256 above).

6. Workload at other seeds
==========================

The workload at ``+seed=2`` takes 3,523 primitives in its 3,526 window
cycles (0.9991). The trace shows a defect, not a load beyond the buffers.
No table's append FIFO or credit was short when ``prim_ready`` fell: the
lowest credit was 5 of 16, the largest append FIFO held 7 of 16 entries,
and the busiest table took 0.344 appends per cycle over the 64 cycles
before. Six large boxes of one draw (73 windows in 6 cycles) kept the
walker from taking a word for 3 cycles, and the input FIFO could not absorb
them, because it stays at 13 of 16 words in every window after the first,
which it enters full from the previous flush sweep. ``prim_ready`` fell in
cycles 5816, 5817 and 5819. The new bench case prints the figure and checks
that ``INPUT_STALLS`` counted the 3 lost cycles (3 counted in the window).

.. code-block:: text

   FIGURE workload_seed2_prims_per_cycle 0.9991
   FIGURE workload_seed2_lost_cycles 3
   FIGURE workload_seed2_window_input_stalls 3

Seeds 3 and 4 lose 27 and 40 cycles in the same way (0.9926 and 0.9890,
by the bench's own count, not in the sign-off runs). The defect stays open.
Its fix, a walker that takes two words in a cycle or a deeper queue ahead of
the lanes, is a later change. Release 1.1's README gave 0.9992 for seed 2,
which came from an older build.

7. Not checked
==============

The DRC deck ran on sampled windows only (section 5), and windows that no
draw took were not checked. The SRAM timing views are typical only, so the
paths and power through them are estimates. The bench of the release lacks
four cases of the design specification, section 12.1
(``stalls_core_release``, ``stalls_both_resets``, ``stalls_status_cycle``
and ``stalls_scan``) and runs three others in part (``stalls_idle`` at the
chunk port only, ``stalls_copy`` and ``stalls_fabric_reset`` inside
``stalls_wrap``). The lag of a ``STALLS`` read was checked in simulation
without cell delays; the crossing's delays were checked by the timing,
crossing and flat timing checks instead. The bench's lag check passes a
copy that is late by less than the stated bound (the largest lag seen was
20.7 ns against 24.8 ns). The survivor of the changed top's mutants is the
credit compare after reset, as in release 1.1 (record 011, section 3).

8. Bench cases after the release
================================

The release bench lacked four cases of the design specification, section
12.1, and ran three in part (section 7). The bench patch that followed adds
``stalls_copy``, ``stalls_core_release`` (releases at 0.1, 0.5 and 0.9 of a
period and at a random phase), ``stalls_fabric_reset`` (4 and 40 cycles),
``stalls_status_cycle``, ``stalls_both_resets`` (three arrangements),
``stalls_reset_value``, ``stalls_scan`` (7,000 shift cycles, longer than the
longest chain) and ``stalls_lag`` to ``test=stalls``. Run 012b ran the
sign-off command's design, bench, coverage, gatesim and mutant checks with
it on a clean clone of commit ebcbd9b with the new patch. Its build folder
began empty, and its synthesized and routed netlists of the changed top
equal the release's byte for byte. Its lock check was not
applicable there; the layout checks were not run, since the patch changes
no design file.

.. code-block:: text

   PASS  bench     16 of 16 items passed
   PASS  coverage  3 of 3 items passed
   PASS  gatesim   24 of 24 items passed
   PASS  mutants   2 of 2 items passed (30 of 30, 19 of 20 control)
   stalls: 4577 STALLS reads checked, 0 outside the lag, largest lag
   20.680 ns against a bound of 24.772 ns
   copy: 800 STALLS reads in consecutive fabric cycles saw 199 copies

Every figure of the release bench came out the same, and the bench adds
``FIGURE stalls_largest_lag_ns 20.680``, which ``signoff.csv`` does not
hold yet; the next recording run adds it. ``make eco-bench`` in the
working checkout, beside the lock, passed with the new patch as well. Seven faulty copies of the patched
RTL were run through ``test=stalls`` alone, with the patch as it stood
before its scan shift was lengthened from 3,000 to 7,000 cycles, and each
failed it:

==========================================================  ==============================
Fault                                                       First new case that failed
==========================================================  ==============================
counters also cleared by the fabric reset                   ``stalls_fabric_reset``
counters not cleared by the core reset                      ``stalls_copy``
flags and counters out of reset one cycle late              ``stalls_copy``
flags not cleared by the core reset                         ``stalls_copy``
writer half of ``stalls_hold`` loaded in every core cycle   ``stalls_copy``
fabric copy of ``STALLS`` cleared by the fabric reset       ``stalls_fabric_reset``,
                                                            ``stalls_both_resets``
fabric copy loaded while the acknowledge is low             ``stalls_status_cycle`` alone
==========================================================  ==============================

The runs stop at 12 errors, so on the first five faults the later cases
did not run, and ``stalls_core_release`` was not shown to catch a count
that is one off at the release. No fault was made for a counter that wraps
wrongly. The faulty copies are not part of the project.

Five cases differ from the table of the design specification, section 12.1.
``stalls_status_cycle`` finds the transfer by reads every 2 or 3 fabric
cycles, so each core cycle of a transfer is likely but not certain to be
hit. ``stalls_both_resets`` releases the fabric reset last only when the
resets overlap, since at their minimum lengths the core reset is the
longer. ``stalls_scan`` shifts random data only in the netlist runs,
because the RTL has no chains, and its four-state run was not made.
``stalls_idle`` holds the setup port's valid low only inside
``stalls_reset_value``, and ``stalls_wrap`` reads at random intervals of up
to 3 fabric cycles, not in every cycle.

9. Four-state reset check of the changed design
===============================================

The four-state reset check had run on release 1.1 only. ``make
eco-xcheck`` (run 012c, working checkout at commit cf146f9, with the
build folder kept from the recording run, whose changed top's GDS has the
SHA-256 of section 3) runs the same bench on the patched RTL, on the patched top's
synthesized netlist with the partition's, and on the routed netlist of the
changed top, written from its DEF, with the partition's. It is a CI step
since that commit. All three runs passed, in 4 to 10 seconds each.

.. code-block:: text

   build/checks_eco/neverset_bin/layout.v from build/eco/pnr/7_eco.def
   build/checks_eco/bin_bank/layout.v from build/pnr/bin_bank/6_final.def
   XCHECK PASS: no unknown control output after the combined, core and fabric resets  (x3)

The bench watches the control outputs only (``prim_ready``, the chunk
port's valid, last and tile, ``perf_append``, ``ahb_hreadyout`` and
``ahb_hresp``), so it does not judge the read data of ``STALLS``. Its bad
input is the RTL copy of ``make xcheck-bad`` (a chunk merge stage whose
output valid lost its reset), which it rejects.

10. Bench cases completed
=========================

Five stall count cases still differed from the table of the design
specification, section 12.1, after run 012b (section 8). The bench patch of
commit a873599 changes four of them and adds a plusarg,
``+stalls_case=NAME``, that runs one case alone after start-up.

- ``stalls_wrap`` reads ``STALLS`` in every fabric cycle from 128 stalled
  cycles before each field passes 0xFFFF until the lag bound and 10 fabric
  cycles after it, and checks that the reads have no gap and that each
  field reads 0xFFxx before its wrap and 0x00xx after it.
- ``stalls_idle`` also backs the unit up with one word at a time, so that no
  word waits, and holds the setup port for 300 cycles with ``prim_valid``
  and ``prim_ready`` both low while a chunk waits, with a read in every
  fabric cycle. ``INPUT_STALLS`` must not move, and ``WRITER_STALLS`` must
  add exactly the stalled cycles of the chunk port.
- ``stalls_both_resets`` has a fourth arrangement, in which the fabric reset
  starts 13 core cycles into the core reset, and each arrangement checks
  that the resets overlap and which is released last. Arrangement 1 had
  already released the fabric reset last.
- ``stalls_status_cycle`` finds the core edge at which each copy was taken
  from the copy itself, since both counts move in every cycle, and aims
  core resets at the cycles of a transfer that no reset has hit yet, until
  each of the first 11 cycles is hit.

Run 012d ran the sign-off command's lock, design, bench, coverage, gatesim
and mutant checks of the changed top with this patch, in the working
checkout just before commit a873599 with that commit's bench patch, and
with the build folder of section 9, whose synthesized and routed netlists
are those of the release. Every other figure of the bench came out as in
run 012b, the mutants' survivor is the same credit compare, and coverage of
the changed top rose to every line and branch. The main lines are the
following.

.. code-block:: text

   PASS  lock      2 of 2 items passed
   PASS  design    14 of 14 items passed
   PASS  bench     16 of 16 items passed
   PASS  coverage  3 of 3 items passed (lines 664 of 664, branches 286 of 286)
   PASS  gatesim   24 of 24 items passed
   PASS  mutants   2 of 2 items passed (30 of 30, 19 of 20 control)
   stalls: 5132 STALLS reads checked, 0 outside the lag, largest lag 18.870 ns
   against a bound of 24.772 ns
   idle: primitive port held 300 cycles with prim_valid low and prim_ready low,
   110 reads, INPUT_STALLS 2069 to 2069, WRITER_STALLS 0 to 579 over 579 stalled cycles
   wrap: INPUT_STALLS read in 65 consecutive fabric cycles from 110.050 ns before
   to 49.950 ns after it passed 0xFFFF, reading ff77 to 002a
   wrap: WRITER_STALLS read in 66 consecutive fabric cycles from 112.550 ns before
   to 49.950 ns after it passed 0xFFFF, reading ff79 to 002b
   status cycle: 51 copies in 200 reads in consecutive fabric cycles, taken every
   11 to 14 core cycles
   status cycle: 13 core resets, falling in core cycles (cycle:resets) 0:1 1:2 2:1
   3:1 4:1 5:2 6:1 7:1 8:1 9:1 10:1 after the edge of the latest copy
   both resets, arrangement 3: core reset from 90780.362 to 90794.906 ns (14.544 ns),
   fabric reset from 90793.635 to 90803.635 ns (10.000 ns), fabric reset released last

The figure ``stalls_largest_lag_ns`` is the largest lag that the reads
happened to sample, not a bound. It fell from 20.680 to 18.870 ns because
the read that gave 20.680 ns came just after the wrap hold, whose timing
the new reads changed. A recording run of the lock, design and bench
checks alone (run 012f, ``--record``, in the same checkout after commit
a873599) wrote the 18 bench figures to ``signoff.csv``. The only change
there is the new row ``bench_stalls_largest_lag_ns`` (18.87); the other
17 equal the recorded ones.

The scan case also runs in the four-state simulator (``make
eco-stalls-scan``, a CI step): on the patched RTL and on the changed
top's routed netlist with the partition's, each in under half a minute.
Both end with ``BENCH PASS`` after 34 reads (``FIGURE cycles 7818``). Its bad input
(``make eco-stalls-scan-bad``) is the patched RTL with the counters'
reset values removed, which fails with unknown read data from 0x00C.

Five more faulty copies of the patched RTL were run through the cases
that section 8 had not shown to fail, each alone by its plusarg. The first
three ran with the bench as it was being completed, in the four-state
simulator and in the sign-off command's simulator with the same results.
Each failed as given in the following table. They are not part of the project.

=================================================  =========================  ==================================================
Fault                                              Run                        First failure
=================================================  =========================  ==================================================
``STALLS`` writable until a fabric reset           ``test=config``            a read after the writes gives counts that the
                                                                              ports had at no time within the lag
input flag not cleared by the core reset           ``stalls_core_release``    ``INPUT_STALLS`` one high at all four release
                                                                              phases (152 read where 151 was expected)
both counters saturate at 0xFFFF                   ``stalls_wrap``            reads outside the lag at the wrap, then
                                                                              ``WRITER_STALLS`` reads ff73 to ffff across it
input flag set whenever ``prim_ready`` is low      ``stalls_idle``            the clearing sweep is counted (151 read where 0
                                                                              was expected), and the count moves while the
                                                                              input is backed up with no word offered
writer flag set whenever ``chunk_ready`` is low    ``stalls_idle``            ``WRITER_STALLS`` moves from 0 to 300 with both
                                                                              valids low
=================================================  =========================  ==================================================

The last two copies were run after commit d8337ae, with the committed
bench, in the four-state simulator only.

One case still differs from the table. A status transfer takes 11 to 14
core cycles, and ``stalls_status_cycle`` shows a core reset in each of the
first 11 only: a reset counted 11 or more cycles after the latest copy
cannot be told from one that cut a transfer short before its copy landed,
so cycles 11 to 13 of the longer transfers are not shown to be hit.
``stalls_scan`` shifts random data only in the netlist runs, because the
RTL has no chains.
