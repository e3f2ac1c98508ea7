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
     synchronized fabric reset loses the             block. ``prim_ready`` and             ``core_rst_n`` asserted in each
     first write after its release.                  ``chunk_valid`` are each gated with   phase of a primitive transfer, with
     ``core_rst_n`` falling 0.3 ns before            the synchronized core reset, so they  no word taken from the first edge in
     an edge leaves ``prim_ready`` high,             are low from the first edge in        reset, and the word offered then
     so a word is counted as delivered               reset, and ``prim_ready`` stays low   taken first after the release. A
     and dropped. After the release                  until every table has returned its    primitive offered in the first cycle
     ``prim_ready`` rose before the banks            initial credits.                      after the core reset ends.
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

6. Review of the stall counts
=============================

Release 1.2 adds the read-only register ``STALLS`` at 0x00C, which counts
the stalled edges of both stream ports, and moves ``ID`` to version 2. The
change was reviewed against the requirements, the specifications of release
1.1 and the change to the specifications and the RTL alone, without the
rest of the RTL or the testbench. The cases were worked cycle by cycle and
then run in a small event model of the crossing. The model takes the
counters, the holding register and the fabric copy from the patch, and the
handshake, the reset synchronizer and the ``CORE_RESET`` level from the
design specification, because the patch does not show them. It was run with
0 to 909 ps on each crossing, with and without missed synchronizer stages,
and with the status acknowledge either free or held low by the fabric
reset. No read returned fields of two samples, the first copy after every
core release held zero, and away from the fabric reset the lag stayed
within the stated bound. The findings are listed in the following table.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
32   No copy is taken while the fabric     high      No fault in the RTL. The status       Bench cases of the fabric reset at 4
     reset holds the status acknowledge              acknowledge is the output of the      and 40 cycles with ``chunk_ready``
     low, as section 6.3 of the design               request's synchronizer, which takes   held low, and of both resets with
     specification has it (the fabric                no reset, and ``status_stalls``       the fabric reset released last, each
     side of both crossings to idle), yet            takes none either, so copies go on    with a ``STALLS`` read in every one
     section 8.2 of the interface                    through a fabric reset and a read in  of the first 12 cycles after the
     specification says that the first               the first cycle after it returns the  release, checked against the model.
     read after the release returns the              running count with its usual lag.     The four-state run of the power-up
     running count with its lag. In the              The design specification (sections    sequence with the fabric reset
     model the first reads after a fabric            5.8 and 6.3) and the interface        released last.
     reset of 4 cycles were up to 26.5 ns            specification (section 8.2) no
     old, and after one of 40 cycles 111             longer say that the fabric reset
     ns, against 24.77 ns. With both                 returns the fabric side of the
     resets and the fabric reset released            status crossing to idle. ``FRAMES``
     last, the read in the first cycle               reads zero after a fabric reset
     after the release returned the count            until its first copy. After
     from before the core reset (549) and            overlapping resets ``STALLS``
     the next six the zero copy of the               follows the rule of the core reset
     core release, 101 to 114 ns old.                (finding 33), and after power-up it
     After power-up that first read is               is undefined until the first copy
     unknown.                                        after a core release (interface
                                                     specification, section 6.2).
