..
   ===========================================================================
   spec.rst
   Design, floorplan, clocking, power and verification plan
   ===========================================================================

=====================================
Neverset-BIN design specification
=====================================

1. Design
=========

Neverset-BIN is the tile binning and primitive compaction unit of the GPU.
It takes post-cull primitives from the setup unit, tests each one against
the screen tiles of its bounding box, and appends it to the list of every
tile that it hits. Consecutive primitives of one draw in one tile share a
list entry (a run). Full halves of a list leave as 256-bit chunks towards
the memory writer. What is seen at the ports and registers is binding as
given in the *Neverset-BIN interface specification*, and this document
describes how the unit is built to meet it.

The unit is built in ASAP7 for a 1.1 GHz core clock. The top level
``neverset_bin`` holds the input stage, the window walker, the tile-test
lanes, the lane crossbar, the chunk merge chain and the AHB-Lite register
block. Eight copies of one hardened partition, ``bin_bank``, hold the tile
state and the lists.

1.1 Tiles, banks and tables
---------------------------

A tile (x, y) of the screen, which is at most 64 x 32 tiles, belongs to bank
``b = (y mod 2) * 4 + (x mod 4)``. In that bank it lies in table
``t = (y div 2) mod 2`` at row ``{y div 4, x div 4}`` (7 bits, 128 rows).
The walker cuts each box into windows of 4 x 4 tiles aligned to multiples of
four. The window at window column ``wc`` and window row ``wr`` holds tile
``(4wc + i, 4wr + j)`` of bank ``(j mod 2) * 4 + i`` and table ``j div 2``,
so a window holds one tile of each of the 16 tables and all its tiles share
the row ``{wr, wc}``.

A box of at most 4 x 4 tiles, wherever it lies, covers each value of
``x mod 4`` and ``y mod 4`` once at most, and so appends at most once to
each table. One append per table per cycle therefore sustains one primitive
per cycle, and 16 appends per cycle is the peak.

1.2 Size
--------

The number of tile-test lanes is the parameter ``LANES``, accepted from 4 to
8. It is set to 8, the upper end of the range, which comes nearest the
requirements' estimate (run 001). The estimate is corrected to the size
that the design gives at 8 lanes, and the planned size below is the one
that the target check holds the layout to, within a tenth. The sizes are
given in the following table, as placed logic cells without taps and fill.

===========================  ==========  ============  ==================
Item                         Estimate    Planned       Measured (run 013)
===========================  ==========  ============  ==================
``LANES``                    8           8             8
cells in one partition       31,000      15,700        15,771
cells in the top             38,000      70,900        83,122
cells in all                 286,000     196,500       209,290
SRAM macros                  80          80            80
===========================  ==========  ============  ==================

The 32-word primitive FIFO, its second read path and the walker's second
clamp of release 1.3 added 12,634 cells to the top, so the whole lies 6.5%
above the planned size, within the tenth that the target check allows.

The partition keeps its lists and tile state in its ten macros (147,456
bits), so its cells are the two append FIFOs of 16 references, the chunk
queue and the control, about 3,600 registers in all, with scan, the clock
tree and repair. The estimate counted storage that the macros hold. The
top is larger than estimated because each of the eight lanes evaluates
three edge functions at its window origin and tests 16 tiles, and the input
FIFO holds 32 words of 246 bits. No logic is added to reach a size, and
none is cut.

1.3 Performance
---------------

The unit takes one primitive per cycle while the boxes average under four
tiles and the memory writer does not stall. The rate is missed where a
table's credits stay exhausted for longer than the 32-word primitive FIFO
covers: on runs of large triangles, whose hits reach a table faster than it
takes them (credits exhausted for 26 to 46 cycles), and on streams whose
appends close runs at close to four per cycle, whose chunks hold the chunk
port at one per cycle. Draws of 3.9475 and 3.8150 tiles per primitive in the
sustained workload reach 0.9833, the lowest rate measured, and 0.9972
primitives per cycle. A table takes one append per cycle whether its appends
extend runs, close them or fill halves (section 5.3). The testbench must
measure at least 1.0 primitive per cycle on its sustained workload and on
streams of closing appends and half fills in one table. The peak in one
cycle is ``LANES`` windows (128 tile tests at 8 lanes), 16 appends and one
chunk or marker.

The walker takes up to two primitive words in a cycle, so the primitive
FIFO runs down by one word in each cycle while the source sends one word in
each cycle and consecutive primitives need at most ``LANES`` windows
together (section 5.9). A FIFO that has filled behind a hold of the walker,
such as a flush sweep, is therefore emptied again a fixed time after the
hold ends, and each frame starts with the full depth free for bursts. The
figures below hold for a stream of primitives of one window each, one in
every cycle, in which no table receives more hits than it can take
(section 5.4). After a hold, that includes the table that held the walker,
which returns one credit in each cycle.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
unit back to one waiting word after a       30 cycles after the hold ends,
hold of the walker                          28 edges after the first edge
                                            with ``prim_ready`` high
burst absorbed with ``prim_ready`` high     248 windows above the lanes'
                                            capacity
31 primitives of 16 windows, then one of 9  ``prim_ready`` low for exactly
(249 windows above the capacity)            one cycle
==========================================  ===============================

A primitive of w windows takes max(w - 8, 0) windows above the lanes'
capacity, and a burst is the sum over its primitives. Each such primitive
keeps the walker from taking a word for (w - 8) / 8 cycles, and a word of
the stream waits for each of them. A primitive of eight windows or fewer
frees no capacity for the others, because a lane word holds at most two
primitives and the walker never runs ahead of the source. With the unit
back to one waiting word, it holds 31 more words with ``prim_ready`` high:
the next slot, the second transit place and 29 FIFO places, because
``prim_ready`` falls one word early (interface specification, section 3.1).
This gives 8 x 31 = 248 windows. The burst's first word may be taken at
any edge from 28 edges after the first edge at which ``prim_ready`` is high
again at the end of a hold. Whether a burst of more than 248 windows lowers
``prim_ready``, and for how long, depends on its shape, so the one-cycle
figure is given for the named burst alone.
Bursts whose hits exhaust a table's credits lower ``prim_ready`` until the
table has caught up.

2. Pipeline
===========

Latency is counted in core clock edges, from the edge that loads the input
register (edge 0) to the edge that writes the tile-state table (edge L). The
requirement is L of at most 12, equal for every table, because a flush
relies on that equality in place of ordering tags. The pipeline below gives
L = 10 for all tables. The stages are listed by edge in the following table.

====  ===================  ===================================================
Edge  Unit                 Work
====  ===================  ===================================================
0     ``bin_prim_in``      input register at the west edge
1     ``bin_prim_in``      transit pair, primitive FIFO (bypassed when it
                           holds fewer words than the free transit places)
2     ``bin_walker``       box clamped to the screen, window range
3     ``bin_walker``       windows of at most two primitives assigned to lanes
4     ``bin_lane``         edge functions at the window origin
5     ``bin_lane``         16 tile tests, hit bits sorted by bank and table
6     ``bin_issue``        credit check, launch registers of the lane bus
7     ``bin_bank_in``      partition port registers
8     ``bin_compact``      prefix sum over the lanes, append FIFO write
9     ``bin_tile_state``   FIFO head to the state read address
10    ``bin_tile_state``   state read, run compare, state write
====  ===================  ===================================================

