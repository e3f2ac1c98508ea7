Release 1.2 change
==================

Release 1.2 was made as an ECO on the routed top of release 1.1. The
files in this folder are the patches, the netlist patch script, the
layout stages and the sign-off configuration of that change. They run at
commit 9b007ab, and no make rule or CI step of the current tree reads
them. Release 1.2 itself is commit 59ebab7.

Each file is kept at the path that it had at commit 9b007ab, below this
folder. The three files that were already in ``eco/`` there are kept
directly in it.

============================================  ========================================
Here                                          At commit 9b007ab
============================================  ========================================
``eco/design.json``                           ``eco/design.json``
``eco/rtl.patch``                             ``eco/rtl.patch``
``eco/tb.patch``                              ``eco/tb.patch``
``eco/scripts/eco.mk``                        ``scripts/eco.mk``
``eco/scripts/eco_patch.py``                  ``scripts/eco_patch.py``
``eco/flow/neverset_bin/eco_place.tcl``       ``flow/neverset_bin/eco_place.tcl``
``eco/flow/neverset_bin/eco_route.tcl``       ``flow/neverset_bin/eco_route.tcl``
``eco/flow/neverset_bin/eco_picture.tcl``     ``flow/neverset_bin/eco_picture.tcl``
``eco/flow/settings/neverset_bin_eco.tcl``    ``flow/settings/neverset_bin_eco.tcl``
``eco/signoff/neverset_bin_eco.toml``         ``signoff/neverset_bin_eco.toml``
``eco/signoff/neverset_bin_eco.limits.toml``  ``signoff/neverset_bin_eco.limits.toml``
============================================  ========================================

Each file is byte-identical to its copy at commit 9b007ab::

    cd eco
    for here in $(find . -type f ! -name README.rst); do
      case $here in
        ./design.json|./rtl.patch|./tb.patch) then=eco/${here#./} ;;
        *) then=${here#./} ;;
      esac
      git show 9b007ab:$then | cmp - $here || echo "differs: $here"
    done

What the files do
-----------------

- ``rtl.patch`` and ``tb.patch`` change a copy of ``rtl/`` and ``tb/`` of
  release 1.1 into the release 1.2 design and bench (``make eco-src``).
- ``design.json`` describes the patched design to the sign-off command.
- ``eco_patch.py`` compares the top's synthesized netlists before and
  after the RTL patch and writes the changed registers' fan-in cones as a
  script for the routed database (``make eco-patch``).
- ``eco_place.tcl`` and ``eco_route.tcl`` apply that script to the routed
  top of release 1.1, place the new cells and route the changed nets
  (``make eco-place``, ``make eco-route``, ``make eco``);
  ``eco_picture.tcl`` draws the result, and ``neverset_bin_eco.tcl``
  holds the settings of these stages.
- ``neverset_bin_eco.toml`` and its limits sign the changed top off.
- ``eco.mk`` holds the make rules above and the changed design's bench,
  mutant, scan shift, four-state and stall count scan checks.

To run them::

    git checkout 9b007ab
    make signoff

The record of release 1.2 (run 012) gives the commands and results.
