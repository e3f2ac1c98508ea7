..
   ===========================================================================
   004-first-route.rst
   Clock tree, routing and GDS of both levels
   ===========================================================================

=======================================
Run 004: first routed layout and GDS
=======================================

Both levels were carried from placement through the clock tree, global and
detailed routing, fill and the GDS merge with the layout tool on 8 threads (commit
0aecc33, about 6 minutes for both levels). The bank's views were written
from its routed database, one corner a session, and the top was built on
them.

The first pass (databases of 10:08, sign-off of its timing and layout
groups at 10:56) left the top 26 ps short after the tree and 1.0 ps over
after routing. Its sign-off failed two items, and each fix went into the
next pass:

* The functional constraints hold ``scan_en`` by case analysis, so repair
  left its net unbuffered, and sign-off found 69 test-enable pins over the
  320 ps slew limit at SS. The net is now buffered with a 10% margin.
* Sign-off read one top endpoint 0.16 ps short of setup where the flow had
  it met, so the routed repair now aims 3 ps above zero.

Both passes take the SRAM clock pins off before the tree and hang them on
the flop branches after it, because the tree builder would otherwise give
the macros a tree of their own, clocked well before the flops.

The figures of the pass that stands are given in the following table.

===============================  ==================  ==================
Figure                           ``bin_bank``        ``neverset_bin``
===============================  ==================  ==================
placed setup slack, SS           +24.3 ps            +21.3 ps
setup slack after the tree, SS   -15.7 ps            +12.8 ps
routed setup slack, SS           -1.1 ps             +15.1 ps
final setup slack, SS            +2.6 ps             +16.5 ps
final hold slack, SS / FF        +37.7 / +11.3 ps    +39.7 / +14.3 ps
router violations                0                   0
global route overflow            1 track             2 tracks
clock latency at SS              189 to 204 ps       435 to 491 ps
clock skew at SS                 14.8 ps             56.4 ps (both levels)
wire length                      257,173 um          1,020,239 um
utilization                      63%                 80% (die)
===============================  ==================  ==================

The insertion delay (at most 491 ps against 650 ps) and the skew across the
hierarchy (56 ps against 120 ps) are the flow's own figures at SS, counting
each bank's flops by its pin arrival plus its internal latency from its
view. The partition's own skew is 14.8 ps against 60 ps.

The bank's setup after routing is the flow's estimate and reads -1.1 ps at
the route stage and +2.6 ps after fill. The sign-off command's timing runs
on these databases are recorded in run 005. At the top the chains keep
their order by location, because the reorder by clock leaf stopped on a
chain whose end passes an output buffer.
