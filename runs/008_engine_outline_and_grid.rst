.. ----------------------------------------------------------------------------
.. 008_engine_outline_and_grid.rst
.. Engine at the 48% outline, its grid and its clock hook-up
.. ----------------------------------------------------------------------------

==========================================
008 Engine Outline, Grid and Clock Hook-up
==========================================

1 Runs
======

Runs 25, 26 and 30 take the engine from synthesis to GDS in the outline that
the specification's 48% gives, 152.7 x 144.7 um (2,828 sites, 22,101 um2),
at commits 6906fd9 and 8d77d49. Every stage ran on 8 threads. The figures
below are the flow's own, at SS (hold also at FF), extracted after detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Cells, area
     - Result
   * - 25
     - 152.7 um outline, 25 ps hold margin at the tree
     - +0.1 / 0 at the tree
     - 56.6 / -6.2
     - 41,852, 5,488 um2, 48.0%
     - stopped at the tree: 4,344 delay cells
   * - 26
     - 10 ps at the tree, 15 ps at global route, memory straps, decap
     - -41.9, then +5.9 after 655 swaps
     - 38.7 / 11.3
     - 40,736, 5,380 um2, 46.5%
     - 0 markers; sign-off fails clock slew and IR drop
   * - 30
     - 2.7 um strap pitch, grid 1 um from macros, SRAM clock buffers at
       their leaf
     - -40.4, then +5.7 after 465 swaps
     - 40.0 / 4.8
     - 40,303, 5,328 um2, 46.1%
     - 0 markers; sign-off passes every check

Global route ended without overflow in runs 26 and 30 (M3 57.6%, M4 51.1%, M5
36.0% in run 30), and detailed routing took 6.5 and 7.4 minutes with no
marker and no antenna net. The cut count at this width reads 91.9% at
y = 72.4 um, against 84.8% at the earlier 157.6 um, so the cut count is now a
reported figure and global and detailed route decide.

2 Diagnosis
===========

Run 25 repaired hold at the clock tree with 25 ps to spare, to cover the
15 ps that flat timing of the top had read worse inside an engine. It added
4,344 delay cells against about 1,900, and the engine reached 48.0% before
routing. Most of them (2,029 of 2,630 counted) sit on register paths, not on
SRAM inputs, so they follow the register skew (115 ps at SS). The tree now
keeps 10 ps and global route adds 15 ps, which cost 572 cells.

Sign-off of run 26 (``signoff run``, commit 6906fd9) failed two checks::

    fail slew/func/TT: 81.198 ps (at most 60), g_slice[0].u_slice.s1_edge[0]$_SDFF_PP0_/CLK
    fail drop/VDD: 0.731 % (at most 0.5), 5.12 mV at clkbuf_sram_5 (65.448, 33.21)

Both came from the SRAM clock hook-up. Each SRAM's tree buffer stood at the
SRAM's clock pins and hung from the net above the nearest leaf. For three SRAMs
that net was ``clknet_3_6__leaf_clk_regs``, which also clocks registers
directly, and their wires stretched it from y = 1.4 to 127.7 um, so a register
on it saw 81 ps of clock slew. The buffer of ``u_sign0`` sat at the end of a
cell row that the macro's halo cut 4.5 um past the last M5 strap. The M1 and
M2 rails carry about 28 ohm/um together, and the 43 uA of that BUFx12 gave
5.1 mV there. The same held for every strong cell on such a row end (the next
worst were 3.1 mV and a row above the sign memories at 5.3 mV on VSS, whose
rail no strap crossed).

The memories themselves were fixed by run 26's straps over them (0.312 um at
1.2 um over the sign memories, 0.216 um at 2.7 um over the 64x256 SRAMs): the
placement probe, at a 0.1 activity with the specification's macro power, read
6.0 / 6.3 mV at ``u_sign0`` with the first grid and 0.95 / 1.14 mV with the
new one, and sign-off of run 30 reads 0.89 and 1.04 mV at the sign memories.

3 Fix
=====

Run 30 puts the SRAM clock buffer beside the leaf buffer whose net above it
drives, so that the shared net gains only a short stub and the buffer drives
the wire to the pins alone. The core's M5 straps stand at 2.7 um, so a cell is
at most 1.35 um of rail from a strap, and the grid stops 1 um from a macro in
place of 2 um. Rows stop 2.4 um above a macro, where the first strap ends.
The register skew fell from 115 to 66 ps at SS as a side effect of the shorter
SRAM stubs.

Sign-off of run 30 (``signoff run --record``, flow of commit 8d77d49 with the
netlist writer of the next commit) ends SIGNOFF PASS with 28 checks passed:
setup +5.7 ps, hold +4.8 ps at FF, clock slew within 60 ps, slew within
320 ps, DRC and LVS clean, mutants, coverage and gate simulation passed, and
static drop 3.21 mV (0.46%) on VDD and 2.70 mV (0.39%) on VSS at
``clkbuf_sram_5``, which still stands on a row end beside ``u_sign0``. Its
figures are in ``runs/signoff.csv``.

4 Not Checked
=============

The drop margin is 0.3 mV. A strong clock buffer on one of the remaining row
ends beside a macro can take it, and the flow does not keep clock buffers off
them. Utilization is 46.1% of the core less the macros, above the plan's
44 +- 2%, because of the delay cells on register paths; the final revision's
8% more logic then fills about 50%.
