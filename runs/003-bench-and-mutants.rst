..
   ===========================================================================
   003-bench-and-mutants.rst
   Bench, coverage and mutant runs at both levels
   ===========================================================================

=======================================
Run 003: bench, coverage and mutants
=======================================

The sign-off command ran its lock, design, bench, coverage and mutant checks
at both levels (``make mutants``). The partition has no bench of its own and
is tested where it stands, in the top's bench, with its mutants drawn from
its own RTL.

The first round (commit 56a9e0c) passed every check, and left four
survivors at each level. The results of both rounds are given in the
following table.

=====================  ===================  ===================
Figure                 first round          second round
=====================  ===================  ===================
bench runs passing     11 of 11, both       11 of 11, both
coverage               pass, both levels    not rerun
top mutants caught     28 of 30, 18 of 20   30 of 30, 18 of 20
bank mutants caught    26 of 30, 20 of 20   26 of 30, 20 of 20
bench time, Verilator  7.3 s                12.8 s
=====================  ===================  ===================

Two top survivors were real gaps of the bench. A core that skips the
configuration replay after its reset went unseen, because at 400 MHz the
replay ends inside the 144-cycle clearing sweep; a core reset under a slow
fabric clock now shows it. A stuck bit 16 of the state word went unseen,
because the count run sent its primitives back to back, so every append took
its state from the forwarding register; the run now alternates two tiles so
that counts above 65,535 are read from the macro. Both are caught in the
second round.

The six survivors that remain change nothing that the interface
specification defines, as the following table gives.

====  ==============================================  ==============================================
#     Mutant                                          Why no port can show it
====  ==============================================  ==============================================
102   chunk queue, ``one_free`` stuck at 1 in the     only which table gets the last queue place
      last-place contest                              changes, an order between tiles that is free
107   issue, one table's ``credit == 16`` stuck at 1  all 16 tables return their credits at the same
                                                      edge, so the other 15 compares decide alike
14    tile state, sweep row bit 1 inverted            the sweep visits the rows in another order;
                                                      the order of chunks of different tiles is free
18    tile state, next-index bit set in the cleared   the next index is read only while the run is
      word                                            open, and the cleared word is not open
24    chunk queue, last-place priority stuck          grants never exceed the free places; the other
                                                      table waits behind its full append FIFO
28    chunk queue, ``used`` bit inverted in the       the queue behaves as one place shallower under
      one-free compare                                back-pressure, which the specification does not
                                                      bound
====  ==============================================  ==============================================

The bank's count of 26 of 30 sits exactly at the bar. Gate-level simulation
of the bench was not run in this round.

Two of the survivors were taken up again after the list port change
(commit 3312bc3). The design specification now gives the bank's chunk
queue depth of four entries (section 5.3), so survivor 28 is a gap of the
bench, and the case ``flush_queue_depth`` now shows it. Frame N leaves one
new run in each of bank 4's 256 tiles and nothing in bank 0, with
``chunk_ready`` high one cycle in four. Bank 0's merge stage then takes
nothing more from bank 0 until bank 4's marker, while one tile of bank 0
table 0 takes a new run with every word. Four half fills fill the queue,
so exactly 17 appends of that table are written (``perf_append[0]``)
before bank 4 has sent 128 chunks. The mutant, applied by hand, gives 13,
the count of a queue of three.

For survivor 107 the case ``flush_one_table_full`` sends a flush while one
table's append FIFO is full and the other 15 are empty, so that the tables
return credits at different edges. The mutant survives it. The
``credit == 16`` compare only sets the ready flag after a core reset,
which stays set once set (design specification, section 5.8). Every table
clears its 128 rows after the same reset pipeline and then returns its 16
credits, so all 16 counters reach 16 at the same edge, and no sequence at
the ports was found in which the first credits of the tables return at
different edges. The mutant is taken as unobservable at the ports.