The count is the same for all banks because each passes the same registers.
The two spare edges are kept for repeater registers in case the floorplan
needs them, and any that are added must be added for all banks alike.

The append event for a write at edge L is carried by a bank register loaded
at edge L + 1, a ``bin_perf`` register at L + 2 and the east output register
at L + 3. ``perf_append`` therefore rises at edge L + 3 in all tables.

3. Units
========

Each unit is one module, in a file named after it. The units are listed in
the following table.

==========================  =====  ============================================
Unit                        Level  Function
==========================  =====  ============================================
``bin_prim_in``             top    input register, 32-word primitive FIFO
                                   with two read ports, transit pair,
                                   registered ``prim_ready``
``bin_walker``              top    box clamp of both transit words, up to two
                                   words taken in a cycle, windows in raster
                                   order, lanes filled from the head primitive
                                   and then the next, flush kept in order
``bin_lane``                top    edge functions at the 16 tiles of a window,
                                   box test, 16 hit bits
``bin_issue``               top    16 table credit counters, lane bus launch
                                   registers, one copy for each column
``bin_chunk_merge``         top    one stage under each column, merging its two
                                   banks with the stream from the west, marker
                                   alignment, tile number
``bin_perf``                top    append events at a fixed depth
``bin_regs``                top    AHB-Lite slave and registers on
                                   ``fabric_clk``
``bin_cfg_sync``            top    configuration and status crossings
``bin_reset``               top    core reset synchronizer, scan bypass, reset
                                   pipeline to the banks
``bin_bank_in``             bank   port registers
``bin_compact``             bank   prefix sum of the hits of each table into
                                   its 16-entry append FIFO, in lane order
``bin_tile_state``          bank   state read-modify-write with same-row
                                   forwarding, flush sweep, clearing sweep
``bin_list``                bank   entry writes, held write and half reads on
                                   the four list SRAMs of each table
``bin_chunk_queue``         bank   half read grants, chunk stage and chunk FIFO
                                   shared by both tables, marker
``bin_state_ram``           bank   wrapper of ``fakeregfile_128x64``
``bin_list_ram``            bank   wrapper of ``fakeram_256x64``
``bin_clock_gate``          both   wrapper of ``ICGx1_ASAP7_75t_R``
``bin_sync``                both   two-flop synchronizer, no reset
==========================  =====  ============================================

The walker fills the lanes in submission order. A lane word holds windows of
at most two primitives, the head primitive and the one behind it. A
primitive with more windows than ``LANES`` takes several cycles, and one
with no window takes no lane but is consumed in order. A flush travels alone
in one lane word. The walker takes up to two words in a cycle (section 5.9).

A lane carries a 50-bit reference (window column 4 bits, window row 3 bits,
index 27 bits, draw 16 bits) and one hit bit for each table of each bank.
Every bank receives all references and its ``2 * LANES`` hit bits, 417 wires
at 8 lanes with the flush bit.

The lane launch register of ``bin_issue`` is replicated once per column, and
each copy drives the two banks of its column. Synthesis keeps the copies
apart.

4. Memories
===========

Each bank holds ten macros. Both macros have a typical timing view only, so
their arcs carry a 10% derate and any figure that rests on them is an
estimate. The memories are listed in the following table.

================  ======================  ========  ===============  ==============================
Memory            Macro                   Per bank  Size (um)        Organization
================  ======================  ========  ===============  ==============================
tile-state table  ``fakeregfile_128x64``  2         8.36 x 33.60     1R1W, one per table, one
                                                                     64-bit word per row
list SRAM         ``fakeram_256x64``      8         16.72 x 42.00    1RW, four per table
================  ======================  ========  ===============  ==============================

A state word holds the fields below, from the top bit down. The cleared word
is all zeros, which is an empty row with no open run.

==============  =====  =========================================================
Field           Bits   Meaning
==============  =====  =========================================================
tail            3      next free entry slot of eight
open            1      a run is open
draw            16     draw ID of the open run
next index      27     index that extends the open run
count           17     primitives in the open run
==============  =====  =========================================================

The open run keeps its next index (the first index plus the count) in place
of its first index, so the run compare is a plain equality and no adder sits
in the state loop. The first index is formed on the list write path as the
next index minus the count.

Entry slot s (0 to 7) of row r is held in list SRAM ``s mod 4`` of the
table, at address ``{r, s div 4}``. Slots 0 to 3 form the first half and
slots 4 to 7 the second. The four entries of a half therefore lie at one
address in the four SRAMs of the table. The entry format is that of the
interface specification, section 4.1.

The stock simulation models of the two macros do not serve. The register
file model has single-port pins that differ from the LEF and Liberty, and
both models OR a write into the old word. Each wrapper therefore has a
separate model with the pins of the macro, plain writes and synchronous
reads. A read and a write of one address at one edge return the old word.
The models hold unknown data until written, and they are named under their
macros in the sign-off configuration.

5. Operation
============

5.1 Appends and runs
--------------------

An append reads the state of its row. The open run is extended when its draw
ID equals the append's, the append's index equals the next index, and the
count is below ``MAX_COUNT``. The count is then incremented. Otherwise an
open run is closed by writing its entry at the tail slot, the tail advances,
and a new run opens with a count of 1. In both cases the new next index is
the append's index plus one (modulo 2^27), formed before the read and
carried with the read address.

A run whose count has reached ``MAX_COUNT`` stays open and is closed by the
next append to its row, or by the flush. It is never extended.

The loop from the macro's read data through the equality compare and the
17-bit increment to the write data must close in one cycle. At SS it has 909
ps less 27 ps of uncertainty, about 240 ps of derated macro read and about
55 ps of setup, which leaves about 587 ps of logic. Entry formation and
chunk assembly stay outside the loop, after the write register.

5.2 Same-row forwarding
-----------------------

The new state is also held in a write register. An append to the same row in
the next cycle takes its state from that register and not from the macro,
because the macro returns the old word when one row is read and written at
one edge. An append two or more cycles later reads the macro, which by then
holds the new word, so one register is enough.

5.3 Chunks and the list port
----------------------------

The four list SRAMs of a table are separate 1RW macros, and each takes one
operation in a cycle: a read, or the write of one entry. A closing append
writes one entry into one SRAM. A half read reads places 0 to ``last`` of
one half, each from its own SRAM at the address ``{row, half}``. A table
takes one closing append in every cycle, on every stream, while the bank's
chunk port keeps up. It holds its issue only while a half read of its own
waits, and at a flush (section 5.5). A read waits when the chunk queue has
no place for it, which follows from ``chunk_ready`` low, or when the other
table of the bank has the turn. Behind such a wait, later reads of the
table also wait until the entries held in the meantime are written.

