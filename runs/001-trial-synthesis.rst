..
   ===========================================================================
   001-trial-synthesis.rst
   First synthesis of both levels and the lane count
   ===========================================================================

=====================================
Run 001: trial synthesis and LANES
=====================================

Both levels were synthesized at the SS corner with RVT and LVT cells, a
909 ps clock, registers kept by name and the bank partition a black box at
the top (commit b44bb5c, build/synth/<level>/summary.txt). The cell counts
decide ``LANES``, which the requirements set at 8 and accept from 4 to 8.

The counts are given in the following table.

=================  ========  ========  =========  ==============  ======
Level              LANES     Cells     Flops      Cell area um2   SLVT
=================  ========  ========  =========  ==============  ======
``bin_bank``       8         12,575    3,694      2,094           0%
``neverset_bin``   8         54,620    13,122     8,209           0%
whole, 8 x bank    8         155,220   42,674     --              0%
``bin_bank``       4         10,329    --         --              --
``neverset_bin``   4         37,374    --         --              --
whole, 8 x bank    4         120,006   --         --              --
=================  ========  ========  =========  ==============  ======

The estimate is 286,000 cells, 31,000 in each partition and 38,000 in the
top. At eight lanes the design comes to 155,220 cells, which is the nearest
that ``LANES`` can reach, so ``LANES`` stays at 8. The partition is far below
its estimate because its append FIFOs and chunk queue are small register
files and its large storage is in the ten macros. The top is above its
estimate, and its eight tile-test lanes hold about 31,000 of its cells.
Nothing was added to reach a size.

The first run dropped the fourth list SRAM of each table, which is written
and never read (see run 002 and the design review). The synthesis script now
keeps every macro, so each bank has its ten macros and the design its 80.

SLVT cells are not used at all, against the limit of 32%. Synthesis met
909 ps by its own layout estimate at both levels (+1.8 ps bank, +2.6 ps
top) and the netlists were proved equal to the RTL.
