..
   ===========================================================================
   README.rst
   Table of the layout and sign-off runs
   ===========================================================================

==========================
Neverset-BIN run table
==========================

Each run that decided something has a record beside this file. The table
gives the stage that each run reached and its main figures, at SS in the
functional mode; slack is the worst setup slack, hold the worst hold slack
at the fast corner, and area the cell area without macros.

=====  ========  ==============  ============  =========  ===========  ========  ========  =====  ==========
Run    Commit    Level           Stage         WNS (ps)   TNS (ps)     Hold      Overflow  DRC    Area (um2)
=====  ========  ==============  ============  =========  ===========  ========  ========  =====  ==========
001    b44bb5c   bin_bank        synthesis     +1.8 est   --           --        --        --     2,094
001    b44bb5c   neverset_bin    synthesis     +2.6 est   --           --        --        --     8,209
002a   8b231cb   bin_bank        placement     +35.1      0            --        0         --     --
002a   8b231cb   neverset_bin    placement     -28.9      -701.5       --        0         --     --
002b   8aa275c   bin_bank        placement     +9.6       0            --        0         --     --
002b   8aa275c   neverset_bin    placement     -10.9      -107.4       --        0         --     --
004a   --        neverset_bin    routed        +1.0       0            +15.5     0         0      --
004b   0aecc33   bin_bank        GDS           +2.6       0            +11.3     1 track   0      --
004b   0aecc33   neverset_bin    GDS           +16.5      0            +14.3     2 tracks  0      --
005    0aecc33   bin_bank        sign-off      -0.98      -0.98        +12.1     --        0      2,756
006    4609b5c   bin_bank        sign-off      +36.6      0            +11.5     2 tracks  0      2,737
007a   4609b5c   neverset_bin    sign-off      +14.7      0            +13.5     --        0      11,005
007b   ee8f581   neverset_bin    sign-off      +22.6      0            +15.2     4 tracks  0      10,905
008    0b17dbe   bin_bank        sign-off      +24.1      0            +12.2     0         0      2,657
008    0b17dbe   neverset_bin    sign-off      +21.2      0            +14.3     0         0      10,842
009    4f1a8d2   neverset_bin    sign-off      +28.4      0            +11.8     0         0      11,009
010    a3cb702   bin_bank        release       +24.1      0            +12.2     0         0      2,657
010    a3cb702   neverset_bin    release       +28.4      0            +11.8     0         0      11,009
011a   0e4b712   bin_bank        sign-off      +39.9      0            +12.6     0         0      2,679
011a   0e4b712   neverset_bin    sign-off      +20.1      0            +7.1      0         0      10,737
011    73b81e1   bin_bank        release       +39.9      0            +12.6     0         0      2,679
011    73b81e1   neverset_bin    release       +20.1      0            +7.1      0         0      10,737
012a   1147d42   bin_bank        sign-off      +39.9      0            +12.6     0         0      2,679
012a   1147d42   neverset_bin    sign-off      +18.8      0            +7.2      --        0      10,809
012    ebcbd9b   bin_bank        release       +39.9      0            +12.6     0         0      2,679
012    ebcbd9b   neverset_bin    release       +18.8      0            +7.2      --        0      10,809
013    1cb21ec   bin_bank        sign-off      +39.9      0            +12.6     0         0      2,679
013    1cb21ec   neverset_bin    not ended     +13.8      0            +7.3      7 tracks  --     --
013b   7e4ee8f   neverset_bin    sign-off      +13.8      0            +7.3      7 tracks  0      13,431
013d   cf1d71b   bin_bank        release       +39.9      0            +12.6     0         0      2,679
014a   2bbc0d9   neverset_bin    GDS           -32.0      -139.1       +13.2     1 track   --     --
014    bc7cf68   bin_bank        sign-off      +39.9      0            +12.6     0         0      2,679
014    bc7cf68   neverset_bin    sign-off      +16.1      0            +9.7      2 tracks  0      13,180
=====  ========  ==============  ============  =========  ===========  ========  ========  =====  ==========

