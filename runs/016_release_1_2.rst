.. ----------------------------------------------------------------------------
.. 016_release_1_2.rst
.. Output buffers at their pins, rail ends, release 1.2
.. ----------------------------------------------------------------------------

=====================================================
016 Output Buffers, Short Rail Ends and Release 1.2
=====================================================

1 Runs
======

Runs 91 and 92 are the base and final engines with the output buffers held
at their pins (Section 2), from the floorplan on, at the Makefile's thread
counts in the work tree's build. Runs 93 and 94 are the same engines again
from the clock tree on, with the tree buffers moved off short rail ends
(Section 3). Their views are those committed with the release. Runs 95 to 98
are release 1.2, one ``make signoff`` from a clean clone of the release
commit (Section 4). Figures are sign-off's unless the flow is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 91
     - base engine, output buffers at their pins
     - ECO with no resize, routed clean; SIGNOFF FAIL on ``ir`` only
       (VSS 0.54%, Section 3)
   * - 92
     - final engine, the same
     - SIGNOFF PASS, 30 checks, +6.3 ps, +29.3 / +7.6 ps
   * - 93
     - base engine, tree buffers off short rail ends
     - SIGNOFF PASS, 29 checks, +5.9 ps, +21.3 / +5.0 ps, drop 0.30% /
       0.31%
   * - 94
     - final engine, the same
     - SIGNOFF PASS, 30 checks, +5.8 ps, +32.2 / +9.2 ps, drop 0.26% /
       0.31%

2 Output Buffers at Their Pins
==============================

In run 87 the final engine's ECO resized the port buffers of ``ul_tag[6]``
and ``ul_tag[11]`` from BUFx3 to BUFx4 for the slew limit, and its routing
then left 21 markers that a full reroute from the guides did not clear. The
cause lay in placement. The ``ul_tag`` pins lie above the north-east APP
memory (x 117.5 to 131.3 um), and global placement had left their buffers
beside the registers, about 50 um west:

