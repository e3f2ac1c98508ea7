..
   ===========================================================================
   007-top-signoff.rst
   The top's first two whole sign-off runs
   ===========================================================================

=====================================
Run 007: whole sign-off of the top
=====================================

The sign-off command ran whole on ``neverset_bin`` twice, each time after
the partition's own run had given SIGNOFF OPEN on the same layout (run 006).

Run 007a judged the layout of commit 4609b5c (8 cores, 47 minutes). It gave
SIGNOFF FAIL with 23 checks passed, among them bench, gatesim, coverage,
mutants, equiv, rtl, placement, grid, power, slack (+14.7 ps at SS, +13.5 ps
hold) and ir. Five checks failed, as the following lines of the report give.

.. code-block:: text

   FAIL  structure  constant_output: 2 constant outputs not listed under
         [[allow]]: ahb_hreadyout, ahb_hresp
         unread_input: 32 unread inputs not listed: ahb_htrans[0],
         ahb_hwdata[13], ... and 27 more
   FAIL  crossings  unlisted/func: 242 crossings with no [[crossing]] entry
   FAIL  lvs        gds/cells: 8 cells differ between the GDS and the
         database: g_bank[4].u_bank (bin_bank) is not at its place in the GDS
   FAIL  drc        the same cells, and 66 rules over ACTIVE and other base
         layers along the south edge
   FAIL  electrical slew/func/SS: 10 pins over; worst
         u_prim_in.g_entry[1].u_gate.u_icg/SE 0.3713 ns (at most 0.32)

The causes and fixes were the following.

- The bus outputs that the interface specification holds constant and the
  inputs that it leaves reserved are listed under ``[[allow]]``, each group
  with its section.
- The crossings are listed with their schemes: synchronizers for the
  configuration and status handshakes, a reset scheme for the core's reset
  state, qualified data for the SCREEN value and the marker count, and two
  static groups in func (the reserved chunk bits, tied low inside each
  partition, and the scan inputs of the partitions).
- The GDS merge named the partition's LEF relative to the working folder,
  which the DEF reader looked for beside the DEF. It placed a dummy macro
  with no size, so the four banks in the FS orientation were mirrored about
  their origin and drawn from y = -163 um to 6 um. The DRC markers along the
  south edge came from those banks' shapes over the top's own rows. LEF
  paths are now absolute and must exist, and the merge fails when a block
  lies outside the die.
- The scan enable is held by case analysis in the flow, which hid its slews
  from the routed repair. Its margin at global route went from 10% to 30%,
  and a second routed repair with the case lifted found 106 slew violations
  and left none.

Run 007b judged commit ee8f581, whose layout is that of commit 32ecc1b
(10 cores, 34 minutes). Its verdict is the following.

.. code-block:: text

   PASS  structure  7 of 7     PASS  crossings  9 of 9
   PASS  lvs        7 of 7     PASS  drc        3 of 3
   PASS  electrical 13 of 13   PASS  slack      36 of 36
   PASS  ir         2 of 2     PASS  mutants    2 of 2
   OPEN  levels     bin_bank: build/signoff/bin_bank/report.json says OPEN
   SIGNOFF OPEN neverset_bin (not signed off): 28 passed; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

The figures of both runs are given in the following table.

=============================================  ==============  ==============
Figure                                         Run 007a        Run 007b
=============================================  ==============  ==============
Verdict                                        FAIL, 23 pass   OPEN, 28 pass
Setup slack at SS                              +14.7 ps        +22.6 ps
Hold slack at FF                               +13.5 ps        +15.2 ps
Worst slew on the scan enable at SS            0.371 ns        within limits
Port register skew at SS, core_clk             7.2 ps          17.3 ps
IR drop, VDD and VSS                           1.20%, 1.21%    1.20%, 1.21%
Power on the workload, TT                      469.7 mW        469.7 mW
Cell area without macros                       11,005 um2      10,905 um2
Coverage, lines and branches                   not recorded    99.7%, 99.6%
Mutants, all and control                       30/30, 18/20    30/30, 18/20
=============================================  ==============  ==============

The power counts each partition with the 55.57 mW of its own run, and the IR
drop is the top's share with ideal supplies on the 18 M9 pin shapes of each
rail; with the partition's own 0.64% the drop is 1.85% of the 3% allowed.
The command timed each partition through its Liberty view, so the flat
timing script covers the paths inside the partitions (``make flat-timing``:
setup +12.2 ps at SS, hold +13.7 ps at FF, both modes pass; ``make
clock-check``: insertion 532 ps, skew 18.7 ps in a partition and 49.6 ps
across the hierarchy at SS, all on run 007b's netlists and parasitics).

Not judged or only in part: the DRC deck ran on 328 of the die's 1,638
windows, as the command samples a top; 460 of 43,174 compare points of the
rtl check rest on random cycles rather than a proof; glitch power is left
out; the SRAMs' paths and power are estimates from typical views. The two
mutant survivors are those of run 003. The ``levels`` check stays open for
as long as the partition's ``rtl:macros`` item is open.
