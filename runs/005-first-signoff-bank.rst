..
   ===========================================================================
   005-first-signoff-bank.rst
   First whole sign-off run of the bank partition
   ===========================================================================

=========================================
Run 005: first whole sign-off of the bank
=========================================

The sign-off command ran whole on ``bin_bank`` (commit 0aecc33, layout of
run 004b, 6 cores, about 12 minutes). It gave SIGNOFF FAIL with 24 checks
passed, among them bench, gatesim, coverage, mutants, equiv, crossings,
every timing check but slack, placement, routing, grid, power, ir, drc and
lvs. The failing items are the following, with the lines of the report.

=================  ==============================================================
Item               Report
=================  ==============================================================
slack              setup/func/SS: -0.000977 ns, chunk_ready to
                   u_chunk_queue.g_entry[3].g_body.u_gate.u_icg/ENA; 1 of 8144
                   endpoints miss
rtl                macros: only in the final netlist: g_table[0].u_list.g_ram[3]
                   .g_last.u_list_ram.u_macro (fakeram_256x64), and table 1's
structure          constant_output: 12 constant outputs not listed under
                   [[allow]]: chunk_data[124], chunk_data[125] and 10 more
record             runs/signoff.csv has no row for bin_bank
=================  ==============================================================

The constant outputs are the reserved bits 62 to 60 of each list entry,
which the interface specification drives as zero; they are now listed under
``[[allow]]`` with that reason. The ``rtl`` item is the write-only list SRAM
of design review finding 15. The setup miss of 0.98 ps is on the input
``chunk_ready``, which has 427 ps inside the bank, into the enable of a
queue entry's clock gate; the flow read the bank 2.6 ps clear after fill.
These three stand in signoff/pending with their figures.

The run's figures: power 55.6 mW on the workload, IR drop 0.64% (4.5 mV)
against the partition's 1.0% share, hold slack +12.1 ps, 16,808 timed
endpoints, die 14,238 um2. The command reports a utilization of 115%,
because it divides by a core of 7,824 um2, while the floorplan script's 62%
is taken over the whole partition; the two definitions are not yet
reconciled, and the floorplan target stays open on that account. The top
level has had its timing and layout groups run once (run 004a), not a
whole run, so its ``levels`` check and its flat timing across both levels
have not been judged.
