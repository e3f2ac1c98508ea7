..
   ===========================================================================
   011-release.rst
   Recording run and release run of release 1.1
   ===========================================================================

=============================================
Run 011: release 1.1
=============================================

1. Change
=========

Release 1.0 took one list operation per cycle in each table, so a table
that closed a run in every cycle took four appends in five cycles, and the
append latency rose to 12 after a half fill. Release 1.1 rewrites the list
port (design specification, section 5.3): the four SRAMs of a table work
independently, an entry whose SRAM is busy waits one cycle in a held write
register and is forwarded to the read of its own half, half reads are made
in the cycle after their close, and the bank makes one read per cycle into
a chunk queue of three entries. The rewrite was reviewed before its RTL
(design review, findings 25 to 31).

The first RTL, with a write bus per SRAM, a forward register per table and
two reads per cycle into the queue, placed the partition at 63.43%, above
the 63% that the frozen outline allows. Sharing the write bus of the four
SRAMs, loading the held and forwarded entries in every cycle without an
enable, taking the forwarded entry and the place masking into the shared
chunk stage and queue, and one read per bank per cycle brought it to
62.52%, below release 1.0's 2,051 um2 of synthesized cells (2,033 um2).

2. Runs
=======

The recording run ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 0e4b712 whose build folder began empty, in 88 minutes on
6 cores beside other runs: SIGNOFF PASS at both levels, and the flat timing,
clock and target checks passed. Its figures went into ``signoff.csv`` in
commit 73b81e1, the release candidate. That checkout stood outside the
project's parent folder, so its lock check was not applicable; the release
run checked the lock.

