..
   ===========================================================================
   002-first-placement.rst
   First placement of both levels and the dropped memory
   ===========================================================================

===========================================
Run 002: first placement of both levels
===========================================

The partition and the top were placed at full size with the layout tool on 4
threads, timed at SS with 5% derates and 27 ps uncertainty (flow scripts of
commit 8b231cb). The first pass read a netlist in which synthesis had
removed the fourth list SRAM of each table, because the RTL writes that
SRAM and never reads it. Each bank then held six list SRAMs, its columns
were 126 um tall instead of 168, and the die came out 424.7 x 325.3 um.

The cause is in the plan: a chunk takes its fourth entry straight from the
write register, so SRAM ``s mod 4 = 3`` only stores. The requirements fix
eight list SRAMs per bank, so the macros are now kept in synthesis, and the
finding stands open in the design review. The second pass placed the real
ten macros per bank.

The results before and after are given in the following table.

=====================  ==================  ==================
Figure                 first pass          second pass
=====================  ==================  ==================
bank outline (um)      94.18 x 126.63      84.24 x 168.75
bank utilization       61.6%               62%
bank WNS / TNS (ps)    +35.1 / 0           +9.6 / 0
die (um)               424.70 x 325.26     384.96 x 409.50
top WNS / TNS (ps)     -28.9 / -701.5      -10.9 / -107.4
top overflow           0                   0
top tightest spot      116%, 1.2% > 100%   113%, 0.6% > 100%
=====================  ==================  ==================

The top's worst paths run from the lanes' edge-4 registers through the 16
tile tests into the per-table hit counts of ``bin_issue`` (about 24 cells),
and from the walker's lane window into the lanes' origin sums. Both are
logic depth, not wire, so they go back to the RTL. Placement guidance for
the input stage and the event outputs was tried in the first pass and made
timing worse (-133 ps and -31 ps), so the top is placed without it.

The early sign-off checks (lock, taps, sdc, constrained, exceptions) passed
on both placed databases. Nothing after placement was run in this pass.
