..
   ===========================================================================
   design_review.rst
   Review findings, fixes and covering tests
   ===========================================================================

===============================
Neverset-BIN design review
===============================

The plan of Neverset-BIN was reviewed before any design work, against the
requirements and the plan alone. Each finding below is a case worked through
the plan that shows a fault, or a suspected fault that the case did not
confirm. The plan was then changed as the fix column says, and no
requirement was eased. Later changes to the architecture were reviewed the
same way, and their findings are in sections 2, 4 and 5.

1. Plan review
==============

The findings of the plan review are listed in the following table.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
1    The clearing sweep after reset was    high      The clearing sweep only writes the    Four-state reset simulation, in
     the flush sweep. After power-up or              cleared word to the 128 rows of       which no control output may be
     a core reset in mid-traffic a row               each table. It reads nothing and      unknown after reset. Bench run with
     can read open = 1 and tail = 2, so              sends no chunk, marker or event.      a core reset in mid-traffic and
     the sweep writes an entry and sends             The initial credits return when it    ``chunk_ready`` held low, in which
     a chunk of unknown data, and every              ends.                                 no chunk or marker may appear.
     bank sends a marker that no flush
     asked for. With ``chunk_ready`` low
     the sweep stalls and ``prim_ready``
     never rises.
2    The stock macro models do not         high      Each memory wrapper has a model of    Gate-level simulation of both
     match the macros. The register                  its own with the pins of the macro    levels. A bench case that rewrites
     file's model has single-port pins               and plain writes, named under the     a row with fewer ones than before
     unlike its LEF and Liberty, and                 macro in the sign-off                 and reads it back through a chunk.
     both models OR a write into the old             configuration.
     word, so writing zero clears
     nothing and a netlist simulation of
     the clearing sweep fails.
3    A port could accept a transfer while  high      ``ahb_hresetn`` is taken as a         AHB write and read in the first
     the logic behind it was in reset. A             synchronous reset by the register     cycle after ``ahb_hresetn`` rises.
     synchronized fabric reset loses the             block. The core reset holds           ``core_rst_n`` asserted in each
     first write after its release.                  ``prim_ready`` and ``chunk_valid``    phase of a primitive transfer, with
     ``core_rst_n`` falling 0.3 ns before            low, and ``prim_ready`` stays low     no word taken. A primitive offered
     an edge leaves ``prim_ready`` high,             until every table has returned its    in the first cycle after the core
     so a word is counted as delivered               initial credits.                      reset ends.
     and dropped. After the release
     ``prim_ready`` rose before the banks
     had credits.
4    A flush took no credit. With the      high      A flush takes one credit and one      Flush with every table full and
     writer stalled a table holds 16                 FIFO place in each of the 16          ``chunk_ready`` low. Back-to-back
     appends and no credit, and the                  tables, and is held until all of      flushes of empty frames under
     frame's flush finds no FIFO place.              them have room. Its credit returns    output stall, in which
     Back-to-back flushes of empty                   after the sweep (section 2, case      ``prim_ready`` must fall and no
     frames outrun sweeps of at least                11).                                  marker may be lost.
     128 cycles, nothing backs up to
     ``prim_ready``, a lost flush loses
     a bank marker and ``chunk_last``
     never comes.
5    Chunks of the next frame could        high      A merge stage that has taken a        Bench run of this case, in which
     overtake ``chunk_last``. Frame N                marker on one input takes nothing     every chunk of frame N+1 must
     leaves 256 non-empty halves in bank             more from that input until all its    follow ``chunk_last`` of frame N.
     7 and one in bank 0. Bank 0 ends its            inputs have given one, then passes
     sweep after about 130 cycles, takes             a single marker east.
     five one-tile primitives of frame
     N+1 in tile (0, 0) and sends their
     chunk at about 136 cycles, while
     bank 7 sends its marker after 256.
6    The configuration crossing broke      medium    Four-phase handshakes that either     ``ahb_hresetn`` asserted in each
     under a reset of one side. A fabric             reset returns to idle. The data       cycle of a configuration transfer.
     reset one cycle after a write clears            comes from a holding register that    A core reset alone followed by
     the source register while the core              no reset clears and that loads only   binning, which must use the
     loads it, in about a quarter of the             while the handshake is idle. The      programmed screen size.
     clock phases, so binning runs with a            core asks for the configuration
     word nobody wrote. After a core                 again after each core reset.
     reset alone the core holds reset
     values while the registers read back
     the programmed ones.
7    The next-index adder sat in the       medium    The state word holds the next index   Placed timing of the state loop at
     one-cycle state loop. With the first            in place of the first index, so the   SS in the trial netlist. Bench runs
     index and count stored, a 27-bit add            run compare is an equality and only   of consecutive and interleaved
     stands between read data and                    the 17-bit count increment stays in   appends to one row, forwarded and
     compare. At SS 909 - 27 - 240 (macro            the loop. The first index is formed   from the macro.
     read, derated) - 55 (setup) leaves              on the list write path.
     587 ps for logic, against about 805
     ps for that path.
