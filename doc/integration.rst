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
with the budgets. This project's top puts a buffer at each engine pin whose
routed net stands over 90% of its budget, in its ECO.

Hold across the engine's edge reads 4 to 6 ps worse in flat timing than through
the engine's timing views (release run 96: +2.5 ps through the view and -2.7 ps
flat, into engine 0's ``ld_llr[100]`` at FF). A top that times the engine by
its views should close such paths with that much margin, as this project's top
does with 10 ps, or judge them flat. With that margin the base top of release
run 102 reads +4.9 ps flat at FF.

5 Power
=======

VDD and VSS form one domain. The top's grid runs to M9, and its feed points
are bumps on the M9 straps at a 40 um pitch for each rail, 16 um pads, each
over a crossing of its own rail's M8 and M9 straps, listed in
``signoff/ldec_top.bumps.toml``. The static drop limit of 3% is shared as
0.5% in the engine and 2.5% at the top. The engine reads 0.46% (VDD) and
0.39% (VSS), the top 1.31% and 1.72% (sign-off of top run 43).

Each SRAM clock pin of the engine is driven by a clock gate beside it, open
only in the cycles in which its port is used; the gates' test enables are tied
low, and the engine's timing views include them. The workload power of
release 1.4 (runs 109 to 112) is 59.2 mW for the base engine and 60.1 mW for
the final one, and 363.0 and 368.4 mW for the two tops, within the
specification's goals of 62.0 and 380.0 mW; the drop there reads 0.33% in the
base engine and 1.31% at the base top (worst rail).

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

Release 1.4 is one ``make signoff`` from a clean checkout of commit aa3e2e8
(runs 109 to 112). The engines of both revisions are signed off (SIGNOFF PASS,
runs 109 and 111), with every engine pin held to 320 ps and each output to its
load budget (section 4), and their workload power within the goal. Both tops
pass every check of the command but DRC, where the command flags the landings
of the engine grid's vias over the SRAMs at the top and not in the engine's
own run (section 9), and end SIGNOFF OPEN (runs 110 and 112); they are not
signed off. The project's own checks of the release, and what they read, are
in record 018 and the README. The open items are listed in
``signoff/pending`` and in the README with the runs that read them.

9 DRC over the SRAMs
====================

The SRAMs (``fakeram7_64x256`` and ``fakeregfile_128x64``) have no layout in
the kit and are empty cells in the GDS. The engine's grid reaches their M4
supply rails through M4-M5 via cells whose M4 landing is as tall as the rail
(0.096 um). In silicon each landing merges with the SRAM's own rail, so the
landings stay as the grid needs them and are not reshaped for the deck.

The drc check of the sign-off command runs the kit's deck on a sample of
10 um windows, drawn with a weight on signal wiring. The deck and its switches
are the same at both levels. The engine's run draws each SRAM as its LEF pins
(its report notes "black boxes with no layout, taken as their LEF pins"), and
the M4 rails of those pins lie under the landings and merge with them. The
top's run reads the engine's GDS, in which the SRAM cells are empty and no
rail is drawn. Each landing then stands alone, and its 0.096 um vertical edges
break M4.W.3, which forbids an M4 width of an even multiple of the 24 nm
minimum. The window files of the two runs compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 14 14 12

   * - Run
     - Windows drawn
     - Windows with landings
     - Landings
     - On a LEF rail
     - M4.W.3 markers
   * - Base engine, release run 73
     - 48 of 240
     - 5
     - 444
     - 444
     - 0
   * - Base top of run 71
     - 324 of 1617
     - 189
     - 14,751
     - 0
     - 21,595

``make drc-trace`` finds the M4 shape under every marker of the top's run and
the cell that holds it. Each of the 21,595 markers lies on a landing inside an
SRAM outline, in the two via cells below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Via cell
     - SRAM
     - Landing (um)
     - Markers
   * - ``VIA_via4_5_216_96_2_1_250_58``
     - ``fakeram7_64x256``
     - 0.216 x 0.096
     - 19,852
   * - ``VIA_VIA45_1_5_58_58``
     - ``fakeregfile_128x64``
     - 0.312 x 0.096
     - 1,743

The rows ``ldec_top:drc`` and ``ldec_top_final:drc`` of ``signoff/pending``
stay open for this rule, and the project's own checks below stand in for it.
Each of them rejects its bad case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Check
   * - ``drc-macro-pins``, ``drc-macro-pins-final``
     - Every marker of M4.W.3 at the top lies inside an SRAM outline.
   * - ``drc-trace``, ``drc-trace-final``
     - Every marker of M4.W.3 at the top lies along the M4 landing of a via
       cell inside an SRAM outline.
   * - ``drc-coverage``, ``drc-coverage-final``
     - The windows drawn by a configuration's default run and its seed runs,
       the windows never drawn, and no judged marker outside the SRAMs.

A seed run is started as ``signoff run signoff/CONFIG.toml --only drc --seed N
--out build/signoff/CONFIG_drc_seedN``. Because the draw favours signal
wiring, the SRAM areas are seldom drawn. The base engine of release run 73,
with its default draw and seeds 1 to 4, drew the windows below, 117 of the 240 at least once and 12 of
the 128 that overlap an SRAM. The other 123 were never checked.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Windows
     - Not drawn before
     - Over an SRAM
   * - Default seed
     - 48
     - 48
     - 5
   * - Seed 1
     - 48
     - 29
     - 4
   * - Seed 2
     - 48
     - 20
     - 4
   * - Seed 3
     - 48
     - 10
     - 2
   * - Seed 4
     - 48
     - 10
     - 0

A drc run of the base engine took 18 to 23 minutes at two jobs on a shared
machine (14 minutes within the engine's full sign-off run), and the base
top's run took 58 minutes at four jobs. The final revision was not run for
these figures.
