.. ----------------------------------------------------------------------------
.. 014_spare_cells.rst
.. Spare cell clusters at both levels and both revisions
.. ----------------------------------------------------------------------------

======================
014 Spare Cells
======================

1 Runs
======

Runs 77 to 80 build both levels of both revisions with the spare clusters of
Section 9.3 of the specification, from the layouts of release 1.1 onwards:
their stamps redid each level from global placement. The figures are the
flow's own (``reports/final.figures`` of the finish stage), and for the
engines also those of ``signoff run --only slack,clocks,electrical,sdc,
constrained``, which agree with them. OpenROAD ran at 6 threads, with other
work on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Release 1.1 (setup, hold FF)
   * - 77
     - base engine
     - +10.1
     - +23.0 / +6.5
     - +5.5, +4.8
   * - 78
     - final engine
     - +5.5
     - +31.2 / +8.9
     - +8.1, +3.8
   * - 79
     - base top
     - +7.9
     - +38.4 / +12.2
     - +13.1, +9.2
   * - 80
     - final top
     - +9.3
     - +32.6 / +6.3
     - +12.6, +13.4

Every run routed with no DRC marker and no antenna violation. Setup in both
tops and in the final engine came out 2.6 to 5.2 ps below release 1.1, and
every figure is positive. Sign-off's timing checks were run on the engines
only, so the tops' figures are the flow's.

2 Clock of the Spare Flops
==========================

A spare flop with its clock pin tied low was added to the routed base engine
of release 1.1, and ``signoff run signoff/ldec_engine.toml --only slack,
clocks,electrical,sdc,constrained`` passed all five checks: its constrained
check read "0 register clock pins have no clock" and "0 registers are clocked
in no mode". The flow's own ``check_setup -no_clock`` on the same database
reported "There is 1 unclocked register/latch pin" (``spare_0_flop_0/CLK``),
and every stage and the flat timing check stop on it. The spare flops were
therefore joined to ``clk`` before the clock tree, which adds 40 sinks to each
engine's tree and 44 to the top's.

3 Hold in the Base Engine
=========================

Run 77 first ended its routing at +0.2 ps of hold at FF, on a shift path from
``u_ctrl.step_q[2]`` into ``u_writeback.delta_sum_q[0][19]/SI`` whose clock
arrivals differ by 44 ps. The tree with the spare sinks had moved the two
leaves apart. The engine's ECO now takes the top's delay cells at every
endpoint under 5 ps (``eco_hold_cells``), which put one HB4 cell at each of
three endpoints and gave +6.5 ps. The final engine found no endpoint under
5 ps.

4 Global Route of the Base Top
==============================

Run 79 first stopped in global route at GRT-0116, after electrical repair,
when the incremental route left M4 one track over on six gcells along the
upper engines' port edge (x 266 to 279 um, y 168 um). The first global route
had no overflow. The base revision's M4 adjustment went from 0.25 to 0.20,
and the stage then ended with no overflow. The final top routed at 0.25.

5 Checks
========

The project's own checks gave the lines below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make targets``, base engine
     - PASS; utilization 45.6% without the spares, spare area 38.5 um2 in
       300 cells, 20 clusters of 15 cells, spread 17.4 um (limit 22 um)
   * - ``make targets-final``, final engine
     - PASS; utilization 46.3%, spare area 38.5 um2, spread 17.4 um
   * - ``make test-targets``
     - rejected: spread 71.9 um with the clusters of the northern half removed
   * - scan shift, both engines
     - PASSED, 40 spare flops passed over off the chains
   * - ``make test-scan-shift``
     - rejected every bad case, the new one as "spare flop spare_0_flop_0 is
       on no chain and its D is not tied"

   * - ``make targets``, base top
     - PASS; 22 clusters of 15 cells, spare area 42.3 um2, spread 17.1 um
   * - scan shift, base top
     - PASSED, 28 chains, 26,125 flops
   * - ``make targets-final``, final top
     - PASS; 22 clusters of 15 cells, spare area 42.3 um2, spread 17.1 um
   * - scan shift, final top
     - PASSED, 28 chains, 26,389 flops, 84 spare flops passed over (44 of
       the top, 40 of the engine module)

``make flat-timing``, ``make figures`` for the tops, the drop maps and whole
sign-off runs were not run.

6 Open: Slew on the hclk Tree of the Final Top
==============================================

The final top's finish stage reports one slew violation,
``clkbuf_leaf_21_hclk/A`` at 483.1 ps against 320 ps, which sign-off's
electrical check would fail. The leaf buffer stands at the north end of the
west channel (161.8, 306.2 um), 4 um from the spare cluster of that channel
end, and its input net runs from ``clkbuf_1_0__f_hclk`` in the spine at
(298.2, 172.5 um). Both ECO passes left it (``slew_pins_left 1``), since
their moves do not take clock branch nets. Whether the cluster at that end
displaced the AHB port registers or the ECO's reroute lengthened the wire was
not established, and the final top has no fix yet.