8    A 40 um spine could not carry the     medium    Spine of 60 um, about 1,640 usable    Global route of the top without
     east-west buses. Just west of the               tracks and 62% use at the worst       overflow. The congestion map is
     centre about 1,009 nets cross                   cut. The die becomes about 428 x      kept with the record of the first
     (primitive stream 258, western lane             409 um, aspect 1.05.                  placed top.
     buses 465, chunk chain 270, credits
     and events 16) against about 1,094
     usable M4 and M6 tracks, where the
     top's logic is densest.
9    East and west port registers seemed   none      No fault. Port budgets count from     Sign-off timing at both levels and
     to miss their budgets behind a                  the mean clock arrival at the port    the port-register items of its
     balanced tree. With about 415 ps of             registers, so insertion delay         clock check.
     insertion an east output seemed to              cancels. The spread of the port
     arrive at 568 ps against 427 ps.                registers about that mean is held
                                                     to 30 ps at every corner.
10   Insertion delay from the southwest    none      Not shown to fail. The trunk runs     The insertion delay and skew script
     corner is tight. The farthest sink    shown     on M6 and M7 with low-threshold       after each clock tree build.
     is about 790 um from the root, and              buffers.
     standard-threshold repeaters give
     550 to 650 ps against 650 ps.
===  ====================================  ========  ====================================  ====================================

2. Review of later changes
==========================

The second review covered the flush, configuration and reset rules as
changed after the plan review. Its cases are listed in the following table.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
11   A bank could send chunks of the next  high      A table that has ended its sweep      Bench case with table 0 of a bank
     frame before its marker. Table 0 of             pops nothing until the bank's         empty and table 1 busy at the
     a bank has no open row and ends its             marker is queued. The flush credit    flush, followed at once by
     sweep early. It pops next-frame                 of each table returns when the        next-frame primitives that close
     appends and queues a chunk while                marker is queued.                     runs in a table-0 tile of that
     table 1 still sends frame-N chunks                                                    bank. The message model, which
     through the shared chunk queue, so                                                    shows the case without the rule.
     the bank marker, and ``chunk_last``,
     follow a chunk of frame N+1.
12   A ``SCREEN`` write could change       medium    The walker takes a new value only     Bench case that writes ``SCREEN``
     primitives taken before it, and                 between frames, as the interface      while frame N waits in the input
     software could not tell when it was             specification gives in section 6.3.   FIFO under ``chunk_ready`` low.
     in force. A write that reached the              ``STATUS.CFG_BUSY`` reads 1 until     Frame N keeps the old size, and a
     core during a frame split the frame             the value is in force.                frame sent after ``CFG_BUSY`` reads
     between two screen sizes.                                                             0 uses the new one.
13   An asynchronous reset assertion       high      Assertion and release of the core     Bench case asserting
     reached running neighbours in                   reset both pass a two-stage           ``core_rst_n`` at a random phase in
     mid-cycle. The asynchronously                   synchronizer, and every core          mid-traffic, with a check sampled
     cleared synchronizer output dropped             register takes a synchronous reset,   just before each edge and one in
     ``prim_ready`` and ``chunk_valid``              so the ports change only at clock     mid-cycle. Nothing is taken or sent
     between edges, so the setup unit and            edges. The minimum core reset is 16   after the reset takes effect.
     the memory writer could sample them             core cycles.
     as they changed.
