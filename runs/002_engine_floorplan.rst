.. ----------------------------------------------------------------------------
.. 002_engine_floorplan.rst
.. Engine floorplan candidates at global route
.. ----------------------------------------------------------------------------

====================================
002 Engine Floorplan at Global Route
====================================

1 First Outlines
================

The plan's first candidate (150 x 120 um, two APP memories stacked on each of
the west and east edges, V2C and minima at the south centre) left too little
room: global placement stopped at 104% of the free area, and the cut count read
137.6% of the usable tracks at the worst vertical cut. The outline was widened
to 170 x 120 um. Its cut count read 86.5%, and global route took 50 minutes and
ended with overflow on every layer:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              179651        141953           79.02%             4 /  0 / 1508
    M3              329735        275351           83.51%             0 /  5 / 1816
    M4              277301        219802           79.26%             7 /  1 / 8883
    M5              370462        222682           60.11%             1 /  7 / 12228
    M6              331380        179320           54.11%             5 /  1 / 7496
    Total          1488529       1039108           69.81%            17 / 14 / 31931

A variant with the sign memories at the port edge (c) was no better: 89.2% and
33,319.

2 Cause
=======

M5 and M6 were only 60% and 54% used, so the overflow came from local
hotspots rather than a full layer. The gcell overflow map
(``pictures/engine_170x120_groute_overflow.png``, M2 to M6 from left to right)
shows 342 to 465 overflowed tracks per 5.7 um block in the pocket between
``u_app2`` and the back of ``u_minima``, fewer in the same pocket at ``u_app0``,
and a solid M5 band across the die at the height of the lower APP memories'
pins. The lower APP memories faced the backs of V2C and minima only 4 to 5 um
away, on the part of their pin edge that holds all 256 ``rd_out`` pins, so
those wires had no room to turn and climbed over the macros on M4 and M5. The
congestion report names ``u_app0.read_data`` and ``u_app2.read_data`` nets in
those gcells. V2C, minima and both sign memories also faced one 27 um channel,
so a lane to the west or east reached them only over the macros. The three
clock nets (2,465, 1,063 and 513 sinks) were routed as plain nets before any
tree existed; they are now left out of global route until the tree is built.

3 Fix and Candidates
====================

Every SRAM pin edge now faces open lane area. Three SRAMs stand on each of the
west and east edges (APP memories above, V2C and minima below, all facing the
centre), flipped (R180 on the west, MX on the east) so that lane 0's bits lie
at the north end of every pin edge, which is the order the lanes take in
placement. The sign memories stand back to back at the south centre. The
candidates are compared below (density 0.60, clock nets out of global route).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Outline (um)
     - Cut count
     - Overflow, time
     - WNS placed / global route (ps)
     - Utilization of free core
   * - 170 x 120, first arrangement
     - 170 x 120
     - 86.5%
     - 31,931, 50 min
     - +0.3 / -612
     - 51.5%
   * - c, signs at the port edge
     - 170 x 120
     - 89.2%
     - 33,319, 49 min
     - -18.2 / -528
     - 51.8%
   * - d, three SRAMs per edge
     - 147.6 x 142.8
     - 100.5%
     - 0, 1.7 min
     - +10.4 / -37.2
     - 46.3%
   * - e, signs as an island in the middle
     - 147.6 x 142.8
     - 110.9%
     - 0, 10.5 min
     - +0.9 / -564
     - 46.5%
   * - f, d with flipped SRAMs
     - 147.6 x 142.6
     - 92.4%
     - 0, 2.5 min
     - +7.9 / -26.4
     - 46.2%
   * - g, f 10 um wider (chosen)
     - 157.6 x 142.6
     - 84.8%
     - 0, 2.4 min
     - +4.6 / -34.5
     - 41.0%

Candidate g is the chosen floorplan (``flow/ldec_engine.cfg.tcl``,
``pictures/engine_158x143_groute_overflow.png``). With three SRAMs per edge the
lane area is narrower, and the horizontal cut through its middle needs about
3,430 wires, 1,736 of them the rotators' bisection. The flip took that cut from
100.5% to 92.4%, and only the extra 10 um took it below 85%. Candidate f shows
that the router itself has room at 46% (0 overflow, 23 to 58% usage per
layer), so the 85% cut limit, not the router, sets the outline.

4 Open
======

The chosen outline fills 41% of the free core at placement, below the 44% of
the plan for the base revision. The outline is fixed at RTL freeze from the
final revision's area. The RTL sets the wiring: every APP read word is ORed
across the four memories, so each lane gathers bits from both edges, and each
lane owns the same byte of every SRAM word. Detailed routing was not run.
