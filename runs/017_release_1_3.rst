.. ----------------------------------------------------------------------------
.. 017_release_1_3.rst
.. Engine edges at the top, release 1.3
.. ----------------------------------------------------------------------------

============================================
017 Engine Edges at the Top and Release 1.3
============================================

1 Runs
======

Release 1.2 (record 016) left two of the project's checks failing on the base
top, both at the engines' edges: flat timing read -2.7 ps of hold at FF into
an engine input, and one engine output's net stood over its load budget. Both
were closed in the top's ECO (commit 3401655, Sections 2 and 3).

Run 99 is the base top's ECO of commit 3401655, with finish and GDS, on a copy
of release 1.2's routed base top (run 96's ``7_route.odb``), in the work tree's
build at the Makefile's thread counts. Its sign-off ran without the drc,
bench, coverage, mutants, levels and record checks, and ``make flat-timing``
and ``make engine-loads`` read that sign-off's netlist and parasitics, with
the base engine's of run 95. Run 100 is the final top's ECO of the same commit
on release 1.2's routed final top: the ECO took the same steps as in run 98,
and its ``final.def`` equals run 98's byte for byte. Runs 101 to 104 are
release 1.3, one ``make signoff`` from a clean clone of commit 3401655
(Section 4). The machine was replaced between runs 100 and 101, and the
databases of runs 99 and 100 went with it; their figures here were read
before then. Figures are sign-off's unless the flow is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 99
     - base top, ECO of commit 3401655 on run 96's routed database
     - 22 checks pass (drc, bench and the project group not run); +15.1 ps,
       +57.8 / +8.4 ps; flat timing hold +4.9 ps at FF; engine outputs
       within budget
   * - 100
     - final top, the same on run 98's routed database
     - ``final.def`` equal to run 98's

2 Hold Into an Engine
=====================

The ECO repairs hold with delay cells at each endpoint under 5 ps, and since
record 015 with 10 ps more where the endpoint's worst path starts at an
engine pin, since the engine's view reads such paths better than flat timing
does. Run 96's worst hold ran the other way, from the spine into an engine:

.. code-block:: text

   run 96, sign-off (view)   +2.5 ps  engine_ld_llr[548]$_DFF_P_/QN to g_engine[0].u_engine/ld_llr[100]
   run 96, flat timing       -2.7 ps  engine_ld_llr[548]$_DFF_P_/QN to g_engine[0].u_engine/ld_llr_q[100]$_DFF_P_/D

The 10 ps now also go to every endpoint whose worst path ends at an engine
pin. In run 99's first pass, 288 of the 310 endpoints that took cells are
``ld_llr`` pins of engines 0 and 1, 18 their ``ld_tag`` pins, and 4 the
``ul_ready`` and ``ul_grant`` pins of engines 4 and 5:

