.. ----------------------------------------------------------------------------
.. 001_trial_synthesis.rst
.. Trial synthesis, first placement and the engine count
.. ----------------------------------------------------------------------------

======================================
001 Trial Synthesis and Engine Count
======================================

1 Synthesis
===========

The engine was synthesized at 1.0 GHz with RVT and LVT cells (Yosys, ABC with
the SS libraries, no adder map). The statistics read:

.. code-block:: text

    33828 1.38E+04 cells
     4026  1.17E+03   DFFHQNx1_ASAP7_75t_R
        2     0.525   ICGx1_ASAP7_75t_R
    flavour    cells   share
    RVT       30448   90.0%
    LVT        3372   10.0%

A later run with the final RTL of this round gave 34,511 cells and 4,144 um2 of
standard cells, of which 2,798 are ABC buffers and ties. The shared logic of the
top gave 6,850 cells (1,024 um2) with the engines as black boxes. The plan
estimated about 25,000 cells per engine and 12,000 for the top. The slices (about
17,900 cells) and the two rotators (5,300) are most of the engine.

2 First Placement
=================

The first global placement, in the plan's 150 x 120 um outline, read
WNS -1,292 ps. The worst path started at the ``scan_en`` port, which the flow's
own SDC leaves free so that shift paths get hold repair, and fanned out to every
scan flop through 19 buffers at a 1 GHz budget. Repair after placement buffers
that tree to within the 1 GHz budget, which costs buffers that the real shift
mode (10 ns) does not need, and later runs report register paths. Timing
``scan_en`` at the shift period in the flow is left for the clock-tree stage.

3 Engine Count
==============

The plan sets ``ENGINES`` so that the placed cells come nearest 212,000, with
the hold buffers that the SRAM inputs will need. The placed engine holds
37,921 cells before the clock tree and hold repair, and the top about 9,700.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Placed cells (estimate)
     - Distance from 212,000
     - Throughput at 8 iterations
   * - 6
     - 6 x 37,921 + 9,713 = 237,239
     - +25,239
     - 3.10 Gb/s
   * - 7
     - 275,160
     - +63,160
     - 3.61 Gb/s
   * - 8
     - 313,081
     - +101,081
     - 4.13 Gb/s

``ENGINES`` is therefore 6, which still carries the drive's 2.8 Gb/s. The top
bench measured 3.108 Gb/s with 6 engines (``bench_user_gbps``, commit
da97b3a). Hold buffers will add to every engine, which only widens the margin
of this choice.