The stages behind the state write are given in the following table, for a
step issued in cycle i (cycle i runs from edge i to edge i + 1). For the
first append of a primitive without contention, i is 8 and the state write
is edge 10 of section 2.

============  ==============  ==================================================
Cycle         Stage           Work
============  ==============  ==================================================
i             issue           FIFO head popped, state read address taken at
                              edge i + 1
i + 1         update          state read, run compare, state write and the
                              close register at edge i + 2
i + 2         close           entry write at edge i + 3, or into the held write
                              register (rule 3 below); a half read to be made
                              enters the read queue at edge i + 3
i + 3         held write      the held entry written at edge i + 4
i + 3 or      half read       the read queue's head, made at the end of the
later                         first cycle in which it may be made
read + 1      chunk           the words read and the forwarded one into the
                              chunk queue at the next edge
============  ==============  ==================================================

A half is read when a closing append writes its fourth entry, or at the
flush sweep when it holds at least one entry. A read carries its row, its
half and ``last``, the place of its newest entry. Its words leave one cycle
after the read as a 256-bit chunk, with entry j of the half in bits
``[64j+63:64j]``. Places above ``last`` are sent as all zeros, whatever the
SRAM holds, so entries of an earlier frame never leave, and their SRAMs are
not read. The chunk carries ``chunk_row = {window row, table, window
column}``, and the merge stage adds the bank number to form ``chunk_tile``
as the interface specification gives in section 11.

Each SRAM serves one of the following in a cycle, in this order of
priority:

1. the half read being made, for its places at and below ``last``, except
   a place whose entry is in the held write register;
2. the held write;
3. the close stage's entry write, when neither 1 nor 2 takes its SRAM and
   no held entry is written in the cycle. Otherwise the entry goes into
   the held write register.

The read queue's head is made as a read when it is granted a place in the
chunk queue and either the held write register is empty or the held entry
belongs to the head's half (equal SRAM address). In the second case the
held entry is forwarded: it is copied into the chunk stage at the read's
edge and is written into its SRAM at the same edge. Every other entry of a
chunk is read from its SRAM, so every list SRAM feeds the chunk path.

The four SRAMs of a table share one write bus, which is why the close
stage's entry waits whenever a held entry is written, even into another
SRAM.

One held write register is enough. An entry is held only in its close
cycle, so a held entry closed in the cycle before. In the next cycle the
read being made, if any, is either the read of that same close, whose
``last`` is the held entry's place and which forwards it, or no read,
because an older read in the queue is not made while another half's entry
is held. The held entry's SRAM is therefore always free in the cycle after
its close, and it is written then. At most one entry can enter the
register in a cycle, so it never holds two.

A table issues no append and no sweep row in a cycle at whose end a read
that was in its read queue at the start of the cycle is still there. A read
that enters the queue at the end of a cycle does not count in that cycle.
When a read first waits, the update and close stages hold at most two more
steps, so the read queue holds at most three reads. A tile writes into the same half again only after four more
closed runs of its own, so no entry write reaches a half whose read waits,
and a held entry is never one that a waiting read needs.

The list operations of each kind of step are given in the following table.
Appends that extend a run need none.

==================================  ==========================================
Step                                List operations
==================================  ==========================================
append that extends a run           none
append that closes a run            one entry write
append that closes a run and        entry write, then half read of places 0
fills a half                        to 3
sweep row of a tile used in the     entry write of the open run at place p,
frame                               then half read of places 0 to p
sweep row of an unused tile         none
==================================  ==========================================

Every append leaves its row's run open, so each tile used in a frame has an
open run when the sweep reaches it. With the writer ready, only one table
of the bank sending chunks, and the bank's chunk port taken at every edge
(section 5.6), every read is made in the cycle after its close, and a table
takes one step per cycle on every sequence: closing
appends in one tile, half fills in different tiles back to back, a wave of
fills over all 128 rows, and sweep rows of used tiles back to back. The
append latency of section 2 is then exactly 10 edges in every table, fills
included.

The two tables of a bank share one chunk stage and one chunk queue of
three entries, and the bank makes at most one half read in a cycle,
because its chunk port sends at most one chunk in a cycle. A read takes
one place when it is made and keeps it through the chunk stage and the
queue until its chunk leaves on ``chunk_valid`` and ``chunk_ready``. The
places in use are the queue's entries and the chunk stage. A table asks
for a read when the head of its read queue may be made apart from room,
that is, when no held entry of another half stands in its way. A read is
made only when a place is left for it. When both tables ask in one cycle,
the table that made the bank's last read goes first, table 0 after a reset.
A table that loses the turn holds its issue and empties its pipeline, so
passing the turn at every cycle would cost both tables cycles. Chunks of one table keep their
order, because reads are made in queue order. The chunk stage masks no
place. The queue keeps the place flags of each chunk and sends the places
above ``last`` as zeros.

With one table sending a chunk in each cycle, a read finds one place in
the chunk stage and one chunk at the queue's head, so the third place takes
it. With ``chunk_ready`` low the queue fills with three entries (chunks, or
chunks and the marker), reads wait, and the tables then issue nothing
until an entry leaves.

The buffers of the list port and their bounds are given in the following
table.

=======================  =====  ==============================================
Buffer                   Depth  Why no stream overflows it
=======================  =====  ==============================================
held write register,     1      written in the cycle after its close, see above
per table
read queue, per table    3      issue held while a read waits, two steps
                                behind it
chunk stage, per bank    1      one read in a cycle
chunk queue, per bank    3      a read is made only with a place left
append FIFO, per table   16     one credit per place (section 5.4)
=======================  =====  ==============================================

5.4 Credits and back-pressure
-----------------------------

Each table has 16 credits, one for each place in its append FIFO, and
``bin_issue`` keeps a counter of them for each of the 16 tables. The
counters start at zero after a core reset. A lane hit takes one credit of
its table, and ``bin_issue`` holds a lane word until each table that it hits
has credits for all its hits in that word (up to ``LANES`` in one table). A
flush takes one credit in each of the 16 tables and is held until all of
them have one.

The credit of an append returns when the append leaves the FIFO. The credit
of a flush returns when the bank's marker is queued (section 5.5). The bank
drives ``credit_return`` from registers, and ``bin_issue`` registers it
again at its input before counting.

When a half read waits for room in the chunk queue, its table stops
popping its FIFO (section 5.3), so credits stop returning, ``bin_issue``
holds, the lanes and the walker hold, and ``prim_ready`` falls once the
input FIFO is full. Nothing is dropped.

5.5 Flush sweep and bank marker
-------------------------------

A flush is an input word with ``prim_data[255]`` set (interface
specification, section 3.4). It follows the last lane word of its frame to
all banks with the same latency, so no ordering tag is needed. It puts one
flush token into the append FIFO of each table of the bank.

When a table pops the token it sweeps its 128 rows. For each row it reads
the state, closes an open run by writing its entry, sends the current half
as a chunk if it holds any entry, and writes the cleared word. The unused
places of that half are sent as all zeros, with the valid bit low. The sweep
stalls while a half read waits (section 5.3).

