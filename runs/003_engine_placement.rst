.. ----------------------------------------------------------------------------
.. 003_engine_placement.rst
.. Engine placement timing at 1.0 GHz
.. ----------------------------------------------------------------------------

=================================
003 Engine Placement Timing
=================================

1 Before Repair
===============

Global placement of the 170 x 120 um outline read WNS -199 ps. Every path in the
report started at one register and ended at the rotator input registers:

.. code-block:: text

    Startpoint: g_slice[0].u_slice.s1_edge[4]$_DFF_P_
    Endpoint: permute_a_q[138]$_DFF_P_
                                -199.0   slack (VIOLATED)

Synthesis merges the slices' equal stage-1 edge-index registers into one flop,
so the edge index that selects min0 or min1 for R_old and R' is broadcast to all
32 slices through a buffer tree of about 200 ps, ahead of the delta adders.

2 Repair
========

Repair after placement (resizing, buffering and 585 swaps to LVT or SLVT)
closed the outline to WNS +0.3 ps with 37,921 cells and 1.5% SLVT. In the chosen
157.6 x 142.6 um outline (record 002) placement reads +4.6 ps with 35,813 cells
and no SLVT, and global route reads -34.5 ps:

.. code-block:: text

    Startpoint: sign_read_swap$_DFF_P_
    Endpoint: permute_a_q[166]$_DFF_P_
     32   27.0   44.1  131.7  266.2 v place11929/Y (BUFx10_ASAP7_75t_L)
                             962.1   data arrival time
                             927.6   data required time

The iteration-parity register that selects which sign memory holds the old
signs fans out to all 64 sign multiplexers of the slices and spends 266 ps
before the first gate, ahead of the R' - R_old carry chain.

3 Next Fix
==========

Both paths are broadcasts of one control register into the slices. The next RTL
change gives each group of slices its own copy of the edge index and of the
sign-select register, kept apart in synthesis, so that no tree stands ahead of
the delta adders. It was not made in this round because placed timing already
meets the 5% target (-50 ps) at both levels.
