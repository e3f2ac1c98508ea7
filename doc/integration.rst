..
   ===========================================================================
   integration.rst
   Notes for placing Neverset-BIN in the GPU
   ===========================================================================

==================================
Neverset-BIN integration notes
==================================

1. Block
========

Neverset-BIN is a hard macro in ASAP7 of 384.96 x 410.04 um, an outline
frozen at RTL freeze. It takes primitives from the setup unit on its
west edge, sends tile lists to the memory writer from its east edge, and is
configured over AHB-Lite from the north. It contains eight copies of the
hardened partition ``bin_bank`` and 80 SRAM macros. Its ports and registers
are those of the *Neverset-BIN interface specification*, and its floorplan
and clocking are given in the *Neverset-BIN design specification*, sections
8 and 9.

The pins are placed by edge as given in the following table.

=================  ===================================  =====
Edge               Ports                                Pins
=================  ===================================  =====
southwest corner   ``core_clk``, ``core_rst_n``         2
west               ``prim_*``                           258
east               ``chunk_*``, ``perf_append``         286
north              ``ahb_*``, ``fabric_clk``            88
south              ``scan_*``                           40
=================  ===================================  =====

The block uses signal layers M1 to M7, and M8 and M9 for its power grid.

2. Clocks
=========

The GPU must provide the two clocks in the following table. They are
asynchronous to each other, and the block synchronizes every crossing
between them.

==============  ==========  ==========  =========================================
Clock           Functional  Scan shift  Entry
==============  ==========  ==========  =========================================
``core_clk``    1.1 GHz     200 MHz     southwest corner, beside the GPU clock
                                        controller
``fabric_clk``  400 MHz     200 MHz     middle of the north edge
==============  ==========  ==========  =========================================

The block was timed with 27 ps of setup and 8 ps of hold uncertainty on each
clock. Its core clock tree is built for an insertion delay of at most 650 ps
from the pin to any register. Port budgets count from the mean clock arrival
at the port registers, so the GPU must balance the clocks of the setup unit
and the memory writer to that arrival, not to the pin.

3. Resets
=========

The two resets are given in the following table. Each may be asserted alone,
and they may overlap in any way.

===============  ===================  ========================  ===========================================
Reset            Timing               Minimum length            Effect
===============  ===================  ========================  ===========================================
``core_rst_n``   asynchronous,        16 ``core_clk`` cycles    clears the binning logic and all data in
                 active low           with the clock running    flight, keeps the registers
``ahb_hresetn``  synchronous to       4 ``fabric_clk`` cycles   returns the registers to their reset
                 ``fabric_clk``,                                values, binning goes on
                 active low
===============  ===================  ========================  ===========================================

After ``core_rst_n`` is released the block clears its tile state, requests
its configuration again, and then raises ``prim_ready``. That takes at most
400 core cycles plus 16 fabric cycles, counted from the later of the
releases of ``core_rst_n`` and ``ahb_hresetn``.
Primitives offered before then wait. The registers stay accessible during a
core reset, and ``STATUS.CORE_RESET`` reads 1 meanwhile.

After a fabric reset alone the block goes on binning with the screen size it
last received, while ``SCREEN`` reads its reset value of 64 x 32 tiles.
Software should write ``SCREEN`` again after a fabric reset, then wait for
``STATUS.CFG_BUSY`` to read 0 before the setup unit sends the next frame.

4. Port timing budgets
======================

The budgets of the functional mode are given in the following table. They
are external delays counted from the mean clock arrival at the port
registers, and the minimum delay of each port is 0. The ready outputs face
the same neighbour as their data and take its budget.

=============  =====  ================================================  ==============  ===============
Group          Edge   Ports                                             Input delay     Output delay
=============  =====  ================================================  ==============  ===============
primitive      west   ``prim_valid``, ``prim_data``, ``prim_ready``     410 ps          410 ps
chunk          east   ``chunk_valid``, ``chunk_ready``,                 455 ps          455 ps
                      ``chunk_data``, ``chunk_tile``, ``chunk_last``
events         east   ``perf_append``                                   --              455 ps
AHB-Lite       north  ``ahb_*``                                         1.0 ns          1.0 ns
=============  =====  ================================================  ==============  ===============

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input, clocks
included, and a 4 fF load on each output. A stronger load or weaker driver
at the GPU level must be checked against these figures. ``core_rst_n`` is
asynchronous and has no budget of its own.

5. Scan
=======

Scan is mux-D, with 19 chains. The scan ports are listed in the following
table.

=============  =====  ====  ==============================================
Port           Width  Dir   Use
=============  =====  ====  ==============================================
``scan_en``    1      in    shift enable, 0 in functional operation
``scan_mode``  1      in    test mode, holds the core reset inactive, 0 in
                            functional operation
``scan_in``    19     in    chain inputs
``scan_out``   19     out   chain outputs
=============  =====  ====  ==============================================

