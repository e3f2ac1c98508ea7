..
   ===========================================================================
   interface.rst
   Ports, registers and outcomes seen at the ports
   ===========================================================================

=========================================
Neverset-BIN interface specification
=========================================

Neverset-BIN takes post-cull primitives from the setup unit, one per core
clock cycle, finds the screen tiles that each one touches, and appends it to
a list for every such tile. Consecutive primitives of one draw in one tile
share a list entry (a run). Lists leave as 256-bit chunks of four entries on
a second stream to the memory writer. This document states what is seen at
the ports and in the registers, fully enough to verify the unit from outside.
The plan of the implementation is in *Neverset-BIN design specification*.

1. Conventions
==============

Every time in core clock cycles counts rising edges of ``core_clk``. A
transfer on a valid/ready port happens at a rising edge at which both valid
and ready are high. A field ``[m:n]`` is a bit range of a port or register.
Signed fields are two's complement. "Reserved" bits are driven as zero and
must be written as zero.

The constants used below are the following.

=================  =======  ===============================================
Name               Value    Meaning
=================  =======  ===============================================
``LANES``          8        tile-test lanes, windows tested per cycle
``BANKS``          8        bank partitions
``TABLES``         16       tile-state tables, two in each bank
``SCAN_CHAINS``    19       top-level scan chains
``MAX_COUNT``      131071   largest count of one run (17 bits)
=================  =======  ===============================================

2. Ports
========

The ports of ``neverset_bin`` are listed below by edge of the die.

====================  ====  ======  ==========  ====================================
Port                  Dir   Width   Clock       Function
====================  ====  ======  ==========  ====================================
``core_clk``          in    1       --          core clock, 1.1 GHz
``core_rst_n``        in    1       async       core reset, active low
``prim_valid``        in    1       core_clk    primitive word offered
``prim_ready``        out   1       core_clk    primitive word taken at this edge
``prim_data``         in    256     core_clk    primitive word (section 3)
``chunk_valid``       out   1       core_clk    chunk or marker offered
``chunk_ready``       in    1       core_clk    memory writer takes it
``chunk_data``        out   256     core_clk    four list entries (section 4)
``chunk_tile``        out   11      core_clk    tile number, ``y * 64 + x``
``chunk_last``        out   1       core_clk    frame marker (section 4.3)
``perf_append``       out   16      core_clk    one pulse per append (section 5)
``fabric_clk``        in    1       --          configuration clock, 400 MHz
``ahb_hresetn``       in    1       fabric_clk  register reset, active low
``ahb_hsel``          in    1       fabric_clk  AHB-Lite slave select
``ahb_haddr``         in    12      fabric_clk  byte address
``ahb_htrans``        in    2       fabric_clk  transfer type
``ahb_hwrite``        in    1       fabric_clk  write
``ahb_hsize``         in    3       fabric_clk  transfer size
``ahb_hwdata``        in    32      fabric_clk  write data
``ahb_hready``        in    1       fabric_clk  bus ready
``ahb_hreadyout``     out   1       fabric_clk  slave ready, always high
``ahb_hrdata``        out   32      fabric_clk  read data
``ahb_hresp``         out   1       fabric_clk  response, always OKAY (0)
``scan_en``           in    1       shift       scan shift enable
``scan_mode``         in    1       static      scan test mode
``scan_in``           in    19      shift       scan chain inputs
``scan_out``          out   19      shift       scan chain outputs
====================  ====  ======  ==========  ====================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

3. Primitive input
==================

3.1 Handshake
-------------

``prim_ready`` is driven by a register gated with the core's synchronized
reset, so it changes only at clock edges. It is low while the core is in
reset and until the core has finished its initialization (section 8.1), and
low while the input FIFO of 32 words is full or has one place left. A word
is taken at every edge at which ``prim_valid`` and ``prim_ready`` are both
high. ``prim_data`` need not be stable while ``prim_valid`` is low. A word
offered while ``prim_ready`` is low stays offered until it is taken, as
usual for the protocol; the unit never takes a word at an edge at which
``prim_ready`` was low.

3.2 Primitive word
------------------