A table has ended its sweep when its last row has been issued. When both
tables have ended their sweeps, and neither table has a step in its update
stage, a half read in its close stage, its read queue or its chunk stage,
the bank queues one marker (``chunk_marker`` with zero data) behind all
chunks of both sweeps, when the chunk queue has an entry free. A table
that has ended its sweep pops nothing more until the marker is queued.
Without that rule a table with little to sweep would pop the next frame's
appends and queue their chunks ahead of the marker, while the other table
was still sending chunks of the frame. The flush credit of each table
returns when the marker is queued.

Primitives of the next frame may enter during a flush. They wait in the
append FIFOs and are binned into the next frame.

5.6 Marker alignment
--------------------

The merge chain has one stage under each column, chained from west to east.
Each stage has three inputs: the stream from the stage to its west and the
two banks of its column (bank c and bank c + 4). The westmost stage has no
west input. A stage takes one chunk or marker in a cycle while its east
buffer has room, and it raises the ready of the input that it takes in the
same cycle, so a bank that is the only input with a chunk, in its stage and
in every stage east of it, is taken at every edge while ``chunk_ready`` is
high. A stage that has taken a marker on one input takes nothing more
from that input until each of its inputs has given one. It then sends a
single marker east and starts the next frame. Between inputs the stage
arbitrates round robin, and the chunks of one input keep their order.

The marker of the last stage leaves as ``chunk_last``. It therefore follows
every chunk of its frame and precedes every chunk of the next, as the
interface specification requires in section 4.3. The top counts these
markers, and the count reaches ``STATUS.FRAMES`` through the status crossing
(section 5.8).

Every stage boundary is registered in both directions, with a two-entry
buffer on the east side, because the chain spans about 400 um at 1.1 GHz.
The output registers of the last stage drive the chunk port from the east
end of the spine.

5.7 Clearing sweep after reset
------------------------------

After a core reset each table writes the cleared word to its 128 rows. The
clearing sweep reads nothing and sends no chunk, marker or event, because
the macros hold unknown words at power-up and stale ones after a reset in
mid-traffic. When it ends, the table returns its 16 initial credits on
``credit_return``.

5.8 Configuration and status crossings
--------------------------------------

The register map and its fields are those of the interface specification,
section 6.2. The screen size crosses from the fabric clock to the core clock
in a four-phase handshake, and the status crosses back in a second one.
The core reset returns the core side of both handshakes to idle, and the
fabric reset the fabric side of the configuration handshake. The
synchronizer stages take no reset, so that they keep tracking the far side
while their own side is in reset.

The fabric side of the configuration crossing has a dirty flag (set by a
write that selects byte 0 or 1 of ``SCREEN``, cleared by the fabric reset),
a holding register and the request. The holding register takes no reset and
loads only while the handshake is idle, so its value is stable whenever the
request is high. A transfer starts when the dirty flag or the core's need for a
configuration is seen and the synchronized acknowledge is low. It loads the
holding register, raises the request and clears the dirty flag. The request
falls when the acknowledge is seen high, and the handshake is idle again
once the acknowledge is seen low.

The core side captures the holding register into a pending register when it
sees the request. It applies the pending value only when no frame is open,
that is, when the walker has passed the last flush taken and no word has
been taken since (interface specification, section 6.3). At that point it
loads the walker's configuration and raises the acknowledge. If the request
falls before the value is applied, a fabric reset has aborted the transfer,
and the core drops the pending value. The acknowledge falls when the request
is seen low.

A core reset sets a core-side level, "need configuration", which the first
applied value clears. It crosses to the fabric side through a synchronizer,
and there it starts a replay of the current ``SCREEN`` value.
``STATUS.CFG_BUSY`` reads 1 while the dirty flag is set, a transfer is in
progress or the need level is seen, so it stays high from a write until the
value is in force in the core.

The status handshake carries the marker count. A core holding register loads
it while the handshake is idle, and the fabric side captures it into
``STATUS.FRAMES``. ``CORE_RESET`` and ``CORE_READY`` cross as levels through
synchronizers, each taken from a single core register. On the fabric side
the handshake has only the request's synchronizer, whose output is the
acknowledge, and the two copies, so the transfers go on through a fabric
reset. Only the fabric reset clears ``FRAMES``. Across a core reset it keeps
the last copy from before the reset until the first copy after the release,
which holds zero.

The same transfer carries the two stall counts of ``STALLS``. The top
registers each stalled edge in a one-bit flag (``input_stall``,
``writer_stall``) and counts it at the next edge in a 16-bit counter
(``input_stalls``, ``writer_stalls``), as ``marker_sent`` does for the
marker count, so the counters' adders stay off the port paths. The
flags and counters are cleared by ``core_rst_sync_n`` and by nothing else.
A 32-bit core holding register (``stalls_hold``) loads at the same edges as
``status_hold``. The fabric copy (``status_stalls``) loads in every cycle in
which the synchronized request is high, as ``status_frames`` does, but it
takes no reset, so the fabric reset leaves ``STALLS`` as it is. The holding
register keeps its value while the core is in reset. Its first load after
the release is at the first edge out of reset and takes the cleared counts,
because at the minimum reset length the acknowledge has fallen on the core
side by then. It falls within about 8.7 ns of the first edge in reset,
which is at least 15 core cycles (13.6 ns) before the first edge out of it.

``input_stall`` samples ``prim_valid`` and ``writer_stall`` samples
``chunk_ready``, so the two flags are port registers of the west and east
edges, as ``marker_sent`` already is at the east edge. Their paths from the
pins come under the port budgets of section 8.3, and their clock arrivals
under the spread of port registers of section 9. The counters and the
holding register are ordinary core registers.

The lag of the counts is derived in the following table for the worst
case, in which the load at E + 1 just misses a stall at edge E. The table
takes no delay on the crossings, so each synchronizer passes a change
within two cycles of its receiving clock.

================================================  ====  ======
Step                                              Core  Fabric
================================================  ====  ======
load at E + 1, the last to miss a stall at E      1
that load's request seen on the fabric side             2
acknowledge seen on the core side, request falls  3
fall seen on the fabric side                            2
acknowledge's fall seen, next load                3
new request seen on the fabric side                     2
copy taken into ``status_stalls``                       1
total                                             7     7
================================================  ====  ======

A read whose address phase is sampled at the copy's edge or before it still
misses the stall. The flag adds no cycle to the figure of ``FRAMES``,
because ``marker_sent`` registers the marker in the same way.

The bound of 8 core and 7 fabric cycles (24.77 ns) in the interface
specification does not come from adding a delay to each pass. Each of the
five passes can take up to 909 ps, the maximum delay of the crossings, and
added pass by pass that would be 4.5 ns against the one core cycle that the
bound keeps over the table. The bound holds because the passes are not
independent. Each starts on an edge of the clock that received the one
before it, so a pass and its return together take a whole number of cycles
of the clock that starts them, and each wait for a receiving edge is set by
the phase between the clocks, which does not move within a transfer. A later
arrival never makes a later edge earlier, so the worst case has 909 ps on
every pass. Worked through at every phase of the two clocks at their
functional periods, that case takes the copy 24.32 ns after the stalled
edge, 0.45 ns inside the bound. A first stage that misses a change at its
edge takes it at the next one, as if the change had arrived just after that
edge, so a miss adds only the width of that window. The margin rests on the
stated periods. With ``fabric_clk`` at 2.2 ns or 2.8 ns the same case
exceeds 8 core and 7 fabric cycles.

