..
   ===========================================================================
   008-list-port-closure.rst
   List port change and whole sign-off of both levels
   ===========================================================================

===========================================================
Run 008: list port change and sign-off of both levels
===========================================================

The list port of the design specification, section 5.3, replaced the
chunk path in which the fourth entry of a half came from the write
register (commit 3312bc3). Every list SRAM then has a reader, and synthesis
no longer keeps unread macros. The partition's outline was frozen in its
settings at 84.24 x 169.02 um. Both levels were built again from synthesis,
and the sign-off command ran whole on the partition and then on the top,
followed by the flat timing, clock and target checks.

1. Partition
============

The new list port made the partition smaller: synthesis gave 12,183 cells
in place of 12,873, and the floorplan estimated 61.6% of the frozen
outline. The routed partition fills 62.37% of it. The first whole run
failed only on the rtl check's pending row, which no longer had anything to
cover:

.. code-block:: text

   FAIL  rtl   6 of 7 items passed
         fail pending/macros: nothing fails under the pending row
         bin_bank:rtl:macros: remove the row

With the row removed, and ``--record`` renewing the partition's rows of
``signoff.csv``, the run gave the following verdict (10 minutes on 8
cores).

.. code-block:: text

   PASS  rtl        6 of 6     PASS  gatesim   22 of 22
   PASS  mutants    2 of 2     PASS  ir         2 of 2
   SIGNOFF PASS bin_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The partition's figures are given in section 4.

2. Top level
============

The top was built on the new partition's views with its RTL and flow
unchanged, and its routed layout missed setup by 45.4 ps at SS on one
path (it had met with +7.7 ps on the old partition's views):

.. code-block:: text

   Startpoint: u_prim_in.fill[0]$_DFFE_PP_
   Endpoint:   u_prim_in.word_fields[87]$_DFF_P_
   _085352_ (284.8, 213.3) ... _085354_ (60.9, 213.3) ... remap32660 (296.0, 216.3)
   -45.42   slack (VIOLATED)

The path ran from the input FIFO's fill count at x = 300 um to the FIFO
entries of bit 87 at x = 61 um and back to the transit register at
x = 296 um. The placer had spread the input stage over most of the spine
(its cells from x = 14 to 340 um), so the fill compare, the pointer decode
and the 16-way read mux all lay on one long path. Two fixes were tried.

- A placement region for the input stage at the west end of the spine
  (84 um wide) first overflowed global routing, 4,881 nets across its edge,
  because synthesis keeps only register names and the read mux stayed
  outside. With the mux's gates added to the region the placement routed,
  but the walker's payload registers, spread from x = 93 to 380 um, were
  then reached from the west end: -169.8 ps after the tree stage. The region
  was dropped.
- The FIFO's empty flag and a one-hot read select now come from registers
  (commit 3aec6fc), which takes the compare and the decode out of the path.
  The bench passes unchanged. The top then routed with +18.1 ps.

The chain reorder of the tree stage stopped on the way, "scan_out[16]
does not follow the last flop of its chain", because repair had driven a
chunk output's net, which also fed the next scan input, with a
``CKINVDCx20``. The reorder and the scan shift check now pass through clock
inverters (commit d2b4a09).

The whole run of the top then gave SIGNOFF PASS (46 minutes on 8 cores),
with the partition's PASS counted by the levels check.

.. code-block:: text

   PASS  levels     1 of 1      PASS  drc        3 of 3
   PASS  slack     36 of 36     PASS  ir         2 of 2
   SIGNOFF PASS neverset_bin: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The DRC deck ran on 328 of the top's 1,638 windows, as the command samples
a top. The flat timing, clock and target checks passed on this layout, and
each rejected its bad input.

3. Placement slack in CI
========================

A CI run on the same commit failed at the slack gate on the placed top,
which had -15.45 ps at SS on the path from the walker's lane window to a
lane's origin register. Repair had stopped there because, at its price of
20, 1% of the period cost 14.5% of area (RSZ-9933), with 268% of the cell
area still free. The price for the top was raised to 40 (commit 750eac1).
The placed top then has +1.1 ps, and the final layout gains too, as the
following table gives. Run 009 judges that layout.

============================  ==============  ==============
Figure of the top, flow       price 20        price 40
============================  ==============  ==============
setup at SS, placement        -15.45 ps       +1.10 ps
setup at SS, tree stage       -5.2 ps         +1.5 ps
setup at SS, final            +18.1 ps        +23.7 ps
hold at FF, final             +14.5 ps        +12.1 ps
skew across levels at SS      82.3 ps         64.5 ps
============================  ==============  ==============

4. Figures
==========

The figures of this run are given in the following table, against the
runs on the old list path.

=============================================  ==============  ==============
Figure                                         Runs 006, 007b  Run 008
=============================================  ==============  ==============
Partition verdict                              OPEN, 27 pass   PASS, 28 pass
Top verdict                                    OPEN, 28 pass   PASS, 29 pass
Partition setup at SS, hold at FF              +36.6, +11.5    +24.1, +12.2
Top setup at SS, hold at FF                    +22.6, +15.2    +21.2, +14.3
Flat setup at SS, hold at FF                   +12.2, +13.7    +6.8, +12.4
Insertion delay at SS                          532 ps          562 ps
Skew in a partition, across levels, SS         18.7, 49.6 ps   24.5, 94.2 ps
Partition utilization                          62.9%           62.4%
Placed logic cells, whole design               202,726         196,568
IR drop, partition and top                     0.64%, 1.21%    0.64%, 1.21%
Power on the workload, TT, partition and all   55.6, 469.7 mW  55.4, 467.9 mW
Partition mutants, all and control             26/30, 20/20    27/30, 20/20
Top mutants, all and control                   30/30, 18/20    30/30, 16/20
Coverage of lines, partition and top           100%, 99.7%     100%, 99.7%
=============================================  ==============  ==============

Slack figures are in ps. The partition's three mutant survivors are of the
kinds that run 003 argues (a sweep row's order, a bit of the cleared word
that no read uses, and the last-place turn of the chunk queue). Two of the
top's four control survivors are those of run 003 (the last-place contest,
and the credit compare after reset). The other two are in the new list
port.

- Survivor 90 turns the hold's test for one waiting read into a test for
  none, which changes only when a table issues. The bench of this run
  measured no latency after a half fill. The case ``list_fill_latency``,
  added after the run, holds that latency exactly (10, 11 or 12 by the
  steps before it) and is judged in run 009.
- Survivor 108 pushes a read that the port serves at once into the queue
  as well. That needs a close stage with a half read and no entry write,
  which never occurs, because every tile used in a frame has an open run at
  the sweep (design review, finding 23). It is taken as unobservable.

The SRAM timing views are typical only, so the paths and power through
them are estimates.