The release run ran ``make signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` on a clean checkout of commit 73b81e1, beside the
project's parent folder, whose build folder began empty. Synthesis, both
layouts, views, sign-off and the hand-off took 92 minutes on 7 cores. Both
GDS files equal the recording run's byte for byte, and every figure of the
record check matched. Its verdicts are the following.

.. code-block:: text

   SIGNOFF PASS bin_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS neverset_bin: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The flat timing, clock and target checks gave the following lines, and
each of them rejected its bad input.

.. code-block:: text

   PASS flat_setup_func_SS: worst setup slack 21.58 ps, 0 violating endpoints
   PASS flat_hold_func_FF: worst hold slack 12.69 ps, 0 violating endpoints
   PASS flat_hold_shift_FF: worst hold slack 5.07 ps, 0 violating endpoints
   PASS clock_insertion_SS: core_clk insertion 516.8 ps, limit 650 ps
   PASS clock_skew_bank_SS: core_clk skew in the worst bank 13.3 ps, limit 60 ps
   PASS clock_skew_hierarchy_SS: core_clk skew across the hierarchy 50.1 ps, limit 120 ps
   PASS target_utilization: bank 62.52% of its 84.240 x 169.020 um outline, target 62 +- 1
   PASS target_total_cells: 196151 logic cells, 69983 in the top and 15771 in
        each of 8 banks, target 196500 within 176850 to 216150
   TARGETS PASS utilization, aspect, channels, slvt, cells

``make handoff`` wrote 24 files for the two levels. Each level's
stand-alone constraints read cleanly in a plain timer in both modes, and
the bad constraints failed on four items.

The cell count moved by less than a tenth from the planned size, so section
1.2 of the design specification keeps it and gives the new count.

The figures of release 1.1 and release 1.0 are given in the following
table. Those of 1.0 are from run 010.

=============================================  ===================  ===================
Figure                                         1.1 (run 011)        1.0 (run 010)
=============================================  ===================  ===================
Partition setup slack at SS                    +39.9 ps             +24.1 ps
Partition hold slack at FF                     +12.6 ps             +12.2 ps
Top setup slack at SS                          +20.1 ps             +28.4 ps
Top hold slack at FF                           +7.1 ps (shift)      +11.8 ps
Flat setup slack, func at SS                   +21.6 ps             +9.0 ps
Flat hold slack, func at FF                    +12.7 ps             +11.8 ps
Flat hold slack, shift at FF                   +5.1 ps              +11.8 ps
Insertion delay at SS (FF)                     517 ps (331 ps)      553 ps (354 ps)
Skew, partition and hierarchy, at SS           13.3 ps, 50.1 ps     24.5 ps, 81.0 ps
Power on the workload at TT, partition         55.9 mW              55.4 mW
Power on the workload at TT, whole design      471.0 mW             468.3 mW
IR drop, partition and top                     0.64%, 1.22%         0.64%, 1.21%
Partition placed logic cells                   15,771               15,703
Partition cell area, synthesized               2,033 um2            2,051 um2
Partition utilization of its outline           62.52%               62.37%
Top placed logic cells                         69,983               72,021
Closing appends in one tile                    1.000 per cycle      0.800 per cycle
Half fills in different tiles                  1.000 per cycle      0.51 (bench of 1.1)
Fill wave over 128 rows                        1.000 per cycle      0.50 (bench of 1.1)
Append latency after fills, every table        10                   12
Workload                                       1.000 per cycle      1.000 per cycle
Mutants, partition, all and control            29/30, 18/20         28/30, 20/20
Mutants, top, all and control                  30/30, 19/20         30/30, 16/20
Coverage, partition and top (lines)            100%, 99.7%          100%, 99.7%
=============================================  ===================  ===================

The 1.0 figures of the fill and wave cases come from the bench of 1.1 run
on the list port of 1.0, since those cases are new. Hold at the top is
tighter in shift mode (+7.1 ps) than in 1.0; the top's func hold at FF is
+13.3 ps.

3. Mutant survivors
===================

The survivors of run 011 and the reason for each are listed below. Each
assertion named was seen to fire on its mutant applied by hand.

* Partition, cleared-word bit (bit 26 of the cleared word). The next index
  of a word is read only when its run is open, and the cleared word has no
  open run. The assertion in ``bin_tile_state`` that a row read without an
  open run holds the cleared word shows the mutated field reaches no output.
* Partition, direct write beside a read (``!read_use[j]`` stuck at 1). The
  entry is then also written at the address being read, into the half whose
  words are read out in that cycle and never read again before they are
  rewritten, and the macro returns the old word on a write, as its own
  model does. No port shows it. The assertion in ``bin_list`` that an SRAM
  taken by a read is not written fires on it, and the pipeline model's
  variant ``no_held_register`` fails on two operations in one cycle.
* Partition, the push place of a full read queue (the compare for the last
  place inverted). The queue holds three reads only right after the last
  push behind a wait, and no push follows until a read is made (design
  specification, section 5.3), so the mutated case is never reached. The
  assertion that no read is pushed while three wait was added after this
  release (it fired on a copy with the issue hold moved to three reads).
* Top, credit compare after reset. All 16 credit counters move in step
  until the initial credits are back, because every table runs the same
  clearing and credit steps after a reset of at least the minimum length.
  The assertion in ``bin_issue`` that every counter equals table 0's until
  then fired on a two-cycle reset in mid-traffic.

The survivors of release 1.0 were handled as follows: the contest and the
turn moved to the read grant of the chunk queue, where the bench catches
them and the new case ``turn_keeps`` catches the turn update; the hold's
one-read test and the read queue's bypass are gone with the old port.

4. DRC with other draws
=======================

The DRC deck samples the windows of a die of more than 36 windows of
10 um: 36 of the partition's 153, and 328 of the top's 1,638. ``make
drc-seeds`` runs the check again with other draws, each into its own
folder. The draws ran on the build of the working checkout, whose two GDS
files equal the release run's byte for byte (same SHA-256), beside the
release run. Their verdicts are given in the following table.

================  ===============  ========  =============================
Level             Seeds            Verdict   Windows checked in each draw
================  ===============  ========  =============================
``bin_bank``      1 to 9           pass      36 of 153
``neverset_bin``  1, 2 and 3       pass      328 of 1,638
``neverset_bin``  4 to 9           not run   --
================  ===============  ========  =============================

Each passing draw ended with SIGNOFF PARTIAL (only ``drc`` asked), with
its drc check passed. Seed 1 of the top ran with the same command into a
folder of its own before the make target existed. A draw of the top took
about 4 core-hours (56 minutes on 4 cores beside other runs), so seeds 4 to
9 of the top did not fit the time of this release and were not run. With
the release's own draw, 4 draws of the top and 10 of the partition passed;
windows that no draw took were not checked.

5. Not checked
==============

The DRC deck ran on sampled windows only, as section 4 gives. The SRAM
timing views are typical only, so the paths and power through them are
estimates. The rate of a table after a stall of ``chunk_ready`` was not
measured (design review, finding 26).