33   ``CORE_RESET`` can read 0 a fabric    high      As proposed, with the rule stated in  Bench case of a core reset alone in
     cycle before the first copy after a             section 6.2 of the interface          mid-count with ``STATUS`` and
     core release lands, because the                 specification for ``FRAMES`` and      ``STALLS`` read in alternate cycles
     level and the request pass separate             ``STALLS``: they are read only once   from the reset on. Every ``STALLS``
     synchronizers. A driver that polls              a ``STATUS`` read whose address       read after ``CORE_READY`` reads 1
     ``STATUS`` until ``CORE_RESET`` is 0            phase follows the rise of             must hold a count since the release,
     and then reads ``STALLS`` got the               ``core_rst_n`` returns                on the RTL and on the final netlist
     count from before the reset (538                ``CORE_READY`` at 1. The RTL ensures  with its delays.
     where 0 was due) in 2 of 300 random             it. The first copy is loaded at the
     core resets with 0 to 150 ps on each            first edge out of reset and is in
     crossing, and in 17 of 300 with up              place within about 12 ns of the
     to 600 ps and missed stages. The                rise, ``CORE_READY`` rises at least
     text times the first copy only from             144 core cycles after the release,
     the rise of ``core_rst_n``, which               and within the 16-cycle minimum
     software cannot see.                            reset a ``CORE_READY`` of 1 from
                                                     before the reset has fallen at the
                                                     fabric side. ``CORE_RESET`` can read
                                                     0 up to two fabric cycles before the
                                                     first copy. No RTL change.
34   The register map gives ``STALLS``     high      No reset value in the register map    Configuration case of the reset
     the reset value 0 by the core reset,            for ``STALLS``, nor for ``STATUS``,   values, which reads ``STALLS`` once
     but it never reads 0 at a reset. It             whose 0x0000_0001 of release 1.1 is   ``CORE_READY`` reads 1 and expects 0
     returns the count from before the               never read either, because            with no stall offered. The scan
     reset through the whole core reset              ``CFG_BUSY`` reads 1 during a core    shift run followed by a core reset
     and for up to 5 fabric cycles after             reset and the status fields follow    and ``STALLS`` reads, in the
     the rise of ``core_rst_n`` (555 in              the core. A table in section 6.2 of   four-state run and on the final
     the model), and an unknown value                the interface specification gives     netlist.
     after power-up until the first copy             ``FRAMES`` and ``STALLS`` at each
     after a core release. A test that               reset. Across a core reset they
     reads every register's reset value              return a copy from before it until
     after both resets fails on it. In               the first copy after the release,
     the scan rule, "the first copy that             which holds zero and is in place
     follows a core reset" takes in the              within the lag of ``STATUS`` after
     copies made during the reset, which             ``core_rst_n`` rises. After power-up
     in the model still held the shifted             or scan shift they are undefined
     value for 3 reads after the release.            until the first copy after the
                                                     release of a core reset taken with
                                                     ``scan_mode`` low.
35   Section 6.2 says that a word offered  high      Write that such a word adds one at    Bench case of a stall in the first
     from the release on adds one at                 every edge from the first edge that   cycle after a core reset, with
     every edge before the first edge                can be counted up to the first edge   ``prim_valid`` raised before
     with ``prim_ready`` high. That                  at which ``prim_ready`` is high,      ``core_rst_n`` rises and changed
     counts the two edges after the rise             that edge not included. Give the      away from the clock edges, checked
     of ``core_rst_n`` at which the core             expected count as P - 3, or P - 4     against P - 3 on the RTL and the
     is still in reset. With                         when the first stage misses the       netlists.
     ``prim_valid`` high throughout and              release, where P is that edge
     ``prim_ready`` high from the 150th              counted from the rise.
     edge after the rise, the patch
     counts 147 (edges 3 to 149), as the
     sentences before it give, while this
     sentence gives 149.