Every word with ``prim_data[255]`` low is a primitive. Its fields are given
in the following table.

==========  =======  ========================================================
Bits        Field    Meaning
==========  =======  ========================================================
[26:0]      index    primitive index within the draw, unsigned
[42:27]     draw     draw ID
[48:43]     x0       first tile column of the bounding box, 0 to 63
[54:49]     x1       last tile column, inclusive
[59:55]     y0       first tile row, 0 to 31
[64:60]     y1       last tile row, inclusive
[80:65]     a0       edge 0, x coefficient, signed
[96:81]     b0       edge 0, y coefficient, signed
[124:97]    c0       edge 0, constant, signed
[184:125]   edge 1   a1 [140:125], b1 [156:141], c1 [184:157]
[244:185]   edge 2   a2 [200:185], b2 [216:201], c2 [244:217]
[254:245]   --       reserved
[255]       flush    0 for a primitive
==========  =======  ========================================================

3.3 Tile test
-------------

Let W and H be the screen width and height in tiles from the configuration
in force for the primitive's frame (section 6.3). The box is first clamped
to the screen: ``x1c = min(x1, W - 1)`` and ``y1c = min(y1, H - 1)``. A
tile (x, y) is hit by the primitive exactly when all of the following hold,
computed without overflow:

* ``x0 <= x <= x1c`` and ``y0 <= y <= y1c``,
* ``a_k * x + b_k * y + c_k >= 0`` for each edge k of 0, 1 and 2.

The setup unit is expected to bias each ``c_k`` to the tile corner that
makes the test conservative; the unit applies the formula as stated. A
primitive with ``x0 > x1c`` or ``y0 > y1c`` hits no tile and is still taken
and counted in order.

3.4 Flush word
--------------

A word with ``prim_data[255]`` high is a flush. All its other bits are
ignored. The primitives taken since the previous flush (or since the core
reset) form a frame, and the flush ends it: every open run of the frame is
closed, every list is sent, and a marker follows (section 4.3). Primitives
that follow a flush belong to the next frame. They may be taken while the
flush is still being processed.

4. Chunk output
===============

4.1 Lists and runs
------------------

For each tile, the appends of one frame are grouped into runs in submission
order. An append to a tile extends the tile's current run exactly when the
run has the same draw ID, the append's index equals the last index of the
run plus one (modulo 2^27), and the run's count is below ``MAX_COUNT``.
Otherwise the current run, if there is one, is closed and the append starts
a new run with a count of 1. The flush closes the last run of every tile.

A closed run is one list entry, with the fields below. The first index is
the index of the run's first append.

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
[16:0]     count        number of primitives in the run, 1 to ``MAX_COUNT``
[43:17]    first        index of the first primitive of the run
[59:44]    draw         draw ID of the run
[62:60]    --           reserved
[63]       valid        1 for an entry, 0 for an unused place
=========  ===========  ======================================================

4.2 Chunks
----------

The entries of a tile in one frame are numbered from 0 in the order in which
their runs close, and are sent in groups of four: entries 4k to 4k+3 form
chunk k of the tile. ``chunk_data[64j+63:64j]`` holds entry 4k+j. A chunk
leaves once its fourth entry is closed, that is at the append that starts
the next run or at the flush. At the flush, a tile whose last chunk is not
full sends it with the unused places invalid; an unused place is all zeros.
A tile that had no append in the frame sends nothing.

``chunk_tile`` gives the tile as ``y * 64 + x``, with ``chunk_tile[5:0]``
the column x and ``chunk_tile[10:6]`` the row y.

The chunks of one tile leave in their order. The order of chunks of
different tiles is free and follows the internal arbitration.

4.3 Frame marker
----------------

After the last chunk of a frame the unit sends one marker: a transfer with
``chunk_last`` high, ``chunk_data`` and ``chunk_tile`` zero. It is sent for
every flush, also for a frame without primitives, and always after every
chunk of that frame and before every chunk of the next. On a chunk transfer
``chunk_last`` is low.

4.4 Handshake
-------------

