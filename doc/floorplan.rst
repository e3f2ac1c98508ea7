..
   ===========================================================================
   floorplan.rst
   Floorplan, power grid and clock tree as built
   ===========================================================================

=============================
Neverset-BIN floorplan note
=============================

Neverset-BIN is laid out as eight copies of the hardened partition
``bin_bank`` in two rows, with the logic of the top level ``neverset_bin``
in a spine between the rows. This note gives the floorplan as built. The
plan and its reasons stand in the *Neverset-BIN design specification*,
sections 8 to 10, and the pins of both levels in the *Neverset-BIN pin
plan*. Measured figures are collected in section 6.

1. Outlines
===========

The outlines are derived as given in the following table. The partition
outline was frozen at RTL freeze.

==================  =====================================================  ==========
Dimension           Made of                                                Size (um)
==================  =====================================================  ==========
partition height    four list SRAMs of 42.000 um with 0.096 um gaps, on    169.02
                    whole 0.270 um rows, one row clear at each edge
partition width     10 macros (6,180 um2), cells after the scan swap with  84.24
                    8% room for repair, and taps, at 62% utilization, on
                    the 0.432 um grid
spine               1,009 nets at the busiest cut, just west of the        60.00
                    centre, on about 62% of the 1,640 usable M4 and M6
                    tracks (a 40 um spine would give 1,094)
die width           6 + 4 x 84.24 + 3 x 12 + 6 (margins and channels)      384.96
die height          6 + 169.02 + 60 + 169.02 + 6                           410.04
==================  =====================================================  ==========

2. Partition
============

Each of the two tables of a bank owns one column of four list SRAMs and its
tile-state macro, which keeps the table's list port and its one-cycle state
loop on one side of the logic strip. The pins of both macros lie on their
west edge, so table 0 is mirrored to face the logic. The macros are placed
as given in the following table, with a keep-out of 2.16 um.

==================  =====  ======  ==========================================
Macro               Count  Orient  Place
==================  =====  ======  ==========================================
list SRAM, table 0  4      MY      stacked from the bottom row, flush with
                                   the west edge
list SRAM, table 1  4      R0      stacked likewise, flush with the east edge
state table 0       1      MY      4.32 um east of its column, at mid-height
state table 1       1      R0      4.32 um west of its column, at mid-height
==================  =====  ======  ==========================================

The gap beside the state tables lets the SRAM pins behind them climb to M5
and M6. The mirrored state table is moved by less than one M3 track pitch so
that the tracks meet its pins as they meet those of the other table, which
removed 400 router spacing faults. All pins lie on the south edge on M5,
the lane bus in the central 54 um and the clock pin at the centre. The
control registers of the chunk queue are held in a 16 x 3.24 um box at the
handshake pins, whose inside budget is short.

.. figure:: images/bin_bank_final.png
   :width: 35%

   Routed partition of run 011: list SRAMs flush with the west and east
   edges, the state tables beside them, rows without fill, the clock nets
   highlighted and the pins along the south edge. Signal wires and power
   straps are not drawn.

3. Top level
============

Banks 0 to 3 stand north of the spine in R0, and banks 4 to 7 south of it
in MX, so that both rows face the spine with their port edges. Bank b
stands in column b mod 4, so the merge stage under each column takes banks
c and c + 4. Data flows west to east along the spine: the input stage at
the west end beside the primitive pins, the walker, lanes and
``bin_issue`` at the centre, one merge stage under each column, and the
output stage at the east end beside the chunk pins. The bits of the input
register are placed in columns beside their pins after global placement,
because timing-driven placement pulls them towards their 32 FIFO entries
along the spine, where the 410 ps input budget can't carry the wire. The
AHB pins and ``fabric_clk`` take the middle 40 um of the north edge and
reach the register block at the centre of the spine through the middle
channel. ``core_clk`` and ``core_rst_n`` enter at the southwest corner,
beside the clock controller. The channels and margins hold soft blockages,
so that only buffers are placed there.

.. figure:: images/neverset_bin_final.png
   :width: 70%

   Routed top level of run 014: eight partitions in two rows around the
   spine.

4. Power grid
=============

The grid is built by layer as given in the following table. The 3% static
IR-drop limit is shared as 1.0% inside a partition and 2.0% in the top,
because the two drops add, and the top's analysis loads each partition with
the power of its own run.

=======  ==========================================  ==========================================
Layer    Partition                                   Top
=======  ==========================================  ==========================================
M1, M2   0.018 um rails on every row                 as in the partition
M4       macro supply bars, met by the M5 straps     --
M5       0.120 um straps, 5.4 um pitch               as in the partition
M6       0.288 um straps, 5.4 um pitch, supply pins  as in the partition
M7       --                                          0.544 um straps, 10.8 um pitch, onto the
                                                     partition supply pins
M8       --                                          1.600 um straps, 21.6 um pitch
M9       --                                          1.600 um straps, 21.6 um pitch, supply
                                                     pins
=======  ==========================================  ==========================================

5. Clock tree and routing
=========================

The core clock root is the ``core_clk`` pin at the southwest corner. Both
trees are built of one low-threshold buffer (``BUFx12_ASAP7_75t_L``) with a
45 ps slew bound. The partition's tree has a 25 ps skew bound, which leaves
room under its 60 ps for routing and for the port registers. The SRAM clock
pins are taken off while it is built and then put on the flops' branches,
because the tree builder would otherwise clock them early on a tree of their
own. The top's tree has a 40 ps bound and keeps the partitions on it: the
builder reads each partition's internal latency from its timing view and
clocks the partition pin that much earlier than the top's flops. Port
budgets count from the mean clock arrival at the port registers, so
insertion delay does not enter them.

The routing layers are given in the following table.

=============  ========  ======  ===========================  ================
Level          Signals   Clock   Pins                         Power
=============  ========  ======  ===========================  ================
``bin_bank``   M2 to M6  M4-M6   M5                           M1, M2, M5, M6
top            M2 to M7  M4-M7   M4 west and east, M5 others  M1, M2, M5 to M9
=============  ========  ======  ===========================  ================

The top crosses the partitions on M7.

6. Measured figures
===================

The figures measured on the layouts are given in the following table. They
come from recording run 014 of both levels, and the clock figures from the
clock check on the flat routed design of that run, so the insertion delay
is that of every register of both levels. The SRAMs have typical timing
views only, so their paths and power are estimates.

=================================  ==================  ==================
Figure                             Partition           Top
=================================  ==================  ==================
utilization                        62.5%               --
die aspect, widest channel         --                  1.065, 12.0 um
setup slack at SS                  +39.9 ps            +16.1 ps
hold slack at FF                   +12.6 ps            +9.7 ps
IR drop, VDD and VSS               0.635%, 0.637%      1.21%, 1.22%
insertion delay at SS (FF)         --                  557 ps (369 ps)
clock skew at SS                   13.4 ps             80.6 ps
port register skew at SS           8.0 ps              19.8 ps
overflow at the last global route  0                   2 tracks
router violations                  0                   0
power on the workload, TT          55.9 mW             472.7 mW
=================================  ==================  ==================

The partition's drop and the top's add to 1.86% of the 3% allowed, with
each of the top's M9 straps held at the supply over its whole length.