36   ``FRAMES`` reads zero after either    medium    The RTL settles it the other way.     Bench case of a core reset alone in
     reset until the first update, while             ``status_frames`` is cleared by the   mid-count with ``STATUS`` and
     ``STALLS``, which the text says                 fabric reset only, so across a core   ``STALLS`` read in alternate cycles
     crosses in the same transfer, keeps             reset ``FRAMES`` keeps its last copy  through the reset and after it.
     the count from before a core reset              as ``STALLS`` does, and the
     until the first copy after the                  ``FRAMES`` row of release 1.1 ("zero
     release. A ``STATUS`` and a                     after either reset") was wrong. That
     ``STALLS`` read during a core reset             row is corrected, a table in section
     then return values of two different             6.2 of the interface specification
     times, or one of the two rows is                gives both fields at each reset, and
     wrong. The patch does not show the              section 9 adds ``STATUS`` and
     reset of ``status_hold`` that                   ``STALLS`` read one after the other,
     decides it.                                     each returning the copy in place at
                                                     its own address phase.
37   ``input_stall`` and ``writer_stall``  medium    Section 5.8 of the design             Flat timing of the changed top in
     sample ``prim_valid`` and                       specification states that the two     both modes, with the paths from
     ``chunk_ready`` at the ports, so                flags are port registers, as          ``prim_valid`` to ``input_stall``
     they are new port registers. The                ``marker_sent`` already is, under     and from ``chunk_ready`` to
     paths from the west and east pins               the port budgets of section 8.3 and   ``writer_stall``, and the clock tree
     end at them under 410 and 455 ps of             the spread of port registers of       check's spread of the port registers
     input delay, and they join the 30 ps            section 9, and section 9 names them.  with the two flags included.
     spread of the port registers (design            Their places are not prescribed. The
     specification, section 9). Nothing              ECO stage puts each new cell at the
     in the change places them, and a                mean of the cells and pins that it
     flag placed beside its counter at               connects to, and the budgets and the
     the centre of the spine is about 190            spread are what must hold.
     um from the west pin.
38   The 32 paths from ``stalls_hold`` to  medium    No constraint change. Both modes set  Sign-off crossing check of the
     ``status_stalls`` are a new clock               the maximum delay of 909 ps from      changed top, and a timing report
     crossing, but the change does not               each clock to the other, not path by  that lists the 32 paths under the
     give them the maximum delay of one              path, so it already takes in the 32   maximum delay.
     core period that section 5.8 sets               paths from ``stalls_hold`` to
     for each crossing. Unless the                   ``status_stalls``. Section 5.8 says
     constraints name them, nothing holds            so.
     their delay below the two fabric
     cycles that the request takes, which
     a whole copy relies on.
39   The lag table counts each pass as     low       The reason that holds is given in     Bench lag case on the RTL, whose
     two cycles of the receiving clock               section 5.8. A pass and its return    worst lag is 18.9 ns in the model,
     and keeps one core cycle for the                take whole cycles of the clock that   and on the final netlist with its
     delay into the first stage over five            starts them, and a later arrival      delays, both against 8 core and 7
     passes. The crossings are timed to              never makes a later edge earlier, so  fabric cycles.
     0.909 ns each, which allows 4.5 ns              the worst case has 909 ps on every
     over five passes. The bound still               pass. Worked through at every phase
     held in the model (18.9 ns at zero              at the functional periods, it puts
     delay, at most 24.1 ns with 0 to 909            the copy 24.32 ns after the stall,
     ps on each crossing and missed                  0.45 ns inside the bound. The 180 ps
     stages, against 24.77 ns), because              limits were not set, and section 5.8
     the phases of the five passes are               notes that the margin holds only at
     linked, and not for the stated                  the stated periods.
     reason.
40   The model check "between the model's  low       As proposed, with each model count    Bench wrap case with ``chunk_ready``
     count at the lag before the read and            starting at the first edge that can   held low for 65,600 cycles and a
     its count at the read, modulo 2^16"             be counted after a core reset, and    ``STALLS`` read in every fabric
     has no defined result across the                reads around a core reset checked     cycle across the wrap of both
     wrap (a read of 0xFFFE against model            against the reset outcomes instead.   fields.
     counts of 0xFFF0 and 0x0003), nor               The driver's rule is for reads less
     for a stalled edge at exactly the               than 65,500 core cycles (59.5 us)
     lag before the read, which the two              apart, because their copies can lie
     clock periods can bring within 1 ps             up to the lag further apart than the
     of a fabric edge every 10 ns.                   reads.
41   The stall count cases of section      medium    Add these cases to the stall counts   The added bench cases, and the scan
     12.1 leave out cases that the                   row of section 12.1, with the         shift run at the new chain lengths
     requirements ask of every reset.                outcomes that findings 32 to 35 fix.  followed by a core reset.
     These are a ``STALLS`` read in the
     first cycle after each reset ends,
     both resets together and overlapping
     at their minimum lengths from a
     random start state, a core reset in
     each cycle of the status transfer, a
     stall in the first cycle after a
     fabric reset, and scan shift
     followed by a core reset.
===  ====================================  ========  ====================================  ====================================

7. Status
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
stall named in finding 26 is measured since release 1.2 (0.922, 0.906
and 0.828 appends per cycle over the 64 cycles after holds of 1, 4 and 16
cycles, run 012a) and has no limit. Findings 30 and 31 are also
covered by the pipeline model (``make model``), whose results are in the
model's notes.

The findings of section 6 were settled against the released RTL and its
patched copy, and none of them needs an RTL change. Findings 37, 38 and 39
are settled by the text. The two flags are port registers under the existing
budgets and spread, the maximum delay between the clocks already covers the
new crossing paths, and the lag bound is now derived with the delays of the
crossings. They are checked by the flat timing, crossing and clock checks of
the changed top, and the bound also by ``stalls_lag``. Findings 32 to 36, 40
and 41 changed the text and need the bench cases that section 12.1 of the
design specification names: ``stalls_fabric_reset`` and
``stalls_both_resets`` (32 and 36), ``stalls_core_reset`` and
``stalls_status_cycle`` (33 and 36), ``stalls_reset_value`` and
``stalls_scan`` (34), ``stalls_core_release`` (35), ``stalls_wrap`` and
``stalls_lag`` (40), and all of these with ``stalls_copy`` for 41. The cases
of the change itself are ``stalls_writer_hold``, ``stalls_input_hold``,
``stalls_idle`` and ``id_version``.

The bench of release 1.2 (runs 012a and 012) held every ``STALLS`` read to
the model within the lag bound and ran ``stalls_writer_hold``,
``stalls_input_hold``, ``stalls_wrap``, ``stalls_core_reset`` and
``id_version``, with the other cases in part or not at all. The bench that
followed it (run 012b, ``test=stalls +seed=2`` on the patched RTL and on the
synthesized and routed netlists of the same changed top) adds
``stalls_copy``, ``stalls_core_release``, ``stalls_fabric_reset``,
``stalls_status_cycle``, ``stalls_both_resets``, ``stalls_reset_value``,
``stalls_scan`` and ``stalls_lag`` as cases of their own, and all pass. Each
of seven faulty copies of the patched RTL failed it. Five cases differ from
the table of section 12.1 in ways that record 012, section 8, lists, so
findings 32, 33, 34, 36 and 40 are covered in part.

8. Review of the two-word take
==============================

Release 1.3 lets the walker take two primitive words in a cycle and
deepens the primitive FIFO to 32 words. The change was reviewed against the
requirements, the specifications of release 1.2 and the change to them and
to ``bin_prim_in``, ``bin_walker`` and ``neverset_bin`` alone, without the
rest of the RTL or the testbench. The cases of the take were worked cycle by
cycle and then run in a small model of the two changed units under Verilator
5.046, with the project's clock gate model and a driver that raises the
issue stage's hold and the core reset at random, and the screen apply only
when ``walker_at_boundary`` and ``input_empty`` are both high. The driver
checks every word taken and every lane word against the accepted stream and
records ``prim_ready``. Twenty runs of 200,000 cycles, four of them from
random start states, took 2,967,230 words, 960,442 of them as second words,
through 8,729 core resets and 11,262 screen applies without an error. The
figures of section 1.3 were measured in the same model behind a hold of 40
cycles and from steady state, with no hold from the issue stage after it. The findings are listed in the following table.

===  ====================================  ========  ====================================  ====================================
#    Failing case                          Severity  Fix or reason for none                Test or run that covers it
===  ====================================  ========  ====================================  ====================================
42   The burst rule of design              medium    Count only the windows beyond the     Bench case ``burst`` with a mixed
     specification section 1.3 credits a             eighth of each primitive, so that     burst of 31 primitives of 16 windows
     primitive of fewer than eight                   the excess of a burst is the sum of   and 16 of 5 windows (sum 248), with
     windows with the lanes that it                  W - 8 over its primitives of more     ``prim_ready`` high throughout. It
     leaves free. A lane word holds at               than eight windows. State the 248     stayed high in the model with the
     most two primitives, though, and the            windows for that sum in section 1.3   small primitives first, last and
     walker never runs ahead of the                  and in section 10 of the interface    interleaved.
     source. With the FIFO empty, 8                  specification. In the model 400
     primitives of 5 windows and then 17             random mixed bursts with that sum at
     of 24 windows (W - 8k = 248) lowered            248, from steady state and 28 cycles
     ``prim_ready`` for 3 cycles in the              after ``prim_ready`` rises, kept
     model, at every start tried, and 19             ``prim_ready`` high. No RTL change.
     of 200 random mixed bursts at
     W - 8k = 248 lowered it for up to 3
     cycles. The count also drops by 7
     for every one-window primitive of
     the stream ahead of the burst that
     is counted in, while the walker does
     nothing different.
43   The rule that one window more lowers  medium    Keep 248 windows as the bound and     Bench case ``burst`` with these two
     ``prim_ready`` for exactly one cycle            give the one-cycle case as a named    bursts, in which ``INPUT_STALLS``
     does not hold in general. Of 150                burst, 31 primitives of 16 windows    adds 0 and then 1.
     random bursts of primitives of 9 to             followed by one of 9 windows. In the
     128 windows, each 249 windows above             model it lowered ``prim_ready`` for
     capacity, 135 kept ``prim_ready``               exactly one cycle from steady state
     high after a hold and 129 did so                and at each start tried from 27 to
     from steady state. The others                   59 cycles after ``prim_ready``
     lowered it for one cycle. The                   rises, and the 31 primitives alone
     outcome depends on the shape of the             kept it high. No RTL change.
     burst and not on its count alone, so
     a bench that draws its own burst of
     249 windows fails on a correct
     design.
44   Section 10 of the interface           medium    State the conditions at the ports in  Bench case ``burst`` as so
     specification gives the burst and               section 10. Over the burst and the    described. A directed case of the 31
     the recovery without the condition              words around it, no table may         primitives whose windows all hit
     of design specification section 1.3             receive more hits than one for each   table 0, in which ``prim_ready``
     that the hits leave every table with            cycle plus its 16 credits (interface  falls and the reference model finds
     credits, so they cannot be verified             specification, section 11). After a   every append.
     from the interface specification. A             hold, the words that wait in the
     table drains one append a cycle from            FIFO are taken two a cycle, so they
     16 credits. A burst of 31 primitives            may hit the table that held the
     of 16 windows whose every window                walker at most once in two
     hits its tile in table 0 needs at               primitives. Replace the FIFO's fill
     least 496 cycles in that table,                 by the rule that a burst may start
     where the lanes would take 62, so               28 cycles after ``prim_ready``
     ``prim_ready`` falls. A flush sweep             rises. Section 12.1 says how the
     holds the walker only once a table's            ``burst`` case makes its hold and
     credits are spent, and when the                 which tables its waiting words hit.
     sweep ends that table returns one               No RTL change.
     credit a cycle. One-window
     primitives that keep hitting it are
     then taken at one a cycle, and the
     FIFO does not run down. Section 10
     also states the FIFO's fill, which
     no port shows.
45   The change doubles the primitive      medium    Place the FIFO with both read ports   Global route of the changed top
     stream between the input stage at               and the transit pair beside the       without overflow, with the
     the west end of the spine and the               walker, so that only the input        congestion at that cut kept in the
     walker at its centre (design                    register's word crosses the cut as    run record.
     specification, section 8.2). The                in release 1.2, and state it in
     spine was sized from the cut just               section 8.2 with the cells that this
     west of the centre, where 258 nets              adds at the centre. The input
     of the stream were counted among                register and ``prim_ready`` stay at
     1,009. The second transit word with             the west edge. Otherwise derive the
     its flush, valid and ready adds                 spine again from about 1,257 nets.
     about 248 nets, which brings the cut            No RTL change.
     to about 1,257 nets. That is 77% of
     the 1,640 usable tracks, against the
     62% that the spine was sized for.
     Section 8.2 is not changed.
46   The recovery figures are one cycle    low       No fault, because the stated 30 and   Bench case ``burst``, which starts
     longer than measured. With the last             28 cycles are safe by one. They       its burst 28 cycles after
     stalled edge at H, ``prim_ready``               match the unit holding one waiting    ``prim_ready`` rises.
     rose at H + 2, the FIFO was empty               word again, which section 1.3 can
     from H + 29 (27 cycles after the                give in place of the empty FIFO.
     rise) and the transit pair held one
     word again from H + 30. A burst 248
     windows above capacity whose first
     word was accepted 27 cycles after
     the rise kept ``prim_ready`` high,
     and one at 26 cycles lowered it for
     one cycle.
47   Section 5.9 says that a slot ends     low       Say that the head ends on a flush,    Directed bench case of a primitive
     when it holds a flush. By the first             on a primitive with no window or on   of 20 windows taken with a flush as
     row of its table the head would then            its last windows, that the next slot  the second word and a primitive of
     take the first word beside a flush              ends only when it joins the head's    the next frame behind it, checked by
     in the next slot, and the flush                 lane word with its last windows, and  the reference model.
     would be lost. The RTL never ends a             that a flush in the next slot moves
     next slot that holds a flush, as the            to the head once the head ends. The
     text after the table says. That text            RTL needs no change. In the model
     also says that a flush taken as the             57,053 flushes taken as second words
     second word moves to the head in the            kept their order.
     next cycle, but it waits while the
     head's primitive has more than eight
     windows left.
48   Section 5.9 keeps the read selects    low       None unless timing fails. A pointer   Sign-off timing of the changed top
     and flags in registers because they             to the older transit place would      at SS, with the paths from ``stall``
     steer 246 bits along the spine. The             then let a kept word stay where it    to both transit words and to the
     input selects of both transit words             is. The older place, once freed,      next slot's payload reported.
     (``shift_up``, ``keep_one``) and of             always loads the FIFO head or the
     the next slot's payload now come                input register under registered
     from the take, which depends on                 flags, and only the younger place
     ``stall`` from ``bin_issue`` and on             keeps a late select, between the two
     ``b_done``. Release 1.2 had such a              FIFO words.
     late select only on the head slot's
     payload and on the transit clock
     gate. No timing was run, so a
     failure is not shown.
49   The second transit word and the next  low       Open the second transit gate only     Power of the top on the sustained
     slot's payload load in almost every             when a word will be valid there, and  workload's activity, before and
     cycle with nothing to load, because             the next slot's payload gate only     after the change.
     their clock gates open whenever the             when the word that it takes is
     place is free or the head takes a               valid. This is an RTL change in both
     word. On one-window primitives sent             units.
     one a cycle, the two gates were open
     with no word in 2,928 and 2,927 of
     2,997 cycles. That clocks about 600
     flip-flops for nothing, where
     release 1.2 clocked the next slot
     only when it took a word.
50   Section 1.2 still gives the top's     low       Set the planned and measured cells    Synthesis of the changed top and the
     cells with the 16-word FIFO (planned            of the top and of the whole again     project's target check.
     70,900, measured 70,488 in run 012),            from the first synthesis of the
     while its text now explains the size            change, because the target check
     by a 32-word FIFO. By count the                 holds the layout to them within a
     change adds 4,182 flip-flops (16                tenth.
     entries and the second transit word,
     246 bits each), 17 clock gates, a
     second 32-to-1 read multiplexer of
     246 bits, the first one grown from
     16 to 32 inputs, and a second clamp.
     None of it was synthesized.
51   Section 12.1 gives                    low       Give each figure its own limit, at    The sustained workload draws, whose
     ``min_workload_prims_per_cycle`` and            least 1.0 primitive per cycle and     figures the limits check.
     ``max_workload_tiles_per_prim`` with            below 4.0 tiles per primitive.
     one clause, "which must be at least
     1.0 and below 4.0", which reads as
     two limits on the second figure.
52   The cases of the take were worked     none      No fault. By hand and in the model    Random traffic, the resets,
     for a fault in order or in the FIFO:            no word was skipped, duplicated or    configuration and latency cases, and
     a flush as the second word, a screen            reordered, the FIFO held at most 32   the review model's random runs, in
     applied between two words, one word             words and never underflowed, and no   which each case occurred thousands
     in the FIFO, the bypass with the                screen changed inside a frame.        of times.
     FIFO empty and with one word in it              ``walker_at_boundary`` followed the
     and the input register valid, a                 last word taken, also the second. A
     stall in a cycle that would take two            lone word reached the lane word
     words, a core reset in mid-take and             register at edge 3, so L stays 10,
     both slots ending in one cycle.                 and the early fall of ``prim_ready``
                                                     still bounds the FIFO at 32.
53   Scan shift opens every clock gate,    none      No fault. The core reset that must    ``stalls_scan`` followed by random
     so the FIFO entries, both transit               follow a shift with ``scan_mode``     traffic checked by the reference
     words and both slots shift chain                low clears every valid flag, both     model, also in the four-state
     data, and after a shift every flag              one-hot selects, the fill and its     simulator.
     and pointer holds chain data too,               two flags, ``prim_ready``, both slot
     ``read_select1`` included, which                valids, the screen and
     need not then be the rotation of                ``walker_at_boundary``. No payload
     ``read_select``.                                is used while its valid flag is low,
                                                     and each is loaded at the edge that
                                                     sets the flag. Four model runs from
                                                     random start states found no fault.
===  ====================================  ========  ====================================  ====================================

Findings 42, 43, 44, 46, 47, 50 and 51 changed the text of both
specifications. The bench case ``burst`` covers 42 and 43 with the bursts
that they name and with mixed bursts that put 16 primitives of five windows
first, last and between the 31 of 16 windows, all at the stated 28 cycles
after ``prim_ready`` rises. Finding 49 changed the RTL: the second transit
place and the next slot's payload now load only for a valid word, and the
FIFO's entry gates load from registers alone, which also keeps the take out
of the 32 gate enables. For finding 48, sign-off timing of the laid-out top
passes at SS with the late selects in place (run 013). For finding 45 the
FIFO stays where placement puts it. The laid-out top routes without
violations, with 6% of the die above the capacity of detailed routing at
global route and the tightest cell at 121%, near the spine's centre. The
move of the FIFO beside the walker that the finding proposes is not made.
The directed case of finding 47, a primitive of 20 windows with a flush as
the second word, is not in the bench; random traffic and the review's model
cover flushes taken as second words.

After the review the FIFO's two read ports over all 32 entries were replaced
by even and odd banks of 16 with one read port each, to relieve the spine
(design specification, section 5.9). The review's model was run again on
that version (the RTL of run 013). Its recovery and burst figures and its
twenty random runs came out identical to those of the reviewed version,
cycle counts included, with no error. The bench (all runs, on the RTL) and
the four-state, scan shift and equivalence checks of the laid-out top run
on it too.