The core is ready when every table has returned its 16 initial credits and a
configuration has been applied since the core reset. ``prim_ready`` rises
only then. The clearing sweep and the replay run side by side.

Each crossing, and the asynchronous ``core_rst_n`` input, is timed with a
maximum delay of one core period (0.909 ns) and no hold check. The
constraints set it from each clock to the other in both modes, so it takes
in every path between the clocks, the 32 paths from ``stalls_hold`` to
``status_stalls`` among them. A holding register is sampled only after its
request has passed two synchronizer stages, more than one receiving cycle
after launch, so data held to that bound has settled by then.

5.9 Primitive FIFO and walker
-----------------------------

The input stage passes words to the walker through a transit pair of
registers, the first and second transit words, which are the oldest two
words not yet taken. The second is valid only with the first. Behind them
the primitive FIFO holds 32 words in flip-flops. Consecutive entries
alternate between an even and an odd bank of 16, so the two oldest words
always lie one in each bank, and each bank has one read port. A register
names the bank of the oldest word and steers the two bank outputs to the
two transit places. The one-hot read selects of both banks and the FIFO's
empty and single-entry flags are registers too, because they select 246
bits spread along the spine.

The walker has two slots. The head slot holds the primitive being walked,
and the next slot holds the primitive behind it, whose windows join the
head's lane word once the head ends. The walker clamps both transit words to
the screen in every cycle. The slots take words by the following rules.

====================================================  =======================
Condition in the cycle                                Words taken
====================================================  =======================
head ends, next slot empty or ending in the same      head takes the first,
cycle                                                 next takes the second
head ends, next slot does not end                     next moves to the head
                                                      and takes the first
head does not end, next slot empty                    next takes the first
head does not end, next slot full                     none
issue stage holds the walker, or a new screen size    none
applied at this edge
====================================================  =======================

The head ends on a flush, on a primitive with no window, or on a primitive
whose last windows go into this lane word. The next slot ends only when it
joins the head's lane word with its last windows. It joins only behind a
head primitive that ends, and only with a primitive, never a flush, so a
flush taken as the second word waits in the next slot until the head ends,
then moves to the head and leaves alone in its lane word. The second word is taken only together with the first, so the
walker never skips a word. Two words are taken whenever both slots end in
a cycle, so a stream of primitives of up to four windows each is taken at
two words per cycle.

After the walker's take, the transit pair keeps two, one or no words. A kept
second word moves to the first place. The free places are refilled in order
from the FIFO's oldest entries and then from the input register, so the
FIFO pops zero, one or two words. The input register bypasses the FIFO when
the FIFO holds fewer words than the free places, and is pushed otherwise.
A word alone in the unit thus reaches the first transit place at edge 1 and
a slot at edge 2, and L stays 10 for every table.

``prim_ready`` follows the rule of interface section 3.1 with the depth of
32: the FIFO's count, plus one for a word in the input register, must leave
room for the word that may be taken at the edge after next. It does not
count the transit pair, so ``prim_ready`` can fall one word early but the
FIFO never overflows.

A core reset empties the transit pair, the FIFO and both slots. The
payload registers take no reset, because their valid flags do.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Both run at 200 MHz in scan
shift. The clocks and their periods in each mode are given in the following
table.

==============  ==============  =============  ==============
Clock           Port            Mode ``func``  Mode ``shift``
==============  ==============  =============  ==============
``core_clk``    ``core_clk``    0.909 ns       5.0 ns
``fabric_clk``  ``fabric_clk``  2.5 ns         5.0 ns
==============  ==============  =============  ==============

Every clock in both modes carries 27 ps of setup and 8 ps of hold
uncertainty, with a 5% derate early and late on cells and nets. The slow
corner is SS at 0.63 V and 100 C. Timing is signed off at the SS, TT and FF
corners. Cells come from the RVT and LVT libraries, and SLVT cells, if
timing needs them, must stay at or below 32% of the cells.

6.2 Core reset
--------------

``core_rst_n`` may be asserted at any time. Both its assertion and its
release pass the two-stage synchronizer of ``bin_reset``, and every core
register takes the synchronized reset synchronously. Counted from the fall
of ``core_rst_n``, the synchronizer's output falls at the second
``core_clk`` edge (the third when the first stage misses the fall), and the
next edge is the first at which the core is held in reset. ``prim_ready``
is the input stage's ready register, and ``chunk_valid`` the last merge
stage's valid register, each ANDed with that output. Both change only at
clock edges and are low from the first edge in reset until after the
release, as the interface specification requires in section 8.1. The banks
take the same reset through two further registers, the same for all banks.

A core reset alone clears the input FIFO, walker, lanes, credits, banks,
merge chain and the core side of both crossings. Everything in flight is
discarded, and nothing is sent and no event is raised because of the reset.
The AHB registers keep their values, and ``STATUS.CORE_RESET`` reads 1.
``FRAMES`` and ``STALLS`` keep a copy from before the reset until the first
copy after the release (section 5.8). After the release the tables clear
their rows, the credits return, the configuration is replayed, and
``prim_ready`` rises (section 5.8).

The minimum length is 16 core cycles with the clock running. The
synchronizer and the bank pipeline take four edges, after which one edge in
reset clears the registers. The other cycles keep the reset longer than five
fabric cycles (16 core cycles are 14.5 ns), so that the fabric side always
sees ``STATUS.CORE_RESET``.

6.3 Fabric reset
----------------

``ahb_hresetn`` is synchronous to ``fabric_clk``, as AHB-Lite requires, and
``bin_regs`` takes it directly as a synchronous reset. An address phase
while it is low is not taken. The first access after its release is served.

A fabric reset alone returns ``SCREEN`` to its reset value, clears
``FRAMES`` and returns the fabric side of the configuration crossing to
idle. The status crossing has no fabric-side state apart from its
synchronizers and copies, so its transfers go on through the reset, and
``CORE_RESET``, ``CORE_READY`` and ``STALLS`` keep following the core.
Binning goes on with the configuration that the core last applied. A value
that the core has captured but not applied when the request falls is
dropped. Note that ``SCREEN`` then reads its reset value while the core may
use another, with ``CFG_BUSY`` low, until software writes it again.

The minimum length is 4 fabric cycles. One edge clears the register block.
The whole reset, 10 ns, keeps the request low for far longer than the two
core stages that sample it, so the core always sees the request fall and
applies the abort rule.

6.4 Both resets
---------------

The two resets may overlap in any way, and each side behaves as above. After
both releases the core requests the registers' value, because its need level
stays set until a value is applied.

7. Design for test
==================

Scan is mux-D with the ASAP7 scan flop ``SDFHx1``, which has no asynchronous
reset and only an inverted output. Every scanned register therefore takes a
synchronous reset, and a chain may invert its data. The chain order and
inversions are listed with the netlist.