``chunk_valid`` is driven by a register gated with the core's synchronized
reset, so it changes only at clock edges. Once raised it stays high, with
stable ``chunk_data``, ``chunk_tile`` and ``chunk_last``, until the transfer,
except that the core reset lowers it (section 8.1). ``chunk_ready`` may
change freely. While ``chunk_ready`` is low, chunks back up into the banks,
the banks stop taking appends, and ``prim_ready`` falls once the input FIFO
is full; nothing is lost.

5. Append events
================

``perf_append[2b + t]`` is high for one cycle for each append written to
table t of bank b. Bank b holds the tiles with ``b = (y mod 2) * 4 +
(x mod 4)``, and table t the tiles with ``t = (y div 2) mod 2``. A sweep
raises no event.

Let edge 0 be the edge at which a primitive is taken, and let the append be
written to its table's state at edge L. The event bit is driven high by a
register at edge L + 3 and low again at edge L + 4, so a testbench that
samples at rising edges sees it high at edge L + 4. L is the append latency.

Without contention, the first append of a primitive in each table has
L = 10, for every table alike, whether earlier appends of the table closed
runs or filled halves. Without contention means that every earlier
primitive has had its appends written when this one is taken, that no
other table of the unit sends chunks, that ``chunk_ready`` is high, and
that the marker of every earlier flush has been sent.
Chunks of other tables compete for their bank's chunk port and for the
merge chain, so they can delay the append. A window holds
one tile of every table, so a primitive that spans several windows puts
several appends into one table, and these follow one per cycle.

A table writes at most one append in each cycle, so a bit is never high for
two appends at once.

6. Configuration registers
==========================

6.1 Bus
-------

The registers are an AHB-Lite slave on ``fabric_clk``. The slave takes an
address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high (NONSEQ or SEQ); IDLE and BUSY transfers are answered OKAY and do
nothing. ``ahb_hreadyout`` is always high, so every access has zero wait
states, and ``ahb_hresp`` is always OKAY. Read data is driven in the data
phase. A write takes the bytes that ``ahb_hsize`` and ``ahb_haddr[1:0]``
select from ``ahb_hwdata`` in the data phase; sizes over a word act as a
word. Reads always return the whole word. Addresses not in the map read as
zero and ignore writes. Bits [11:0] of the address are decoded.

6.2 Register map
----------------

The registers are the following.

=======  ==========  ======  ===========  =====================================
Offset   Name        Access  Reset        Contents
=======  ==========  ======  ===========  =====================================
0x000    ``ID``      RO      0x4E42_0208  [31:16] 0x4E42, [15:8] version 2,
                                          [7:0] ``LANES``
0x004    ``SCREEN``  RW      0x0000_1F3F  [5:0] ``WIDTH_M1``, [12:8]
                                          ``HEIGHT_M1``, others reserved
0x008    ``STATUS``  RO      none         [0] ``CORE_RESET``, [1] ``CFG_BUSY``,
                                          [2] ``CORE_READY``, [31:16] ``FRAMES``
0x00C    ``STALLS``  RO      none         [15:0] ``INPUT_STALLS``,
                                          [31:16] ``WRITER_STALLS``
=======  ==========  ======  ===========  =====================================

``STATUS`` and ``STALLS`` follow the core and have no reset value of their
own. ``CORE_RESET``, ``CFG_BUSY`` and ``CORE_READY`` read as their rows
below state, and ``FRAMES`` and ``STALLS`` at each reset as the last table
of this section gives.

The screen is ``WIDTH_M1 + 1`` tiles wide (1 to 64) and ``HEIGHT_M1 + 1``
tiles high (1 to 32).

The ``STATUS`` fields are the following. Each is a copy taken across the
clock crossing and may lag the core by up to 8 core and 7 fabric cycles,
counted from the core edge of a change to the fabric edge that samples the
read's address phase.

==============  ============================================================
Field           Meaning
==============  ============================================================
``CORE_RESET``  the core logic is held in reset
``CFG_BUSY``    a write that selects byte 0 or 1 of ``SCREEN``, of any
                value, is not yet in force in the core (or a replay after a
                core reset is due)
``CORE_READY``  the core has left reset and finished its initialization
``FRAMES``      markers sent at the chunk port since the core reset, modulo
                2^16