.. code-block:: text

   ul_tag[6]   pin 123.0, 144.4   place11727 BUFx3   72.4, 142.6   (run 85's placement)
   ul_tag[11]  pin 127.6, 144.4   place11720 BUFx3   70.4, 142.0

Each port net therefore ran along the top rows under the ``ul_data`` pins
with its 50 fF budget at the end, and a larger driver on the routed database
had no room beside it. Every engine output's buffer is now held at its pin,
clamped into the core, through global placement, and legalised to the nearest
free site afterwards (``output_buffers_at_pins``). The buffers of the pins
over the SRAM stand at its west edge:

.. code-block:: text

   ul_tag[6]   pin 123.0, 144.4   output349 BUFx3   115.9, 142.6   (run 92's placement)
   ul_tag[11]  pin 127.6, 144.4   output339 BUFx3   115.6, 142.6

.. list-table::
   :header-rows: 1

   * - Final engine
     - Run 87
     - Run 92
   * - Port buffers resized in the ECO
     - 2
     - 0
   * - Routing markers after the ECO
     - 21
     - 0
   * - Worst slew at SS
     - not reached
     - 314.7 ps, inside the engine (``_54382_/B2``)
   * - Setup, hold SS / FF (sign-off)
     - not reached
     - +6.3 ps, +29.3 / +7.6 ps

The base engine of run 91 needed no resize either, where run 86 had resized
one buffer and read 318.8 ps at ``ul_tag[11]``.

3 Tree Buffers at Short Rail Ends
=================================

Run 91's sign-off failed one check:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 843 s
           fail drop/VSS: 0.54171 % (at most 0.5), 3.79 mV at clkbuf_leaf_99_clk_regs (65.448, 30.78)

Two BUFx12 of the clock tree, the leaf buffer ``clkbuf_leaf_99_clk_regs`` and
the sign memory's own buffer ``clkbuf_sram_5`` that the flow puts beside it,
stood at the east end of a row that the halo of ``u_sign0`` cuts at x =
66.0 um. The core grid's last M5 strap that reaches those rails is at x =
63.4 um, and the next one (66.1 um) lies past the row's end, so the rails feed
that end from one side only. The drop rose along the rail from 1.3 mV at the
strap to 3.8 mV at the buffers. Run 86 had put the same leaf 4 um from the
row end and read 0.27%. The clock-tree stage now moves every tree buffer that
stands nearer than one strap pitch (2.7 um, ``cts_rail_end_um``) to a row end
inside the core inward by that distance before it legalises the tree: 48
buffers in the base engine and 44 in the final.

Runs 93 and 94 rebuilt both engines from the clock tree with this change:

.. list-table::
   :header-rows: 1

   * - Static drop (VDD / VSS), sign-off
     - Run 86 (base)
     - Run 91 (base)
     - Run 93 (base)
     - Run 94 (final)
   * - Worst
     - 0.26% / 0.27%
     - 0.38% / 0.54%
     - 0.30% / 0.31%
     - 0.26% / 0.31%
   * - At
     - not kept
     - ``clkbuf_leaf_99_clk_regs``
     - ``place11593`` (65.5, 28.6)
     - ``hold15573`` (65.6, 24.8)

The worst cells still stand at row ends beside ``u_sign0``, but they are now
a small buffer and a hold cell, which draw little current.

4 Release 1.2
=============

Release 1.2 is one ``make signoff`` from a clean clone of commit 863a3cd, with
an empty build folder, run from 19:02 to 22:11 with signoff 1.6d. It ended with ``make signoff:
failed: ldec_top(OPEN) ldec_top_final(OPEN) flat-timing engine-loads``. Runs
95 and 96 are the base engine and top, runs 97 and 98 the final engine and
top. The engines' layouts, views and sign-off figures equal those of runs 93
and 94, and the committed views equal the rebuilt ones. The clone has no lock
folder beside it, so each run's ``lock`` check is N/A. ``signoff lock`` in
the work tree compared the limits files with the lock and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (95)
     - Base top (96)
     - Final engine (97)
     - Final top (98)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
   * - Setup SS (ps)
     - +5.9
     - +15.0
     - +5.8
     - +7.4
   * - Hold SS / FF (ps)
     - +21.3 / +5.0
     - +57.7 / +2.5
     - +32.2 / +9.2
     - +46.5 / +7.9
   * - Worst slew at SS (ps)
     - 301.5
     - 311.7 (``scan_out[24]``)
     - 295.9
     - 306.9 (``scan_out[24]``)
   * - Static drop VDD / VSS
     - 0.30% / 0.31%
     - 1.31% / 1.71%
     - 0.26% / 0.31%
     - 1.32% / 1.72%
   * - Port register skew (ps)
     - 30.5 (SS)
     - 42.8 (SS)
     - 25.3 (SS)
     - 44.7 (SS)
   * - Placed cells
     - 39,604
     - 10,408
     - 40,465
     - 10,648
   * - DRC markers
     - 0
     - 22,050 (M4.W.3)
     - 0
     - 21,888 (M4.W.3)

The ECO's last closing figures and sign-off's agree within 0.1 ps in the
engines and within 1.2 ps at the tops (``runs/eco_figures.py``). At the tops
only setup differs, by 0.8 and 1.2 ps. Sign-off's worst setup path of each top
is an ingress input (``in_llr`` into ``u_ingress``), and the cause of the
difference was not traced:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - ECO (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - ldec_engine (eco.summary)
     - setup SS
     - +5.9
     - +5.9
     - -0.0
   * - ldec_engine (eco.summary)
     - hold SS
     - +21.2
     - +21.3
     - -0.1
   * - ldec_engine (eco.summary)
     - hold FF
     - +5.0
     - +5.0
     - +0.0
   * - ldec_top (eco_2.summary)
     - setup SS
     - +14.2
     - +15.0
     - -0.8
   * - ldec_top (eco_2.summary)
     - hold SS
     - +58.3
     - +57.7
     - +0.6
   * - ldec_top (eco_2.summary)
     - hold FF
     - +2.5
     - +2.5
     - -0.0
   * - ldec_engine_final (eco.summary)
     - setup SS
     - +5.8
     - +5.8
     - +0.0
   * - ldec_engine_final (eco.summary)
     - hold SS
     - +32.2
     - +32.2
     - -0.0
   * - ldec_engine_final (eco.summary)
     - hold FF
     - +9.2
     - +9.2
     - -0.0
   * - ldec_top_final (eco_2.summary)
     - setup SS
     - +6.2
     - +7.4
     - -1.2
   * - ldec_top_final (eco_2.summary)
     - hold SS
     - +46.5
     - +46.5
     - +0.0
   * - ldec_top_final (eco_2.summary)
     - hold FF
     - +7.9
     - +7.9
     - -0.0

Workload power by kind, from the sign-off reports (``runs/power_kinds.py``).
Clock, sequential, combinational and macro add up to the total. Internal,
switching and leakage, as the reports give them, do not (47.3 mW of the base
engine's 77.3 mW):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - ldec_engine
     - ldec_top
     - ldec_engine_final
     - ldec_top_final
   * - total
     - 77.31
     - 471.62
     - 77.93
     - 475.47
   * - internal
     - 37.44
     - 4.18
     - 37.46
     - 4.31
   * - switching
     - 8.79
     - 3.58
     - 9.40
     - 3.56
   * - leakage
     - 1.08
     - 0.01
     - 1.08
     - 0.01
   * - clock
     - 4.04
     - 2.24
     - 4.12
     - 2.27
   * - sequential
     - 5.52
     - 2.86
     - 5.59
     - 2.87
   * - combinational
     - 9.26
     - 2.66
     - 9.68
     - 2.74
   * - macro
     - 58.49
     - 463.86
     - 58.55
     - 467.59

The worst paths that sign-off read:

.. code-block:: text

   ldec_engine        setup/func/SS  +5.9 ps  load_slot[0]$_SDFFE_PP0P_/QN to u_app1.u_ram/wd_in[17]
   ldec_engine        hold/func/FF   +5.0 ps  g_slice[30].u_slice.index_q[0]$_SDFFE_PP0P_/QN to u_minima.u_ram/wd_in[245]
   ldec_top           setup/func/SS +15.0 ps  in_llr[24] to u_ingress.llr_q[24]$_DFFE_PP_/D
   ldec_top           hold/func/FF   +2.5 ps  engine_ld_llr[548]$_DFF_P_/QN to g_engine[0].u_engine/ld_llr[100]
   ldec_engine_final  setup/func/SS  +5.8 ps  u_sign1.u_ram/rdata_out[42] to permute_b_q[76]$_DFF_P_/D
   ldec_engine_final  hold/func/FF   +9.2 ps  g_slice[0].u_slice.s1_edge[0]$_SDFF_PP0_/QN to g_slice[18].u_slice.old_magnitude1_q[0]$_DFF_P_/SI
   ldec_top_final     setup/func/SS  +7.4 ps  in_llr[102] to u_ingress.llr_q[102]$_DFFE_PP_/D
   ldec_top_final     hold/func/FF   +7.9 ps  haddr[8] to u_ahb_regs.write_address_q[6]$_DFFE_PP_/D

The base top's worst hold, +2.5 ps at FF, ends at an engine input through the
engine's view. The ECO's second pass started from -3.8 ps there and added
77 delay cells, and stopped short of its 5 ps margin.

5 Project Checks
================

The project's own checks ran at the end of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - ``fourstate``
     - pass, bad case rejected
     - pass
   * - ``scan-shift``
     - 4 engine and 28 top chains pass, bad cases rejected
     - 4 and 28 pass
   * - ``flat-timing``
     - FAIL: hold -2.7 ps at FF
     - setup +7.4 ps, hold +7.9 ps at FF
   * - ``targets``
     - utilization 45.1%, 20 and 22 spare clusters, spread 17.4 and 17.1 um,
       SLVT 11.1% and 0.8%
     - 46.1%, 20 and 22 clusters, 17.3 and 17.1 um, SLVT 9.4% and 1.5%
   * - ``engine-loads``
     - FAIL: 1 of 372 over budget
     - 372 of 372 within
   * - ``drc-macro-pins``
     - 22,050 markers inside the SRAMs, 0 outside
     - 21,888 inside, 0 outside
   * - ``drc-trace``
     - 22,050 on via landings, 0 untraced
     - 21,888 on via landings, 0 untraced
   * - ``drc-coverage``
     - engine 97 of 240 windows, top 532 of 1,617; 0 judged markers outside
       the SRAMs
     - engine 96 of 240, top 530 of 1,617; 0 outside

Flat timing of the base top failed on one path:

.. code-block:: text

   mode   corner engines   setup ps    hold ps unannotated partial constrained
   func   SS           6        5.9       30.3           0       0         yes
   func   FF           6      204.8       -2.7           0       0         yes
   FAIL func/FF: hold slack -2.7 ps (engine_ld_llr[548]$_DFF_P_/QN to g_engine[0].u_engine/ld_llr_q[100]$_DFF_P_/D), TNS -9.1 ps

The top's sign-off reads that path through the engine's view at +2.5 ps, its
worst hold at FF, 5.2 ps better than flat timing. Neither ECO pass put a delay
cell on that engine input. The second pass chose its endpoints from the first
pass's extraction, and its own reroute then moved this one under the 5 ps
margin. The ECO's extra 10 ps for paths that start in an engine (record 015)
does not cover paths that end in one, as this one does. The final top passes.

``make engine-loads`` failed on one engine output of the base top:

.. code-block:: text

   FAIL g_engine\[3\].u_engine/ul_pass 11.29 fF over its budget of 10 fF
   ul_pass             11.29      10.66         10  g_engine\[3\].u_engine/ul_pass
   FAIL: 372 engine output pins, 1 over budget or unmeasured

The ``ul_pass`` budget came from a worst net of 6.9 fF in runs 71 and 72. The
top's flow routes the engine outputs without regard to the budgets, and this
net came out longer. Both misses stand in ``signoff/pending``.

6 DRC Rows and Coverage
=======================

``make drc-trace`` put every M4.W.3 marker of both tops on a grid via landing
inside an SRAM: 20,307 on ``VIA_via4_5_216_96_2_1_250_58`` and 1,743 on
``VIA_VIA45_1_5_58_58`` in the base top, 20,145 and 1,743 in the final top.
The rows keep their ``tool:`` reasons with these figures.

Each engine's drc ran with its default draw and seeds 1 and 2, and each top's
with its default draw and seed 1, each in a folder of its own. The base
engine's runs drew 97 of its 240 windows (10 of the 128 over SRAMs) and left
143 unchecked, the final engine's 96 (11 over SRAMs) and left 144. The base
top's runs drew 532 of 1,617 windows and left 1,085 unchecked, the final
top's 530 and left 1,087. No judged marker lies outside an SRAM outline at
either level. ``checks/drc_coverage.py`` lists the drawn and never-drawn
windows of each run.

7 Open and Not Run
==================

The two misses of Section 5 are open. Neither was attempted again in this
release. The tops' DRC and record rows stay open on the ``tool:`` row. The
final revision's checks have no bad cases of their own; those of the base
serve the same scripts. No run here was repeated on another machine.
