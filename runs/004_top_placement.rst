.. ----------------------------------------------------------------------------
.. 004_top_placement.rst
.. Top placement with six engines
.. ----------------------------------------------------------------------------

==========================
004 Top Placement
==========================

1 Run
=====

The top with 6 engines was taken through synthesis, floorplan, power grid and
placement with repair. The die is 534.25 x 276.48 um for the 170 x 120 um engine,
with two rows of three engines, the upper row mirrored, 6.05 um channels and a
24 um spine. The die is computed from the engine's abstract, so it follows the
engine outline.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - Global placement, 8 engines (first run)
     - -742
     - -735,358
     - 25.7 / 8.6
     - 9,713
   * - Global placement, 6 engines
     - -280
     - -17,234
     - 25.9 / 8.6
     - 7,812
   * - Placement with repair, 6 engines
     - -9.9
     - -20.5
     - 25.8 / 8.5
     - 7,982

2 Causes and Fixes
==================

The first run's -742 ps came from ``scan_en``, which the flow's timing view
leaves free so that shift paths get hold repair. The engine's own ``scan_en``
pin needs 467 ps of setup, so no buffer tree met a 1 GHz budget, and the hclk
paths had no room at all. The flow now times ``scan_en`` at the shift period
(a multicycle of 10 for setup and 9 for hold in the flow's copy of the SDC
only, with its reason written there). ``scan_en`` changes only in shift mode,
whose period is 10 ns, and sign-off holds it by case analysis in ``func``.

The spine RTL assumes that engine e sits in column e/2 for its mid-spine
register stages, but the first arrangement filled the upper row first. The
arrangement now puts even engines in the upper row and odd ones in the lower
row of column e/2. The last top scan chain ends on ``hclk`` registers, so its
``scan_out`` delay counts from ``hclk``. The top's own scan ports moved to the
middle of the north edge, since their chain ends had up to 490 um of wire.

After global placement the worst path ran from ``in_valid`` into the ingress
framing, because the placer pulled the ingress control to the dispatcher at
mid-spine. Repair closed it to +3.4 ps. After repair the worst path is
``scan_in[19]`` to engine 4's ``scan_in[3]`` (-9.9 ps), a 170 um wire from the
north pin.

3 Open
======

Each engine's scan pins should sit above its own column, and ``clk`` enters at
the north edge centre, which with three columns lies over the middle upper
engine rather than over a channel, so its trunk crosses that engine on M7. The
views come from the placed engine, not a routed one. The engine outline changed
to 157.6 x 142.6 um after this run (record 002), and the top is rerun on it.
Clock trees and routing were not run.
