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
400 core cycles plus 16 fabric cycles while the fabric reset is inactive.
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
testbench, and the partitions' share is taken from their own runs. The block
is fed at bump points on M9, which its sign-off configuration names. Its
static IR drop is held to 2.0% of the supply from those points to the
partition pins, and to 1.0% inside each partition. The 3% covers the drop
from the bumps to the cells, and the drop in the package and above the bumps
is not included.

7. Hand-off views
=================

``make handoff`` writes the views of both levels to ``build/handoff/``, one
folder per level. Nothing there is committed, and a clean checkout rebuilds
it. The views are listed in the following table.

=============  ==========================================  ===================================
View           ``neverset_bin``                            ``bin_bank``
=============  ==========================================  ===================================
GDS            merged layout with the eight partitions     partition layout
LEF            abstract of the block                       abstract used by the top
Liberty        SS, TT and FF, one file per corner          SS, TT and FF, one file per corner
netlist        final netlist with the partitions as cells  final netlist
SPEF           extracted parasitics                        extracted parasitics
SDC            ``func`` and ``shift`` modes                ``func`` and ``shift`` modes
=============  ==========================================  ===================================

The constraints with their port budgets and the pin plan are written with
them. The floorplan note is the design specification, section 8.

8. Limits of the estimates
==========================

Note the following limits when these figures are used.

* Both SRAM macros have a typical timing view only. Their arcs carry a 10%
  derate at every corner, so every timing figure through them is an
  estimate, and so are their power figures.
* At the top, all eight partitions take the power of the one partition
  instance measured in the workload run. Banks that see more traffic in a
  real scene draw more.
* Power and IR drop rest on the testbench's synthetic workload. Only
  static drop is analysed. Dynamic drop and current density are not.
* DRC on ASAP7 is held to the error classes that a stock block shows, not
  to zero.
* Until the first synthesis the sizes here are the plan's estimates. No
  sign-off run has been made yet, and no figure in these notes is measured.