Chains 2b and 2b+1 lie in bank b, chains 16 and 17 in the top's core clock
domain and chain 18 in the fabric clock domain. Shift runs at up to 200 MHz
on both clocks, with every port budgeted at 1.0 ns in and out. The scan flop
has only an inverted output, so a chain may invert its data. The chain
lengths, order and inversions are delivered with the netlist.

6. Power
========

The SRAM power estimates are given in the following table. They are
estimates for the macros, not figures from characterized views.

======================  ========  ==========  ==========
Macro                   Each      Per bank    Block
======================  ========  ==========  ==========
``fakeram_256x64``      1.5 mW    12.0 mW     96.0 mW
``fakeregfile_128x64``  1.8 mW    3.6 mW      28.8 mW
total                             15.6 mW     124.8 mW
======================  ========  ==========  ==========

The block's total power comes from its sign-off run on the workload of its
testbench, and the partitions' share is taken from their own runs. The
block's supply pins are its M9 straps, 1.6 um wide at a 21.6 um pitch for
each net, and the GPU's grid must hold each strap at the supply over its
whole length. The block's static IR drop is held to 2.0% of the supply
from the straps so held to the partition pins, and to 1.0% inside each
partition, so the 3% covers the drop from the M9 straps to the cells. The
drop along M9 from the GPU's bumps, in the GPU's grid and in the package
is not included and must be budgeted at the GPU level. Fed only at bumps
on a 43.2 um array, VDD and VSS in a checkerboard on the nearest strap of
each net, the block's drop is 3.56% of the supply on VDD and 17.2% on VSS
(``make ir-bumps``, run 014c), whose worst cell is the clock root buffer
at the southwest corner, below the array's first row.

7. Hand-off views
=================

``make handoff`` writes the views of both levels from the routed databases
of the last layout run to ``build/handoff/``, one folder per level, and then
checks the constraints (section 7.3). Nothing there is committed, and a
clean checkout rebuilds it. The pins stand in the LEF of each level as the
*Neverset-BIN pin plan* lists them, and the *Neverset-BIN floorplan note*
gives the outlines, the macro placement, the power grid and the clock tree
as built.

7.1 Files
---------

The files of the hand-off are listed in the following table. Mode "both"
marks a timing view that holds the arcs of both modes, and "all" marks
constraints that serve every corner.

========================================  ==================================  ======  =====  ==================================
File                                      Contents                            Corner  Mode   Made by
========================================  ==================================  ======  =====  ==================================
``bin_bank/bin_bank.gds``                 partition layout                    --      --     GDS merge of the final stage,
                                                                                             copied
``bin_bank/bin_bank.def``                 routed partition with fill          --      --     final stage, copied
``bin_bank/bin_bank.lef``                 abstract: signal pins on M5,        --      --     ``flow/bin_bank/abstract.tcl``,
                                          supply pins on M6, M1 to M6 closed                 the view that the top was built
                                                                                             with
``bin_bank/bin_bank.v``                   routed netlist without fill and     --      --     ``flow/handoff/netlist.tcl``
                                          tap cells
``bin_bank/bin_bank_physical.v``          routed netlist with fill and tap    --      --     ``flow/handoff/netlist.tcl``
                                          cells and the supply connections
``bin_bank/bin_bank_SS.lib``              timing view with port timing and    SS      both   ``flow/bin_bank/abstract.tcl``,
                                          clock tree latency, an estimate                    note by
                                                                                             ``flow/handoff/liberty_note.tcl``
``bin_bank/bin_bank_TT.lib``              as above                            TT      both   as above
``bin_bank/bin_bank_FF.lib``              as above                            FF      both   as above
``bin_bank/bin_bank_SS.spef``             extracted parasitics                SS      --     ``flow/handoff/netlist.tcl``
``bin_bank/bin_bank_FF.spef``             the same extraction                 FF      --     ``flow/handoff/netlist.tcl``
``bin_bank/bin_bank_func.sdc``            stand-alone constraints with port   all     func   ``flow/handoff/reference.tcl`` and
                                          budgets                                            ``flow/handoff/sdc.tcl``
``bin_bank/bin_bank_shift.sdc``           as above                            all     shift  as above
``neverset_bin/neverset_bin.gds``         block layout with the eight         --      --     GDS merge of the final stage,
                                          partitions merged                                  copied
``neverset_bin/neverset_bin.def``         routed block with fill, partitions  --      --     final stage, copied
                                          as blocks
``neverset_bin/neverset_bin.lef``         abstract: signal pins on M4 and     --      --     ``flow/neverset_bin/abstract.tcl``
                                          M5, supply pins on the M8 and M9
                                          straps, M1 to M9 closed
``neverset_bin/neverset_bin.v``           routed netlist without fill and     --      --     ``flow/handoff/netlist.tcl``
                                          tap cells, partitions as
                                          ``bin_bank`` cells