.. list-table::
   :header-rows: 1

   * - Base top ECO
     - Run 96
     - Run 99
   * - Delay cells, first pass
     - 205
     - 310
   * - Delay cells, second pass
     - 77
     - 77
   * - Hold FF after the second pass (flow, extracted)
     - +2.5 ps
     - +8.4 ps
   * - Hold FF in flat timing
     - -2.7 ps
     - +4.9 ps (``engine_ld_tag[34]`` into engine 0's ``ld_tag_q[2]``)
   * - Setup SS (sign-off)
     - +15.0 ps
     - +15.1 ps

The second pass still starts from endpoints that the first pass's reroute
moved under 5 ps (the worst at +2.5 ps, engine 0's ``ld_llr[138]``). The
final top's first pass finds no endpoint under its margins, as in run 98.

3 Engine Output Loads
=====================

Run 96's ``make engine-loads`` found engine 3's ``ul_pass`` at 11.29 fF
against its budget of 10 fF. Its only load was a BUFx2 that the top's
placement had set 44 um east of the pin:

.. code-block:: text

   g_engine[3].u_engine/ul_pass  driver (247, 151)  wire 10.66 fF  total 11.29 fF
   place4024/A                   load   (291, 155)  setup slack 395.6 ps

The ECO now reads each engine output's extracted net (wire and pins, at SS)
against its budget, the ``set_load`` of the engine's SDC, and gives a net over
90% of its budget a BUFx4f at the engine pin, where the path keeps 30 ps of
setup slack above the ECO's margin. In run 99 only that net qualified; its
buffer stands at (247.3, 153.1), and engine 3's ``ul_pass`` now drives only
the stub to it. ``make engine-loads`` on run 99's sign-off parasitics:

.. code-block:: text

   ul_pass              3.99       3.42         10  g_engine\[4\].u_engine/ul_pass
   PASS: 372 engine output pins, 0 over budget or unmeasured

4 Release 1.3
=============

Release 1.3 is one ``make signoff`` from a clean clone of commit 3401655, with
an empty build folder, run from 00:35 to 03:31 with signoff 1.6d on a replaced
machine. It ended with ``make signoff: failed: ldec_top(OPEN)
ldec_top_final(OPEN)``: every project check passed. Runs 101 and 102 are the
base engine and top, runs 103 and 104 the final engine and top. The engines'
sign-off figures equal those of release 1.2 (runs 95 and 97), and the
committed views equal the rebuilt ones byte for byte. The base top's ECO took
the same steps as run 99 (the same cell counts and figures in both passes),
and the final top's the same as run 98. The clone has no lock folder beside
it, so each run's ``lock`` check is N/A. ``signoff lock`` in the work tree
compared the limits files with the lock and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (101)
     - Base top (102)
     - Final engine (103)
     - Final top (104)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
   * - Setup SS (ps)
     - +5.9
     - +15.1
     - +5.8
     - +7.4
   * - Hold SS / FF (ps)
     - +21.3 / +5.0
     - +57.8 / +8.4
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
     - 43.3 (SS)
     - 25.3 (SS)
     - 44.7 (SS)
   * - Placed cells
     - 39,604
     - 10,514
     - 40,465
     - 10,648
   * - Workload power (mW)
     - 77.3
     - 471.6
     - 77.9
     - 475.5
   * - DRC markers
     - 0
     - 21,860 (M4.W.3)
     - 0
     - 21,888 (M4.W.3)

The ECO's last closing figures and sign-off's agree within 0.3 ps in hold
and 1.2 ps in setup at every level (``runs/eco_figures.py``). At the tops
only setup differs by more than 0.3 ps (0.5 and 1.2 ps); sign-off's worst
setup path of each top is an ingress input, as in release 1.2, and the cause
of the difference was not traced:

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
     - +14.6
     - +15.1
     - -0.5
   * - ldec_top (eco_2.summary)
     - hold SS
     - +58.1
     - +57.8
     - +0.3
   * - ldec_top (eco_2.summary)
     - hold FF
     - +8.4
     - +8.4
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
Clock, sequential, combinational and macro add up to the total; internal,
switching and leakage, as the reports give them, do not. The base top's
figures rose by 0.01 to 0.02 mW against release 1.2 with the ECO's new cells:

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - ldec_engine
     - ldec_top
     - ldec_engine_final
     - ldec_top_final
   * - total
     - 77.31
     - 471.63
     - 77.93
     - 475.47
   * - internal
     - 37.44
     - 4.19
     - 37.46
     - 4.31
   * - switching
     - 8.79
     - 3.59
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
     - 2.68
     - 9.68
     - 2.74
   * - macro
     - 58.49
     - 463.86
     - 58.55
     - 467.59

The worst paths that sign-off read (``runs/paths``, written by
``runs/path_excerpts.py``):

.. code-block:: text

   ldec_engine        setup/func/SS  +5.9 ps  load_slot[0]$_SDFFE_PP0P_/QN to u_app1.u_ram/wd_in[17]
   ldec_engine        hold/func/FF   +5.0 ps  g_slice[30].u_slice.index_q[0]$_SDFFE_PP0P_/QN to u_minima.u_ram/wd_in[245]
   ldec_top           setup/func/SS +15.1 ps  in_llr[24] to u_ingress.llr_q[24]$_DFFE_PP_/D
   ldec_top           hold/func/FF   +8.4 ps  beat_llr[188]$_DFFE_PP_/QN to engine_ld_llr[635]$_DFF_P_/D
   ldec_engine_final  setup/func/SS  +5.8 ps  u_sign1.u_ram/rdata_out[42] to permute_b_q[76]$_DFF_P_/D
   ldec_engine_final  hold/func/FF   +9.2 ps  g_slice[0].u_slice.s1_edge[0]$_SDFF_PP0_/QN to g_slice[18].u_slice.old_magnitude1_q[0]$_DFF_P_/SI
   ldec_top_final     setup/func/SS  +7.4 ps  in_llr[102] to u_ingress.llr_q[102]$_DFFE_PP_/D
   ldec_top_final     hold/func/FF   +7.9 ps  haddr[8] to u_ahb_regs.write_address_q[6]$_DFFE_PP_/D

The base top's worst hold at FF is no longer at an engine pin: it is a spine
path from the ingress beat register into an engine's load register, both in
the top.

5 Project Checks
================

The project's own checks ran at the end of the same ``make signoff``, and each
rejected its bad case:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - ``fourstate``
     - pass at both levels
     - pass at both levels
   * - ``scan-shift``
     - 4 engine chains (4,026 flops) and 28 top chains (26,125) pass
     - 4 (4,070) and 28 (26,389) pass
   * - ``flat-timing``
     - setup +5.9 ps, hold +30.3 ps at SS and +4.9 ps at FF
     - setup +7.4 ps, hold +31.7 ps at SS and +7.9 ps at FF
   * - ``targets``
     - utilization 45.1%, 20 and 22 spare clusters, spread 17.4 and 17.1 um,
       SLVT 11.1% and 0.8%
     - 46.1%, 20 and 22 clusters, 17.3 and 17.1 um, SLVT 9.4% and 1.5%
   * - ``engine-loads``
     - 372 of 372 within budget; largest share ``st_busy`` 15.44 of 20 fF
     - 372 of 372 within; largest share ``ul_req`` 20.25 of 25 fF
   * - ``drc-macro-pins``
     - 21,860 markers inside the SRAMs, 0 outside
     - 21,888 inside, 0 outside
   * - ``drc-trace``
     - 21,860 on via landings, 0 untraced
     - 21,888 on via landings, 0 untraced
   * - ``drc-coverage``
     - engine 97 of 240 windows, top 531 of 1,617; 0 judged markers outside
       the SRAMs
     - engine 96 of 240, top 530 of 1,617; 0 outside

Flat timing of the base top, with the worst hold at FF now +4.9 ps, 3.5 ps
under the top's sign-off through the engine's view (+8.4 ps, a different
endpoint):

.. code-block:: text

   mode   corner engines   setup ps    hold ps unannotated partial constrained
   func   SS           6        5.9       30.3           0       0         yes
   func   FF           6      204.9        4.9           0       0         yes
   shift  SS           6      766.9       30.3           0       0         yes
   shift  FF           6      890.9        4.9           0       0         yes
   worst hold func/FF: engine_ld_tag[34]$_DFF_P_ to g_engine[0].u_engine/ld_tag_q[2]$_DFF_P_

The engine output loads of the base top, the worst pin of each port:

.. code-block:: text

   port              load fF    wire fF  budget fF  worst pin
   ld_credit           14.54      13.94         25  g_engine\[1\].u_engine/ld_credit
   scan_out[*]         20.36      16.23         45  g_engine\[1\].u_engine/scan_out[1]
   st_busy             15.44      10.58         20  g_engine\[0\].u_engine/st_busy
   ul_data[*]          14.91      14.30         35  g_engine\[4\].u_engine/ul_data[31]
   ul_last              8.43       7.32         30  g_engine\[5\].u_engine/ul_last
   ul_pass              3.99       3.42         10  g_engine\[4\].u_engine/ul_pass
   ul_req              11.31      10.70         25  g_engine\[4\].u_engine/ul_req
   ul_side[*]          10.77       9.79         15  g_engine\[2\].u_engine/ul_side[2]
   ul_tag[*]           23.40      21.75         50  g_engine\[4\].u_engine/ul_tag[3]
   ul_valid             8.47       6.42         20  g_engine\[3\].u_engine/ul_valid
   PASS: 372 engine output pins, 0 over budget or unmeasured

Both misses of release 1.2 are closed, and their rows are gone from
``signoff/pending``.

6 DRC Rows and Coverage
=======================

``make drc-trace`` put every M4.W.3 marker of both tops on a grid via landing
inside an SRAM: 20,117 on ``VIA_via4_5_216_96_2_1_250_58`` and 1,743 on
``VIA_VIA45_1_5_58_58`` in the base top, 20,145 and 1,743 in the final top.
The base top's count fell from 22,050 in release 1.2. Its layout changed
with the ECO's new cells, and sign-off draws its windows weighted by signal
wiring; the two draws were not compared window by window. The final top's
layout and count equal release 1.2's. The rows keep their ``tool:``
reasons with these figures. signoff 1.6d, the version that ran release 1.2,
judged them again here with the same result.

Each engine's drc ran with its default draw and seeds 1 and 2, and each top's
with its default draw and seed 1, each in a folder of its own. The base
engine's runs drew 97 of its 240 windows (10 of the 128 over SRAMs) and left
143 unchecked, the final engine's 96 (11 over SRAMs) and left 144. The base
top's runs drew 531 of 1,617 windows (319 of the 986 over SRAMs) and left
1,086 unchecked, the final top's 530 (313 over SRAMs) and left 1,087. No
judged marker lies outside an SRAM outline at either level.
``checks/drc_coverage.py`` lists the drawn and never-drawn windows of each
run.

7 Open and Not Run
==================

The tops' DRC and record rows stay open on the ``tool:`` row. The final
revision's checks have no bad cases of their own; those of the base serve the
same scripts. Run 99's sign-off left out the drc, bench, coverage, mutants,
levels and record checks, which release 1.3 ran in full. No run here was
repeated on another machine. The base top's worst flat hold (+4.9 ps at FF)
lies 3.5 ps under its worst hold through the engine's view; the ECO's 10 ps
margin at the engine's edge covers that gap here, but the gap itself was not
traced to its arcs.