==============  ============================================================

``STALLS`` counts the cycles in which each stream port is held. Its fields
are the following, and each counts modulo 2^16.

=================  =========================================================
Field              Meaning
=================  =========================================================
``INPUT_STALLS``   ``core_clk`` edges at which ``prim_valid`` is high and
                   ``prim_ready`` is low, since the core reset
``WRITER_STALLS``  ``core_clk`` edges at which ``chunk_valid`` is high and
                   ``chunk_ready`` is low, since the core reset
=================  =========================================================

Both fields are sampled at one core edge and cross in the same transfer as
``FRAMES``, so ``STALLS`` has the lag of ``STATUS``, counted from the
stalled edge. A read never returns one field from one sample and the other
from the next.

The difference of two reads, modulo 2^16, is the number of stalled edges
between their copies when the reads are less than 65,500 core cycles
(59.5 us) apart.

Only the core reset clears the counts, and edges at which the core is held
in reset are not counted. The first edge that can be counted is the third
``core_clk`` edge after ``core_rst_n`` rises, or the fourth when the first
synchronizer stage misses the release. It is the first edge at which the
core logic is out of reset. ``prim_ready`` is low from the reset until the
core has finished its initialization (section 8.1). A word offered from the
release on therefore adds one to ``INPUT_STALLS`` at every edge from the
first edge that can be counted up to the first edge at which ``prim_ready``
is high, that edge not included. If that is edge P, counted from the rise of
``core_rst_n``, the word adds P - 3, or P - 4 when the first stage misses
the release. ``chunk_valid`` stays low over that time, and
``WRITER_STALLS`` does not count.

What ``FRAMES`` and ``STALLS`` return at each reset is given in the
following table. Each copy reaches the bus with the lag of ``STATUS``.

============================================  =============================  =============================
Interval                                      ``FRAMES``                     ``STALLS``
============================================  =============================  =============================
from a core reset to the first copy after it  a copy taken before the reset  a copy taken before the reset
first copy after a core reset                 zero                           zero
later copies                                  the count since the core       the count since the core
                                              reset                          reset
during a fabric reset                         no access is taken             no access is taken
after a fabric reset, to the first copy       zero                           the running count
later copies                                  the count since the core       the count since the core
                                              reset                          reset
after power-up or scan shift                  undefined until the first      undefined until the first
                                              copy after a core reset        copy after a core reset
                                              taken with ``scan_mode`` low   taken with ``scan_mode`` low
============================================  =============================  =============================

The first copy after a core release is sampled at the first edge that can be
counted, so it holds zero in every field. It is in place for a read whose
address phase is sampled later than the lag of ``STATUS`` after
``core_rst_n`` rises. ``CORE_RESET`` crosses in a synchronizer of its own
and can read 0 up to two ``fabric_clk`` cycles before that copy is in place.
After a core reset, software therefore reads ``FRAMES`` and ``STALLS`` only
once a ``STATUS`` read whose address phase follows the rise of
``core_rst_n`` returns ``CORE_READY`` at 1. ``CORE_READY`` reads 0 from the
release until the core has finished its initialization, at least 144 core
cycles later (section 8.1), and the first copy is in place long before that.

The fabric reset changes neither the counts nor the ``STALLS`` copy. The
status transfers go on through it, because the synchronizers of the
crossing take no reset. From the first read after the release, whose
address phase may be in the first cycle after ``ahb_hresetn`` rises,
``STALLS`` returns the running count with its usual lag. The first copy
into ``FRAMES`` after the release is in place within the lag of ``STATUS``
after ``ahb_hresetn`` rises.

When the two resets overlap, ``STALLS`` follows the rows of the core reset.
``FRAMES`` then reads a copy taken before the core reset or zero until the
first copy after both releases.

6.3 When a configuration takes effect
-------------------------------------