The chains are listed in the following table. No chain mixes clock domains.

==========  ===============  ==========
Chains      Domain           Placed in
==========  ===============  ==========
2b, 2b+1    ``core_clk``     bank b
16, 17      ``core_clk``     top
18          ``fabric_clk``   top
==========  ===============  ==========

The RTL declares the scan ports, with the scan outputs tied low and the scan
inputs unread. The layout swaps the flops for scan flops after the floorplan
and stitches each chain by location after a first global placement. A chain
must not end on the first stage of a synchronizer, because sign-off would
then read the chain as a crossing. ``scan_en`` gets a buffer tree.

Every clock gate takes ``scan_en`` on its test enable, so it is open during
shift. ``scan_mode`` holds ``core_rst_sync_n`` and ``bank_rst_n`` inactive,
so a shift does not disturb the core reset. In functional operation
``scan_en`` and ``scan_mode`` are held at 0, and equivalence is proved with
``scan_en`` at 0.

Shift runs at 200 MHz on both clocks, with all ports timed at 1.0 ns in and
out against the 5.0 ns period.

8. Floorplan
============

The figures in this section follow from the estimates and are set again from
the first synthesis. Utilization is taken as the area of macros and cells
over the outline area, as the derivation below uses it.

8.1 Partition
-------------

A partition holds 6,180 um2 of macros (eight list SRAMs of 702.2 um2 and two
state tables of 280.9 um2). The plan's 3,700 um2 of cells gave about
16,000 um2 at 62% utilization. The first synthesis gave 2,094 um2 of cells,
which grow with the scan flops, taps and room kept for repair. The height is
set by a column of four list SRAMs with their gaps, on whole rows
(169.02 um), and the width gave 62% utilization (84.24 um). The outline was
frozen at RTL freeze at 84.24 x 169.02 um (14,238 um2) and stands in the
partition's settings. The floorplan stops when the netlist's estimate
exceeds 63% of it. The routed partition of run 008 fills 62.4% of it with
cells, taps and macros.

The partition is laid out as given in the following table.

================  ================================================================
Item              Placement
================  ================================================================
outline           84.24 x 169.02 um, frozen at RTL freeze, port edge south
list SRAMs        two columns of four, flush with the west and east edges, pin
                  edges facing the logic (west column mirrored), table 0 west
                  and table 1 east
state tables      beside their list columns at mid-height
logic             the middle strip, about 45 um wide
pins              south edge on M5, lane pins central, clock pin at the centre
routing           M1 to M6
================  ================================================================

The partition has 696 pins. At two M5 tracks (96 nm) per pin they take about
67 um of the 84.24 um south edge.

8.2 Die, spine and channels
---------------------------

The eight partitions stand in two rows of four. The top row is placed R0,
with its port edge facing south, and the bottom row MX, facing north, so
both port edges face the spine between the rows. The spine holds all the
top's logic and all east-west buses.

The spine height comes from the busiest cut, just west of the centre. The
nets that cross it are listed in the following table.

==========================  =====  ===========================================
Bus                         Nets   Made of
==========================  =====  ===========================================
primitive stream            258    ``prim_data``, valid and ready
western lane buses          465    400 reference, 64 hit and 1 flush bits
chunk chain                 270    data, tile, valid, ready and last
credits and events          16     ``credit_return`` and ``perf_append``
total                       1,009
==========================  =====  ===========================================

The lane bus reaches the western launch registers as one bus because each
column's copy of the launch register is placed under its column. Copies
placed at the centre would put two full buses on this cut, about 1,410 nets.
A 60 um spine has 1,250 M4 tracks and 937 M6 tracks, of which three
quarters, about 1,640, are taken as usable, and the cut uses 62% of them. A
40 um spine would give about 1,094 and be short.

The die then follows from the outline, as shown in the following table.

==============  ====================================  ===============
Dimension       Made of                               Size
==============  ====================================  ===============
width           6 + 4 x 84.24 + 3 x 12 + 6 um         384.96 um
height          6 + 169.02 + 60 + 169.02 + 6 um       410.04 um
aspect          410.04 / 384.96                       1.07
==============  ====================================  ===============

These are the sizes frozen at RTL freeze. The plan's estimate was a 95 um
wide partition and a 428 x 409 um die.

The columns stand 12 um apart, the widest plain channel allowed, and the die
margin is 6 um. The middle channel lies under the middle of the north edge
and carries the 88 AHB and ``fabric_clk`` nets to the register block at the
centre of the spine. The aspect limit of 1.5:1 applies to the die.

Along the spine, the input stage sits at the west end, the walker, lanes and
``bin_issue`` at the centre, one merge stage under each column, and the
output stage at the east end. The top routes on M1 to M7 and crosses the
partitions on M7. Its power straps are on M8 and M9.

8.3 Top pins
------------

The pins of the top are placed by edge as given in the following table.

=================  ===================================  =====  ================================
Edge               Ports                                Pins   Position
=================  ===================================  =====  ================================
southwest corner   ``core_clk``, ``core_rst_n``         2      beside the GPU clock controller
west               ``prim_*``                           258    at the height of the spine
east               ``chunk_*``, ``perf_append``         286    at the height of the spine
north              ``ahb_*``, ``fabric_clk``            88     middle of the edge
south              ``scan_*``                           40     along the edge
=================  ===================================  =====  ================================

The port budgets of the top are the outside share of each port path, as
input and output delays. They count from the mean clock arrival at the port
registers (section 9) and are given in the following table.

=================  ==========  ===========  ===========  ==========================
Group              Clock       Input (ps)   Output (ps)  Neighbour
=================  ==========  ===========  ===========  ==========================
primitive input    core_clk    410          410          setup unit, abutting
chunk output       core_clk    455          455          memory writer
events             core_clk    --           455          memory writer side
configuration      fabric_clk  1,000        1,000        AHB-Lite fabric
scan, shift mode   both        1,000        1,000        tester, at 5 ns
=================  ==========  ===========  ===========  ==========================

``core_rst_n`` has no budget, because it is asynchronous, and is bounded by
one core period to its synchronizer.

9. Clock tree
=============

The core clock root is at the southwest corner. Its trunk runs north along
the west margin to the spine and then east along the spine to the eight
partition clock pins and the top's registers. The farthest register is about
790 um from the root, so the trunk runs on M6 and M7 with low-threshold
buffers.

The tree must meet the limits in the following table at every corner.

==================================  ======
Item                                Limit
==================================  ======
insertion delay, root to register   650 ps
skew inside a partition             60 ps
skew across the hierarchy           120 ps
port registers about their mean     30 ps
==================================  ======

The top's tree balances its own registers against the internal latency of
each partition. Port budgets count from the mean clock arrival at the port
registers, so insertion delay does not enter them. The west and east port
registers are about 400 um apart, and their spread about that mean is what
the last limit holds. The stall flags ``input_stall`` and ``writer_stall``
(section 5.8) are port registers of the west and east edges and count in
that spread.

