.. ----------------------------------------------------------------------------
.. 005_engine_clock_tree.rst
.. First clock tree of the engine
.. ----------------------------------------------------------------------------

=============================
005 Engine Clock Tree
=============================

1 Run
=====

``flow/scripts/cts.tcl`` builds the engine's clock tree on the placed database
of the chosen floorplan (record 002). The ten SRAM clock pins are taken off the
clock net before ``clock_tree_synthesis`` and hung on the register tree after
it, each behind its own BUFx12 fed from the net above the nearest leaf, so that
the SRAMs share the registers' insertion delay. Clock wires are estimated on M5.
The flow's SDC is read again once the tree exists, so the port budgets follow
the mean register arrival, and setup is repaired at SS and hold at SS and FF
with a 10 ps margin.

The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean insertion delay at the registers
     - 354.9 ps
     - 188.1 ps
   * - Register skew (latest minus earliest)
     - 84.0 ps
     - 61.3 ps
   * - Furthest register from the mean
     - 46.4 ps
     - 41.5 ps
   * - SRAM clock pins against the register mean
     - +0.7 to +78.9 ps
     - -0.4 to +58.3 ps
   * - Setup WNS / TNS before and after repair
     - -142.6 / -9,693 ps, then -1.5 / -1.5 ps
     -
   * - Hold WNS before and after repair
     - -31.9 ps, then +25.6 ps
     - -66.9 ps, then +9.3 ps

Hold repair added 1,921 cells, 1,900 of them HB4xp67 delay cells, mostly on
SRAM inputs. The engine then holds 38,258 cells (5,138 um2, 43.7% of the free
core, 1.3% SLVT). The worst clock-pin slew at the typical corner, measured in a
separate session with the TT libraries, is 41.5 ps against the 60 ps limit.

2 Diagnosis
===========

The first attempt stopped inside the tree builder (CTS-0118, no master for its
dummy load), so dummy loads are off. The second joined the SRAM clock pins
straight to the nearest leaves, and the extra wire slowed those leaves'
registers to up to 98 ps of clock-pin slew; each SRAM now has its own buffer.

The remaining setup miss (-1.5 ps) is the ``scan_en`` port into the clock
gate's test enable, which the flow leaves free and sign-off holds by case
analysis. The next paths start at ``u_sign1.u_ram`` with zero slack: the
buffers of ``u_minima`` and ``u_sign1`` hang on one upper net that spans much
of the die, so those SRAMs are clocked 54 to 79 ps after the registers.

3 Next
======

Feed the late SRAM buffers from a net nearer the root, or balance them with
delay, and time ``scan_en`` at the shift period in the engine's flow as the top
does. Global and detailed routing after the tree were not run.