The core uses one screen size for a whole frame. A frame is open from the
edge that takes its first word at the port until the walker has passed its
flush. A ``SCREEN`` value that reaches the core while a frame is open waits
until no frame is open, that is until the walker has passed the last flush
taken and no word has been taken since. It is then in force for every word
taken from that edge on. A value that reaches the core between frames, or
before the first word after a core reset, is in force at once. ``CFG_BUSY`` is high from the write's data
phase until the value is in force. To bin a frame with a new size, software
writes ``SCREEN``, waits for ``CFG_BUSY`` low, and only then lets the setup
unit send the frame. Writes made while ``CFG_BUSY`` is high are not lost:
the newest value follows once the earlier one is in force.

After a core reset the core has the reset value (64 x 32 tiles) and
requests the registers' current value again before it raises ``prim_ready``
for the first time.

7. Scan
=======

Scan is mux-D. With ``scan_mode`` high the synchronized core reset is held
inactive, and with ``scan_en`` high every scan register shifts from
``scan_in[c]`` to ``scan_out[c]`` along chain c on the rising edge of its
clock. Chains 2b and 2b+1 lie in bank b, chains 16 and 17 in the top's core
domain, and chain 18 in the fabric domain. ASAP7's scan flop has only an
inverted output, so a chain may invert its data; the chain order and
inversions are listed with the netlist. Clock gates are open while
``scan_en`` is high. Shift runs at up to 200 MHz on both clocks.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` is asynchronous. Both its assertion and its release pass a
two-stage synchronizer, so the reset reaches the core logic at a clock edge.
The first edge at which the core is held in reset is the third ``core_clk``
edge after ``core_rst_n`` falls, or the fourth when the first synchronizer
stage misses the fall. ``prim_ready`` and ``chunk_valid`` are low at that
edge and at every later edge of the reset, so no word is taken and no chunk
or marker is sent from that edge until after the release. A transfer at an
earlier edge completes, and a word so taken is discarded with everything
else in flight. The minimum length of a core reset is 16 ``core_clk``
cycles with the clock running, which covers the synchronizer and the reset
pipeline to the banks.

A core reset alone clears the input FIFO, the walker, the lanes, the banks,
the chunk path and the core side of the clock crossings. Every primitive,
append, chunk and marker in flight is discarded, and the lists start empty.
Nothing is sent at the chunk port and no event is raised because of the
reset. The registers keep their values, ``STATUS.CORE_RESET`` reads 1, and
``FRAMES`` and ``STALLS`` count again from zero after the release (section
6.2).

After the release every tile-state table clears its 128 rows, the banks
return their append credits, and the core requests the configuration again.
``prim_ready`` then rises, at most 400 core cycles plus 16 fabric cycles
after the later of the releases of ``core_rst_n`` and ``ahb_hresetn``. It
never rises sooner than 144 core cycles after the release of
``core_rst_n``, because every table first clears its 128 rows and then
returns its 16 credits. A word offered during the reset or after it stays
offered and is taken once ``prim_ready`` is high.

8.2 Fabric reset
----------------

``ahb_hresetn`` is synchronous to ``fabric_clk``, as AHB-Lite requires. Its
minimum length is 4 ``fabric_clk`` cycles. It returns ``SCREEN`` to its
reset value, clears ``FRAMES`` and returns the fabric side of the
configuration crossing to idle. The status crossing takes no fabric reset,
so ``CORE_RESET``, ``CORE_READY`` and ``STALLS`` keep following the core
(section 6.2). Binning goes on with the configuration that the core last
received. If the reset meets a ``SCREEN`` value that is not yet in force,
the core either takes that value or keeps its previous one. No address
phase is taken while ``ahb_hresetn`` is low, ``ahb_hrdata`` is zero from
the first edge of the reset, and the slave serves an access whose address
phase is in the first cycle after ``ahb_hresetn`` rises.

8.3 Both resets
---------------

The two resets may overlap in any way. Each side behaves as above, and
after both releases the core takes the registers' value (the reset value
when the fabric reset came last).

9. Requests that meet
=====================

The cases in which requests meet on one resource, and their outcome, are
listed below.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
two lanes hit one table in one cycle       both appends are kept, in
                                           submission order
two primitives in one lane word            the older one's appends come first
appends to one tile in consecutive         the same lists as when they are
cycles                                     apart (section 4.1)
next frame's primitive behind a flush      it waits while the flush's sweep
                                           runs and joins the next frame; its
                                           chunks follow the marker
flush while ``chunk_ready`` is low         the flush waits for room; input
                                           backs up to ``prim_ready``; no
                                           chunk or marker is lost
flushes with no primitive between them     one marker each, in order
two tables with chunks in one cycle        both are sent; their order is free
AHB access during a core reset             served; a ``SCREEN`` write is in
                                           force after the core's reset
``SCREEN`` write while a frame runs        in force from the first frame
                                           whose first word is taken after
                                           the walker has passed the flush
                                           (section 6.3)
core reset during a chunk transfer         the transfer completes if it is at
                                           an edge before the first edge in
                                           reset, and none is made from that
                                           edge (section 8.1)
``STALLS`` read while a copy crosses       the whole earlier copy or the
                                           whole new one
``STATUS`` and ``STALLS`` read in turn     each returns the copy in place at
                                           its own address phase, and a copy
                                           can land between the two
=========================================  ===================================

10. Performance
===============

The unit takes one primitive in every cycle while the primitives' boxes
average under four tiles and the memory writer does not stall. The rate is
missed where a table's credits stay exhausted for longer than the input FIFO
covers: on runs of large triangles, whose hits reach a table faster than it
takes them, and on streams whose appends close runs at close to four per
cycle, whose chunks hold the chunk port at one per cycle. Two draws of the
testbench's sustained workload, at 3.9475 and 3.8150 tiles per primitive,
reach 0.9833, the lowest rate measured, and 0.9972 primitives per cycle. A
table takes one append in every cycle, whether its appends extend runs,
close them or fill halves. It tests up to 128 tiles, writes up to 16 appends
and sends one chunk or marker in each cycle.

Bursts of large boxes are absorbed by the input FIFO, as long as no table
receives more hits than one for each cycle and its 16 credits (section 11).
A primitive whose box covers w windows of 4 x 4 tiles, aligned to
multiples of four, counts max(w - 8, 0) windows towards a burst. A burst of
up to 248 such windows in all keeps ``prim_ready`` high when its first word
is taken at least 28 edges after the first edge at which ``prim_ready`` is
high again at the end of a hold, and the primitives around it cover one
window each. The design specification gives
the derivation in its section 1.3.

11. Partition ports
===================

Each ``bin_bank`` partition has the ports below, all on its south edge. The
top connects bank b's ``chunk_row`` to ``chunk_tile`` as
``{chunk_row[7:4], b div 4, chunk_row[3:0], b mod 4}``.

===================  ====  ======  =====================================================
Port                 Dir   Width   Function
===================  ====  ======  =====================================================
``core_clk``         in    1       core clock
``core_rst_n``       in    1       synchronous reset from the top, active low
``lane_ref``         in    400     reference of lane l at ``[50l+49:50l]``: [3:0] window
                                   column, [6:4] window row, [33:7] index, [49:34] draw
``lane_hit``         in    16      bit ``2l + t``: lane l hits this bank's table t
``lane_flush``       in    1       a flush word, with no hit bits
``credit_return``    out   2       bit t: one append credit of table t returned
``chunk_valid``      out   1       chunk or marker offered
``chunk_ready``      in    1       the top takes it
``chunk_data``       out   256     as at the top
``chunk_row``        out   8       [3:0] window column, [4] table, [7:5] window row
``chunk_marker``     out   1       bank's flush marker, with zero data
``perf_append``      out   2       bit t: one append written to table t
``scan_en``          in    1       scan shift enable
``scan_mode``        in    1       scan test mode
``scan_in``          in    2       scan chain inputs
``scan_out``         out   2       scan chain outputs
===================  ====  ======  =====================================================

A word on ``lane_ref``, ``lane_hit`` and ``lane_flush`` is a single cycle's
value, with no handshake: the top sends it only when its credits allow.
Each table holds 16 credits, one for each place in its append FIFO. A lane
hit takes one, and a flush takes one in each table. An append's credit
returns when it leaves the FIFO; a flush's returns when the bank's marker is
queued. After the bank's reset ends, each table returns its 16 credits once
its clearing sweep is done.
