..
   ===========================================================================
   010-release.rst
   Recording run and release run of release 1.0
   ===========================================================================

=============================================
Run 010: release 1.0
=============================================

Run 009 judged the top's layout at the raised repair price (commit
750eac1) in a whole run with ``--record``. It gave SIGNOFF PASS with 29
checks and renewed the top's rows of ``signoff.csv``. The partition's layout
is the one of run 008, since none of its inputs changed. The sign-off
command refuses ``--release`` together with ``--record``, so recording and
release are separate runs. The first release attempt failed the partition's
record check on two bench figures that the record did not yet hold
(``bench_append_latency_after_fill`` and ``bench_closing_prims_per_cycle``).
A bench-only run with ``--record`` wrote them, and the release started
again.

Run 010 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of commit a3cb702, and then ``make handoff``. The checkout's build folder
began empty at commit 4f1a8d2, whose build inputs a3cb702 shares (synthesis,
both layouts, views and pictures took 8 minutes on 8 cores), and later
commits changed only documents and the record. The sign-off part took 59
minutes on 8 cores. Its verdicts are the following.

.. code-block:: text

   SIGNOFF PASS bin_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS neverset_bin: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The flat timing, clock and target checks gave the following lines.

.. code-block:: text

   PASS flat_setup_func_SS: worst setup slack 9.02 ps, 0 violating endpoints
   PASS flat_hold_func_FF: worst hold slack 11.75 ps, 0 violating endpoints
   PASS clock_insertion_SS: core_clk insertion 553.2 ps, limit 650 ps
   PASS clock_skew_bank_SS: core_clk skew in the worst bank 24.5 ps, limit 60 ps
   PASS clock_skew_hierarchy_SS: core_clk skew across the hierarchy 81.0 ps, limit 120 ps
   PASS target_total_cells: 197645 logic cells, 72021 in the top and 15703 in
        each of 8 banks, target 196500 within 176850 to 216150
   TARGETS PASS utilization, aspect, channels, slvt, cells

The figures are given in the following table.

=============================================  ==============  ==============
Figure                                         bin_bank        neverset_bin
=============================================  ==============  ==============
Setup slack at SS                              +24.1 ps        +28.4 ps
Hold slack at FF                               +12.2 ps        +11.8 ps
Port register skew at SS                       15.6 ps         13.0 ps
IR drop, worst rail                            0.638%          1.210%
Power on the workload, TT                      55.4 mW         468.3 mW
Cell area without macros                       2,657 um2       11,009 um2
Synthesized cells                              12,287          53,962
Coverage of lines and branches                 100%, 100%      99.7%, 99.6%
Mutants, all and control                       28/30, 20/20    30/30, 16/20
Router and DRC violations                      0, 0            0, 0
=============================================  ==============  ==============

``make handoff`` then wrote the views of both levels and read each level's
constraints alone in a plain timer: 24 files, and both levels' constraints passed every item (read, files, names, unconstrained paths, check_setup), while the bad constraints failed on four.

Not checked here: the DRC deck ran on 328 of the top's 1,638 windows, as
the command samples a top. The SRAM timing views are typical only, so the
paths and power through them are estimates. The bench cases added after the
release candidate (appends on consecutive edges in every table, and the
latency after fills in every table) ran in CI on commit 82b2944, with its
bench, coverage and mutant checks, and not in this run. The release commit
holds them.