``neverset_bin/neverset_bin_physical.v``  routed netlist with fill and tap    --      --     ``flow/handoff/netlist.tcl``
                                          cells and the supply connections
``neverset_bin/neverset_bin_SS.lib``      timing view with port timing and    SS      both   ``flow/neverset_bin/abstract.tcl``,
                                          clock tree latency, an estimate                    note by
                                                                                             ``flow/handoff/liberty_note.tcl``
``neverset_bin/neverset_bin_TT.lib``      as above                            TT      both   as above
``neverset_bin/neverset_bin_FF.lib``      as above                            FF      both   as above
``neverset_bin/neverset_bin_SS.spef``     extracted parasitics of the top's   SS      --     ``flow/handoff/netlist.tcl``
                                          nets
``neverset_bin/neverset_bin_FF.spef``     the same extraction                 FF      --     ``flow/handoff/netlist.tcl``
``neverset_bin/neverset_bin_func.sdc``    stand-alone constraints with port   all     func   ``flow/handoff/reference.tcl`` and
                                          budgets                                            ``flow/handoff/sdc.tcl``
``neverset_bin/neverset_bin_shift.sdc``   as above                            all     shift  as above
========================================  ==================================  ======  =====  ==================================

The netlists hold the scan chains as stitched, with their order and
inversions. The physical netlists serve a layout-versus-netlist check, and
the others serve timing and simulation. The kit's decap cells are spacers
like its fill, and the design places none.

7.2 Timing views and parasitics
-------------------------------

Each Liberty view was written in a session that had only its own corner
loaded, from the functional constraints with every ``set_driving_cell`` and
``set_case_analysis`` left out. A driving cell on the clock port would
otherwise enter every arc, and case analysis would drop the scan arcs. The
views rest on the typical-only SRAM views and are estimates at every
corner, as the note in each file's header says (section 8). The timer that
writes the views leaves out exceptions with ``-to``, so the top's view
times ``scan_out`` as an ordinary output. The partition's view has no arc
on the reserved bits 62 to 60 of each entry in ``chunk_data``, which are
tied low.

Sign-off extracts at SS and FF. The kit has one set of extraction rules, so
the two SPEF files of a level hold one extraction, and TT timing also takes
it. The top's SPEF covers the top's nets, and the partitions are timed
inside by their own SPEF, with ``read_spef -path`` for each instance.

7.3 Constraints
---------------

The hand-off SDC of each level and mode is the committed SDC with its
shared part inlined, made to stand alone. The budgets and exceptions are
those of the committed file, and each budget section cites the document
section that gives it. Port budgets count from the clock arrival at one
reference register of each clock, named in the file by
``-reference_pin``. That register is the one nearest the mean arrival of
the clock's registers at SS, where the budgets bind, as the sign-off helper
picks it in a session of SS alone. The file gives its arrival and the
mean at SS, TT and FF, as measured on the routed database, and sets every
clock propagated. A timer must read the file with the routed netlist and
its parasitics for those arrivals to hold.

After writing them, ``make handoff`` reads the constraints of each level in
a plain timer session, with the level's netlist and the slow libraries
(the top with the partition's view) and no sign-off file, one mode after
the other. The check fails on a read error, a sourced file, a name that
matches nothing, an unconstrained path end and a finding of
``check_setup``. Two kinds of finding are accepted, as sign-off accepts
them: an input without an input delay whose paths a ``set_max_delay``
bounds (``core_rst_n`` at the top), and an endpoint that one mode leaves
untimed and the other mode times (the scan inputs in mode ``func``). Path
ends at pins without a check (unread SRAM data bits and gate inputs behind
a constant) are not counted. The check rejects the bad constraints in
``tests/cases/handoff_sdc_bad/`` on four items.

The kit's clock gates pass no rising edge in OpenSTA while their test
enable is held at 1, which leaves the registers behind them unclocked in
mode ``shift``. The check reads its copies of the sequential libraries
without the condition that causes it, as sign-off does, and a GPU-level
timer on the stock libraries must do the same.

8. Limits of the estimates
==========================

Note the following limits when these figures are used.

* Both SRAM macros have a typical timing view only. Their arcs carry a 10%
  derate at every corner, so every timing figure through them is an
  estimate, and so are their power figures. The Liberty views of both
  levels rest on them at every corner and are estimates too.
* At the top, all eight partitions take the power of the one partition
  instance measured in the workload run. Banks that see more traffic in a
  real scene draw more.
* Power and IR drop rest on the testbench's synthetic workload. Only
  static drop is analysed. Dynamic drop and current density are not.
* DRC on ASAP7 is held to the error classes that a stock block shows, not
  to zero.
* Until the first synthesis the sizes here are the plan's estimates. No
  sign-off run has been made yet, and no figure in these notes is measured.