14   The top's IR-drop analysis had no     medium    Each partition's power from its own   The top's IR-drop run, which must
     stated load for the eight                       sign-off run (cells and SRAMs, on     show that load on each partition
     partitions, so it could pass with               the top's workload) is applied to     instance. Run 007 counts each
     the partitions drawing only the                 its instances at their M6 supply      partition at 55.57 mW.
     macro estimates, or nothing.                    pins. The sign-off command does
                                                     this by default for a hardened
                                                     block.
===  ====================================  ========  ====================================  ====================================

3. Findings from the first implementation
==========================================

Building and testing the trial netlist raised the cases below, which were
reviewed in the same way. They are listed in the following table.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
15   The fourth list SRAM of each table    medium    A chunk is read whole from its four   The partition's rtl check in sign-
     was written and never read. A chunk             SRAMs after its last entry is         off. The pipeline model with the
     took the fourth entry of a half from            written, and entry writes and half    list stage. Bench cases of back-to-
     the write register, so SRAM s mod 4             reads share the table's list port     back half fills, fills under
     = 3 never fed a read. Synthesis                 outside the state loop (section 5.3   chunk_ready low, flushes over stale
     removed 16 of the 80 macros until it            of the design specification,          SRAM words, and a tile filling both
     was told to keep them, and the                  reviewed in section 4). Synthesis is  halves while its first chunk waits.
     partition's rtl check stayed open on            no longer told to keep macros.
     them.
16   A screen size written while frame N   medium    The core applies a new value only     Bench run ``test=review``, which
     waited whole in the input FIFO was              when the walker is between frames     failed before the fix and passes
     applied to frame N. The walker was              and the input stage holds no word,    after it.
     between frames (it had passed frame             as the interface specification now
     N-1's flush), but frame N's words               states in section 6.3.
     had already been taken.
17   ``chunk_ready`` reached the enable    low       The queue forms its write places,     The bank's sign-off timing at SS
     of a chunk-queue entry's clock                  shifts and next fill for both         and FF, and the bench (run 006).
     gate through the slot arithmetic,               answers of the handshake from
     and missed its setup by 0.98 ps at              registers, and ``chunk_ready`` only
     SS in the bank's first sign-off.                selects one at the end.
===  ====================================  ========  ====================================  ====================================

4. Review of the list port
==========================

The list port of section 5.3 of the design specification, in which a chunk
is read whole from its four SRAMs after its last entry is written, was
reviewed before its RTL against the requirements and the changed
specification alone. The cases were worked cycle by cycle. The findings are
listed in the following table. The review also listed points that the
specification left unstated (the room rule of the chunk queue, the turn
after reset, two chunks at one edge, what a waiting read carries, when a
sweep has ended, and the flush token's pop), and section 5.3 now gives them.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
18   With a hold while any read waits,     high      The hold is released when the update  Bench case of back-to-back half
     two appends of one table that fill              stage is empty, because the next      fills followed by a primitive in the
     halves, issued in cycles 8 and 9,               cycle then has no entry write and     same table, with its latency read at
     held the table for three cycles, and            the read is made. A hold lasts at     perf_append. The pipeline model
     a primitive whose append entered the            most two cycles, so L is at most 12,  checks the hold and the queue bound.
     empty FIFO at edge 10 was written at            and the interface specification
     edge 15 (L = 13, above the limit of             states the extra cycles in section
     12).                                            5.
19   A stream of one-tile primitives into  medium    The released hold gives four appends  Sustained workload run of the bench
     one tile, each closing a run, ran at            in five cycles. The specification     (1.000 primitive per cycle). Bench
     four appends in six cycles, so the              now states the sustained rate with    case of a completion in every cycle
     input was paced at 2/3 primitive per            the per-table condition (section      that the list port allows.
     cycle although the boxes averaged               1.3, and section 10 of the interface
     one tile.                                       specification). The sustained
                                                     workload spreads its tiles over the
                                                     tables and is not limited by it.
20   The close stage was placed only as a  medium    The stages from issue to chunk are    Pipeline model, which runs the
     register stage behind the state                 given in a table in section 5.3,      stages cycle by cycle with the queue
     write. Read as loaded one edge                  with the close stage two cycles       bound as an invariant, and the bench
     later, three steps are in flight                after the issue.                      assertion on the queue bound.
     that the hold does not see, and a
     third read overflows the two-place
     queue.
21   The port was said to serve closed     low       Entry writes are made in order in     Pipeline model order check, and the
     runs and halves in the order handed             their close cycles, half reads in     bench assertion that no entry write
     over, and also to give entry writes             order in the first cycles without a   meets a waiting read of its half.
     the port first, which give different            write. An entry write can pass a
     schedules for a fill followed by a              read, but never one of its own half.
     close in another tile.
22   The table of holds gave two cycles    low       The column is replaced by the rule    Pipeline model.
     after a fill, but a fill followed by            and a table of rates for sequences
     an extending append holds one cycle             of steps.
     and two fills in a row hold more.
23   A sweep row with entries and no open  low       The row is removed. Every tile used   None needed. Coverage of the bench
     run cannot occur, because every                 in the frame has an open run when     shows the sweep rows that occur.
     append leaves its run open.                     the sweep reaches it.
24   The chunk queue depth was given as    low       The open decision is removed. The     Bench case that shows the depth at
     four entries and also left open to              queue has four entries (section       the ports under chunk_ready low.
     the RTL, so a verifier could not                5.3).
     rely on it.
===  ====================================  ========  ====================================  ====================================

5. Review of the one-append list port
=====================================

The list port of release 1.0 took one operation in a cycle and held a
table's issue while a half read waited, so a table that closed a run in
every cycle took four appends in five cycles. Section 5.3 of the design
specification was rewritten so that a table takes a closing append in every
cycle: the four SRAMs work independently, an entry whose SRAM is busy waits
one cycle in a held write register and is forwarded to the read of its own
half, and a half read is made in the cycle after its close. The rewritten
section was reviewed before its RTL against the requirements and the
changed specification alone, with the cases worked cycle by cycle and
checked in a small cycle model written from the text. The reviewer found
no lost, duplicated, reordered or stale entry and no buffer overflow in
10,000 random runs, and stopped at the findings below. Findings 18 to 24
concern the port of release 1.0 and are superseded by this one.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
25   The interface specification still     high      Section 5 of the interface            Bench latency run (L = 10 in all
     let a fill in the two cycles before             specification now gives L = 10        16 tables) and the latency after
     an append add one or two cycles (L              whether earlier appends closed runs   fills in every table, whose goal is
     up to 12), against exactly 10 in                or filled halves, and defines the     at most 10 in both sign-off
     section 5.3, and its condition was              absence of contention at the ports:   configurations.
     not visible at the ports. With the              earlier appends written, no other
     other table of the bank running a               table sending chunks, and
     fill wave, a lone append reached                ``chunk_ready`` high.
     L = 15 under that wording.
26   A read that has room waits while a    medium    The bank makes one half read in a     Bench cases of the fill streams with
     held entry of another half is                   cycle, and the table that made the    ``chunk_ready`` held low and then
     written, so one edge of                         last read keeps the turn while it     released, checked by the reference
     ``chunk_ready`` low in a fill wave              asks, so two filling tables no        model. The rate after a wait is not
     held the table's issue for five                 longer hand the turn back and forth.  measured.
     cycles, and two tables filling at               Section 5.3 states that later reads
     once reached 0.86 chunks per cycle              wait behind held entries after a
     with turns that alternate.                      wait, as part of the back-pressure
                                                     hold. The proposed second held entry
                                                     and fourth queue entry were not
                                                     taken, because the partition's
                                                     frozen outline has no room for them.
27   "A cycle after which a read still     medium    The hold is stated on the queue's     Bench rates of the one-tile, fill
     waits" had two readings. Counting a             state: a read that was in the queue   and wave streams, which reading A
     read that has just entered the                  at the start of the cycle and is      would halve, and the latency after
     queue halves the rate of fills and              still there at its end. A read that   fills.
     sweeps and gives L = 11 after a                 enters at the end of the cycle does
     fill.                                           not count.
28   The rates assume that the merge       medium    Section 5.6 states that a stage       Bench rates of the fill and wave
     stage takes a bank's chunk at every             takes one chunk a cycle and raises    streams, measured through the merge
     edge, which section 5.6 did not                 the ready of the input that it takes  chain at the ports.
     say. A bank input with a registered             in the same cycle.
     ready gave 0.51 appends per cycle
     on a fill wave.
29   At a flush, a table that has ended    medium    Stated in section 5.3 as the second   Bench marker-order cases of the
     its sweep holds the next frame's                hold, bounded by the other table's    review (a table with an empty sweep
     appends until the bank's marker is              sweep. The hold keeps every chunk of  and the other with a full one).
     queued, a hold that section 5.3 did             the next frame behind the marker.
     not allow. The other table can take             The frame-tagged relaxation that was
     18 cycles or more.                              proposed was not taken, because it
                                                     changes the marker protocol that the
                                                     message model checks.
30   The turn for the last place had two   low       A table asks when the head of its     Pipeline model, with the other table
     readings: whether a table whose head            queue may be made apart from room,    as an environment that takes the
     read is blocked by a held entry                 and the table that made the last      bank's read.
     asks, and when the turn moves.                  read goes first.
31   The new rates and the latency after   low       Bench cases with ``FIGURE`` lines     The bench cases named, and the
     fills had no bench run, and the                 for the one-tile, fill and wave       pipeline model.
     one-table pipeline model could not              streams, each at least 1.0, and the
     reach the shared chunk queue.                   latency after fills in every table.
                                                     The model takes the other table as
                                                     an environment.
===  ====================================  ========  ====================================  ====================================

6. Status
=========

The bench cases of findings 1 to 7, 11 to 13, 15, 16, 19 and 24 are in the
testbench and pass (``make bench``), and the four-state reset check covers
finding 1. The whole sign-off runs of run 008 cover findings 2 (gate-level
simulation at both levels), 9 and 10 (port registers' skew and the clock
tree), 14 (each partition counted with its own run's power at the top's IR
drop), 15 (the partition's rtl check passes with all ten macros read) and
17. Findings 18 and 20 to 23 concern the list port of release 1.0, which
release 1.1 replaced.

The bench cases of findings 25, 27, 28, 29 and 31 pass in release run 011
at both levels, with the rates of the one-tile, fill and wave streams at
1.000 and the latency after fills at 10 in every table. The rate after a
stall named in finding 26 is not measured. Findings 30 and 31 are also
covered by the pipeline model (``make model``), whose results are in the
model's notes.