Hold is exposed between neighbours of different tree depth, chiefly the lane
bus from a launch register to a bank's port registers and the chunk path
from a bank to its merge stage. Flat timing at the fast corner checks these
paths.

The fabric clock enters with the AHB pins at the north edge and clocks only
the register block and the fabric side of the crossings, at the centre of
the spine.

10. Power
=========

The static IR-drop limit is 3% of the supply on each rail. Because the drop
inside a partition adds to that of the top, the limit is shared as 1.0%
inside a partition, from its M6 supply pins to its cells and macros, and
2.0% in the top, from its M9 straps to the partition pins and its own
cells. At the typical supply of 0.70 V these are 7 mV and 14 mV.

The macro power estimates are given in the following table.

======================  ========  ==========  ==============
Macro                   Each      Per bank    Eight banks
======================  ========  ==========  ==============
``fakeram_256x64``      1.5 mW    12.0 mW     96.0 mW
``fakeregfile_128x64``  1.8 mW    3.6 mW      28.8 mW
total                             15.6 mW     124.8 mW
======================  ========  ==========  ==============

The partition grid has M1 rails, M5 and M6 straps, and supply pins on M6.
The top's supply pins are its M9 straps, and its grid steps down through M8
and M7 to the partition pins. The top's share is measured with each M9 strap
held at the supply over its whole length, so the drop along M9 from the
GPU's bumps to the straps is not included and must be budgeted at the GPU
level. Fed only at bumps on a 43.2 um array, VDD and VSS in a checkerboard
on the nearest strap of each net, the top's drop is 3.56% of the supply on
VDD and 17.2% on VSS, whose worst cell is the clock root buffer at the
southwest corner, below the array's first row (run 014c).

The top's IR-drop analysis loads each partition instance with the total
power of that partition from its own sign-off run, cells and SRAMs, on the
top's workload, applied at its M6 supply pins. The sign-off command does
this by default for a hardened block. The top's run must show that load on
each of the eight instances, and a run that shows the partitions drawing
only the macro estimates, or nothing, does not count.

11. Partition port budgets
==========================

One partition serves all eight places, so its port budgets must hold for the
worst of the eight. Each partition path is cut at the partition pin between
a top register and a bank register, and the budgets are derived from the
top's timing as follows.

1. Both levels count from the mean clock arrival at their port registers,
   and the skew between the two levels, at most 120 ps, is kept in the
   margin of each side.
2. The first split gives each side half of the period less uncertainty,
   (909 - 27) / 2 = 441 ps.
3. After the first placement of the top, with the partition timed by its
   placed Liberty view, the worst arrival at each input pin and the
   earliest required time at each output pin are read over the eight
   instances.
4. An input delay is that arrival plus a margin, and an output delay is the
   period less that required time plus a margin. The partition must close
   with what is left.
5. Minimum delays are zero, so that hold is checked at both levels.
6. Flat timing with extracted parasitics across both levels confirms the
   split. A path that fails flat but passes at both levels moves the split.

The budgets are given in the following table.

============  ==============================  ====  ========================  ==============  ==============
Group         Ports                           Dir   Top end                   Input (ps)      Output (ps)
============  ==============================  ====  ========================  ==============  ==============
lane bus      ``lane_ref``, ``lane_hit``,     in    launch register of the    set from the
              ``lane_flush``                        column                    constraints
chunk ready   ``chunk_ready``                 in    merge stage of the        set from the
                                                    column                    constraints
reset         ``core_rst_n``                  in    bank reset pipeline       set from the
                                                                              constraints
chunk out     ``chunk_valid``,                out   merge stage of the                        set from the
              ``chunk_data``, ``chunk_row``,        column                                    constraints
              ``chunk_marker``
credits       ``credit_return``               out   input register of                         set from the
                                                    ``bin_issue``                             constraints
events        ``perf_append``                 out   ``bin_perf`` register                     set from the
                                                                                              constraints
scan          ``scan_*`` in mode ``shift``    both  chain neighbours          1000            1000
============  ==============================  ====  ========================  ==============  ==============

``core_rst_n`` is synchronous at the partition and is timed as an ordinary
input.

12. Verification
================

12.1 Testbench
--------------

The self-checking testbench drives ``neverset_bin`` at its ports only and is
written from the interface specification. It tests ``bin_bank`` where it
stands, in all eight copies. It runs on the RTL, on the synthesized and
final netlists from random start states, and in the four-state simulator.
The areas that its runs cover are listed in the following table.

====================  =========================================================
Area                  Cases
====================  =========================================================
sustained workload    several frames of a stated mix averaging under four tiles,
                      with large boxes, index runs and draw changes, source
                      always valid and writer always ready, drawn at seeds 1
                      to 16 and, with the box sizes scaled so that the
                      average lies between 3.8 and 4.0 tiles, at four more
                      seeds; every draw at one primitive per cycle
burst                 a hold of the walker behind a flush sweep, then
                      primitives of one window each and, taken from 28
                      edges after the first edge with ``prim_ready`` high,
                      a burst 248 windows above the lanes' capacity
                      (section 1.3) with ``prim_ready`` high throughout,
                      among them a mixed burst with primitives of five
                      windows, and the named burst of
                      249 windows with ``prim_ready`` low for exactly one
                      cycle, which ``INPUT_STALLS`` counts. The hits of the
                      burst and of the words around it leave every table
                      with credits
latency               single primitives alone in the pipe, covering all 16
                      tables and window positions
review cases          each covering test of the *Neverset-BIN design review*
list port             closing appends in one tile, back-to-back half fills and
                      a fill wave over all 128 rows of a table at one primitive
                      per cycle and with ``chunk_ready`` held low, latency
                      behind half fills
resets                each reset alone and in mid-traffic at its minimum
                      length, both together and overlapping, from a random
                      start state, the fabric reset in each cycle of a
                      configuration transfer, an access in the first cycle
                      after each reset, and the core reset at several phases
                      with a word offered and ``prim_ready`` high, with
                      nothing taken or sent from the first edge in reset and
                      the held word taken first after the release
flush                 back-to-back flushes of empty frames under output stall,
                      a flush with every table full and ``chunk_ready`` low
random                random traffic with random ``chunk_ready``
                      back-pressure, at two seeds
configuration         the registers, byte writes, unmapped addresses, smaller
                      screens, boxes at and beyond the screen edge, empty boxes
stall counts          the cases of the following table
====================  =========================================================

The stall count cases are listed in the following table. Each ``STALLS``
read is checked against the reference model (section 12.2) and against the
reset outcomes of the interface specification, section 6.2.

=======================  ===================================================
Case                     Stimulus and check
=======================  ===================================================
``stalls_writer_hold``   ``chunk_ready`` held low for N = 1, 4, 16 and 1,000
                         cycles with a chunk offered: ``WRITER_STALLS`` adds
                         exactly N
``stalls_input_hold``    a hold of ``prim_ready`` with a word offered:
                         ``INPUT_STALLS`` adds exactly the held edges
``stalls_idle``          each port held with its valid low: neither count
                         moves
``stalls_wrap``          ``chunk_ready`` held low with a word offered in
                         every cycle until both fields have wrapped, with a
                         read in every fabric cycle across each wrap
