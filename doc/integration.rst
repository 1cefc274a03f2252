.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of both revisions
.. ----------------------------------------------------------------------------

==================================
Mirpur-LDEC Integration Notes
==================================

1 Deliverables
==============

Mirpur-LDEC is delivered as the top level ``ldec_top`` with six hardened
``ldec_engine`` partitions, in two revisions that share one outline and one set
of pins. ``make views`` builds every level from the checkout and collects its
views under ``build/handoff/``, one folder for each level and revision, as
listed below. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Content
   * - ``ldec_engine``, ``ldec_engine_final``
     - GDS, netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, SDC of the
       ``func`` and ``shift`` modes, and ``pin_order.txt``
   * - ``ldec_top``, ``ldec_top_final``
     - GDS (with the engines merged), netlist, SPEF and SDC of both modes

The Liberty views of the engine are written from the routed engine, one
session a corner, from an SDC without a driving cell. The SRAM views of the
kit are typical only, so every figure on a path through an SRAM is an
estimate.

2 Clocks and Resets
===================

The clocks and resets are listed below. Each enters on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Value
     - Entry and use
   * - ``clk``
     - 1.0 GHz (``func``), 100 MHz (``shift``)
     - Over the channel west of the die's middle, down to the spine and along
       it to each engine's clock pin at the middle of its port edge; in the
       final revision two repeaters stand in that channel on the port's wire
       to the engines' root buffer
   * - ``hclk``
     - 400 MHz (``func``), 100 MHz (``shift``), asynchronous to ``clk``
     - Beside ``clk``, to the AHB registers and crossings at the spine's
       centre
   * - ``rst_n``
     - active low
     - Asserted asynchronously, released through a synchroniser in the ``clk``
       domain. Assert it at least 2 ``clk`` cycles after the first ``hclk``
       edge with ``hresetn`` low.
   * - ``hresetn``
     - active low
     - Synchronous to ``hclk``, released by the AHB rules. A transfer in the
       first cycle after its release is taken.

Each reset may be applied alone. Their effects are given in the interface
datasheet, Section 6.

3 Modes
=======

The two modes are set by case values on the scan ports, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - mission
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz through 28 chains (4 for each engine and 4 for
       the shared logic), with the reset synchroniser and clock gates bypassed

4 Port Budgets
==============

The budgets below are those of the specification, counted from the mean
clock arrival at the top's registers. In ``shift`` every port has half the
period.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget
   * - ``in_*`` inputs (west edge)
     - ``clk``
     - input 500 ps
   * - ``in_ready``, ``out_*`` outputs (east edge)
     - ``clk``
     - output 400 ps
   * - ``out_ready``
     - ``clk``
     - input 500 ps
   * - AHB-Lite inputs (north edge)
     - ``hclk``
     - input 1.25 ns
   * - AHB-Lite outputs
     - ``hclk``
     - output 1.1 ns

Every ingress input and ``out_ready`` is captured in a register at the port,
and ``in_ready`` and every ``out_*`` output come from registers.

The engine's own constraints hold every engine pin to the 320 ps slew limit
in both modes, drive every input with a BUFx4 and give each output a load
budget, from 10 fF (``ul_pass``) to 50 fF (``ul_tag``), listed in Section 11.1
of the specification. An integrator who places the engine must keep each
output's extracted net within its budget and each input's slew within the
limit. ``make engine-loads`` compares the top's extracted engine output nets
with the budgets.

5 Power
=======

VDD and VSS form one domain. The top's grid runs to M9, and its feed points
are bumps on the M9 straps at a 40 um pitch for each rail, 16 um pads, each
over a crossing of its own rail's M8 and M9 straps, listed in
``signoff/ldec_top.bumps.toml``. The static drop limit of 3% is shared as
0.5% in the engine and 2.5% at the top. The engine reads 0.46% (VDD) and
0.39% (VSS), the top 1.31% and 1.72% (sign-off of top run 43).

The engine's LEF gives each M6 supply strap as segments 10.8 um long, cut
between the top's M7 strap pairs; an integrator whose grid crosses the engine
elsewhere gets the same metal, and a drop analysis that draws a block's
current at the centres of its pin shapes then spreads it over the engine.

The top's clock tree gives each engine's ``clk`` pin a buffer of its own
beside the pin. The engine is signed off with the drive of a BUFx4 at ``clk``;
a long shared clock net with 150 ps of slew at the pin cost 17 ps of setup
inside the engines in flat timing (record 011).

6 Pin Order and Outline
=======================

The engine is 152.7 x 144.7 um with every signal pin on its north edge on M5
and its supply pins on its M6 straps. ``pin_order.txt`` lists each pin with
its edge, layer and position, read from the engine's abstract, and is the same for both
revisions. The top is 482.3 x 325.9 um: ingress pins on the west edge, output
pins on the east edge, clocks, resets, AHB-Lite and scan on the north edge.

7 Revisions
===========

The final revision adds weak-byte erasure flags: in the last iteration a
written-back bit is weak when ``CONFIG.threshold`` is not 0 and its magnitude
is at most the threshold, and a byte with a weak bit is flagged on ``out_side``
and counted in ``FLAGGED_BYTES``. The base revision drives ``out_side`` to 0.
``ID`` reads revision 0x01 in the base and 0x02 in the final revision. Ports,
pins, pin order and outline are equal in both, which the final sign-off
configurations check against the base layout.

8 Sign-off State
================

Release 1.1 is one ``make signoff`` from a clean checkout of commit 387cacb
(runs 73 to 76). The engines of both revisions are signed off (SIGNOFF PASS,
runs 73 and 75). Both tops pass every check of the command but DRC, where the
command flags the SRAMs' LEF supply rails inside the engines at the top and
not in the engine's own run, and end SIGNOFF OPEN (runs 74 and 76); they are
not signed off. The project's own checks pass on both revisions (flat timing,
scan shift, four-state reset, DRC markers held to the SRAMs, targets). The
top's SDC holds every pin to the 320 ps slew limit, the engines' input pins
and the ports included, which the engine's views leave without one. An
integrator who places the engine elsewhere must hold its input pins to that
limit in the same way, since the engine's own sign-off does not judge the
slew at its ports. The open items are listed in ``signoff/pending`` and in
the README with the runs that read them.
