..
   ===========================================================================
   006-bank-signoff-open.rst
   Chunk queue setup fix and the bank's second sign-off
   ===========================================================================

======================================================
Run 006: chunk queue setup fix and the bank's sign-off
======================================================

Run 005 left the bank 0.98 ps short at SS, from the input ``chunk_ready``
through the chunk queue's slot arithmetic (a 3-bit subtraction, a compare
and an OR) into the enable of an entry's clock gate. The gate's clock
arrives before the registers' and its enable needs 86 ps of setup, so this
was the bank's worst path although the same input reached the data
registers with 13.5 ps to spare.

The queue now forms its write places, shifts and next fill for both answers
of the handshake from registered state, and ``chunk_ready`` only selects
between them at the end (commit e294d68). The function is unchanged: a
Yosys equivalence run of the old module against the new one, made in a
scratch folder and not kept, proved every register input and every clock
gate enable equal, and left only the clock gate cells themselves unmodelled.
The bench passes at both levels with the same figures (latency 10, spread 0,
one primitive per cycle).

Both levels were then laid out again from synthesis (8 threads, about 7
minutes for both). The same layout carries the top's scan chains reordered
by clock leaf and a higher area-per-period rate for the top's repair; see
run 007 for the top. The runs below judged the bank of commit 4609b5c. The
later flow changes of run 007 left the bank's final DEF unchanged (same
checksum), and its second run was repeated on commit 32ecc1b with the same
verdict and figures.

The bank's whole sign-off ran twice on that layout. The first run, with
``--record``, wrote the bank's rows of ``runs/signoff.csv`` and failed only on
the pending rows for the setup miss and the record, which no longer failed.
After they were removed the second run gave the following verdict:

.. code-block:: text

   PASS  slack        37 of 37 items passed
   OPEN  rtl          5 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN bin_bank (not signed off): 27 passed; open: rtl; not
   applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures before and after the fix are given in the following table.

=============================================  ==============  ==============
Figure                                         Run 005         Run 006
=============================================  ==============  ==============
Setup slack at SS, chunk_ready to a gate       -0.98 ps        +39.0 ps
Worst setup slack at SS (chunk_valid output)   -0.98 ps        +36.6 ps
Worst hold slack (FF, lane_ref input)          +12.1 ps        +11.5 ps
Flow's worst setup slack at SS after fill      +2.6 ps         +9.0 ps
Power on the workload, TT                      55.6 mW         55.57 mW
IR drop, VDD and VSS                           0.64%           0.635%, 0.638%
Port register skew at SS                       not recorded    5.4 ps
Coverage, lines and branches                   pass            100%, 100%
Mutants, all and control                       26/30, 20/20    26/30, 20/20
=============================================  ==============  ==============

The one open item is the ``rtl`` check's ``macros`` item: the fourth list
SRAM of each table is written and never read (design review, finding 15),
so the RTL as the check reads it has 8 of the 10 macros that the netlist
keeps. It stays in signoff/pending. No check was skipped; the six N/A
checks have nothing to judge in this configuration (no frozen database, no
antenna rules in the kit, no hardened block inside the bank, no bounded
goal and no listed fault).