Run 002a placed a bank from which synthesis had removed two list SRAMs
(record 002). Run 004a was built from flow scripts that were still being
written and is not reproducible from a commit; its sign-off items are in
record 004. Run 003 is the bench, coverage and mutant record and has no
layout figures.

Run 005 is the first whole sign-off run of the partition; its record lists
the four failing items.

Run 006 is the partition's sign-off after the chunk queue fix, SIGNOFF OPEN
on the write-only SRAMs alone. Runs 007a and 007b are the top's first two
whole runs: 007a failed on its configuration, the GDS merge and the scan
enable's slews (its router count was 0, but the kit's deck failed on the
misplaced banks of the GDS), and 007b gave SIGNOFF OPEN, open only through the
partition's run. Overflow is that of the last global route before detailed
routing, which then left no violation. Their figures are also in
``signoff.csv``, which the command wrote with ``--record``.

Run 008 is the first pair of whole runs on the list port of the design
specification, section 5.3: SIGNOFF PASS at both levels, with the flat
timing, clock and target checks passing. Its record also gives the CI
failure on the placed top that changed the top's repair price afterwards.

Run 009 judged the top at the raised repair price with ``--record``. Run
010 is the release run of release 1.0, with the release bars, on a clean
checkout: SIGNOFF PASS at both levels, and the flat timing, clock and
target checks passing (record 010).

Runs 011a and 011 are the recording run and the release run of release
1.1, whose list port takes one closing append per table per cycle (record
011). Both gave SIGNOFF PASS at both levels with the same layouts, and the
flat timing, clock and target checks passed. The top's hold figure is that
of the shift mode; in the functional mode it is +13.3 ps.

Runs 012a and 012 are the recording run and the release run of release
1.2, which adds the ``STALLS`` register as a functional change on the
routed top of release 1.1 (record 012). The top's rows are those of the
changed top (``neverset_bin_eco``), whose overflow has no figure because
only the touched nets were routed again. The partition is that of release
1.1, byte for byte.

Run 012b ran the bench, coverage, gatesim and mutant checks of the changed
top with the bench cases added after the release (record 012, section 8).
It has no layout figures.

Run 012c ran the four-state reset check on the patched RTL and on the
synthesized and routed netlists of the changed top (record 012, section 9).
It has no layout figures.

Run 012d ran the bench, coverage, gatesim and mutant checks of the changed
top with the completed stall count cases (record 012, section 10), and run
012e the DRC draws of the changed top with seeds 5 to 9 (record 012,
section 5). Neither has layout figures; the changed top's GDS is that of
run 012. Run 012f recorded the bench figures of the completed cases in
``signoff.csv``.

Run 013 is the recording run of the release 1.3 candidate, which takes two
primitive words per cycle behind a 32-word primitive FIFO (record 013). It
ran on a clean checkout whose build folder began empty. The top's run was
stopped unfinished, so its DRC and cell area have no figure; its slack
passed in both modes. Run 013b is the top's whole run on the same build,
SIGNOFF OPEN on the pending rate goal alone, and run 013c the DRC draws
of the top with seeds 1 to 9 (record 013, section 6). Run 013d is the
partition's release run on the same build (record 013, section 7). None of
them changed the layouts. The top's overflow is that of its last global route
before detailed routing, which then left no violation, and its hold figure
is the lower of its two modes.

Run 014 is the recording run of the core reset change, on a clean checkout
whose build folder began empty (record 014). The top was laid out again,
with its input register beside its pins, and is SIGNOFF OPEN on the pending
rate goal alone; the partition is that of release 1.3 byte for byte. Run
014a is the first layout of the change, whose final stage missed setup on
the input ports and which was not signed off; its figures are those of the
layout flow. Runs 014b are trials of the power and IR checks alone with
feed points on M9, and run 014c is ``make ir-bumps`` on run 014's layout
(record 014, section 4). They have no layout figures.