``stalls_copy``          a read in every fabric cycle while both counts
                         move: no read mixes two copies
``stalls_lag``           every read of the other cases held to the lag
                         bound, on the RTL and on the final netlist with its
                         delays
``stalls_core_reset``    a core reset alone in mid-count, with ``STATUS``
                         and ``STALLS`` read in alternate cycles from the
                         reset on: a copy from before the reset until the
                         first copy after the release, and every read after
                         ``CORE_READY`` reads 1 a count since the release
``stalls_core_release``  ``prim_valid`` raised before ``core_rst_n`` rises,
                         with ``core_rst_n`` changed away from the clock
                         edges: ``INPUT_STALLS`` adds P - 3 (interface
                         specification, section 6.2)
``stalls_fabric_reset``  fabric resets of 4 and 40 cycles with
                         ``chunk_ready`` held low and a stall in the first
                         cycle after the release: ``STALLS`` read in each of
                         the first 12 cycles after the release returns the
                         running count, and ``FRAMES`` zero until its first
                         copy
``stalls_both_resets``   both resets together and overlapping at their
                         minimum lengths from a random start state, each
                         released last in turn, with ``STALLS`` read in each
                         of the first 12 cycles after the later release
``stalls_status_cycle``  a core reset asserted in each core cycle of one
                         status transfer, each checked as in
                         ``stalls_core_reset``
``stalls_reset_value``   both resets with no word offered: ``STALLS`` reads
                         zero once ``CORE_READY`` reads 1
``stalls_scan``          a scan shift of random data, then a core reset with
                         ``scan_mode`` low and no word offered: ``STALLS``
                         reads zero from the first copy after the release,
                         also in the four-state simulator
``id_version``           ``ID`` reads 0x4E42_0208
=======================  ===================================================

The workload run prints ``FIGURE prims_per_cycle``, the primitives taken per
cycle over its steady window, and gives the activity for power. The draws
of the sustained workload print ``FIGURE min_workload_prims_per_cycle``,
the lowest rate of any draw, which must be at least 1.0, and ``FIGURE
max_workload_tiles_per_prim``, the highest average of any draw, which must
be below 4.0. The sign-off configuration holds both figures as goals. A draw
below one primitive per cycle is printed as a miss and fails the goal, while
its run goes on checking the lists, ``STATUS`` and ``STALLS``, so that the
coverage and mutant checks stay judged. The latency
run takes L from ``perf_append`` as the interface specification defines it
in section 5, and prints ``FIGURE append_latency`` (the largest L) and
``FIGURE append_latency_spread`` (largest less smallest over the 16 tables).
Their limits are given in sections 1.3 and 2. The list port cases print
``FIGURE closing_prims_per_cycle``, ``FIGURE fill_prims_per_cycle`` and
``FIGURE wave_prims_per_cycle``, each at least 1.0, and ``FIGURE
append_latency_after_fill``, which must be 10 in every table (section 5.3).

12.2 Reference model
--------------------

The reference model works at the transaction level. From the accepted
primitives and flushes and the screen size in force for each frame, it
computes the runs and chunks of each tile, the marker order and the append
count of each table. The monitor checks the exact chunk sequence of each
tile, every chunk of a frame before its marker and after the previous one,
one marker per flush, and the ``perf_append`` counts. After a core reset in
mid-traffic the model drops its state, and the bench checks only that
nothing appears from the reset and that later traffic is binned correctly.

The model also counts the stalled edges at both stream ports by the rule of
the interface specification, section 6.2, and restarts both counts at the
first edge that can be counted after each core reset. Let C(t) be the
model's count of one field over the stalled edges before time t since that
edge (zero before it), R the time of the edge that samples a read's address
phase, and D the lag of 8 core and 7 fabric cycles. A value V read from
that field must satisfy (C(R) - V) mod 2^16 <= (C(R) - C(R - D)) mod 2^16.
A read with R between the fall of ``core_rst_n`` and D after its rise may
also return a copy taken before the reset, as the interface specification
gives in section 6.2.

12.3 Protocol models
--------------------

Two Murphi models check the append protocol at the smallest size at which
requests collide. The message model covers lane words, credits, flushes,
chunks, bank markers and marker alignment, and treats any message that a
state does not expect as an error. It shows the early pop of section 5.5
failing without the rule and passing with it. The state pipeline model runs
one table cycle by cycle, with its append FIFO, forwarding, list writes,
the held write register, chunk reads and both sweeps, and only the stalls
and bypasses that this document states. The bank's other table stands
beside it as an environment that asks for the bank's read and takes chunk
queue places. Both check ownership, data, order and deadlock.
``make model`` runs them outside CI, each within five minutes. Their sizes,
what they leave out and what they found are recorded with the models, and
each counterexample becomes a bench case.

12.4 Sign-off and project checks
--------------------------------

The sign-off command checks the bench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing, layout, power, IR drop, DRC and LVS
at both levels. Mutants count from the first landing whose bench passes, and
coverage from RTL freeze.

The project's own scripts cover what the command does not measure. They are
listed in the following table.

====================  =========================================================
Check                 Pass condition
====================  =========================================================
four-state reset run  a short four-state simulation in which no control output
                      is unknown after reset
scan shift run        a pattern shifted through each of the 19 chains arrives
                      at its output after the chain length, with the listed
                      inversions
flat timing           setup and hold of both levels together, with each level's
                      final netlist and extracted parasitics, in both modes at
                      the slow and fast corners
clock tree            insertion delay to every register and skew within the
                      limits of section 9, on the flat routed design at the
                      slow and fast corners. Skew is the spread of the flops'
                      clock arrivals inside each partition and over all core
                      flops, which is stricter than pairwise skew. Clock gates
                      sit one level up the tree and count for insertion only
targets               partition utilization, die aspect, plain channels, SLVT
                      share per level and over the design, and total placed
                      cells, on the final layouts
floorplan             utilization, channels, aspect, macro orientation,
                      keep-outs, pin sides, chains and routing layers as
                      section 8 gives
====================  =========================================================

A check that cannot run fails.

13. Open decisions
==================

The following points were left open by the plan. Those marked as set at the
first synthesis will be filled in then.

* ``LANES``, the cell counts, the partition outline and the die are set at
  the first synthesis.
* The partition port budgets of section 11 are set from the top's
  constraints.
* The two spare pipeline edges are used only if the floorplan needs
  repeater registers on the lane bus.
* The partition outline of 84.24 x 169.02 um has an aspect of 2.01:1. The
  1.5:1 limit is read as applying to the die, which is 384.96 x 410.04 um
  (1.07:1).
* Utilization is read as macros and cells over the outline, as section 8.1
  uses it. Cells alone over the area left by the macros would be 38%.
* The top's IR-drop figure holds each M9 strap at the supply over its whole
  length. The drop along M9 from the GPU's bumps is left to the GPU's budget
  (section 10).
* Whether synchronizer stages are scanned is left to the stitching, within
  the rule of section 7.
* No memory test is planned. The macros are not on the scan chains.
