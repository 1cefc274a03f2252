.. ----------------------------------------------------------------------------
.. 015_engine_ports_and_eco_figures.rst
.. Engine port limits, extracted ECO figures, DRC rows traced
.. ----------------------------------------------------------------------------

=====================================================
015 Engine Ports, Extracted ECO Figures and DRC Rows
=====================================================

1 Runs
======

Run 81 is the base engine with the port limits of Section 11.1 of the
specification and without spares. Run 82 repeated it with the scan port
buffers at their pins and was stopped in detailed routing when the spares
were merged. Run 83 is the ECO with its close steps on the routed base top of
run 71, at 4 threads. Runs 84 and 85 are the base and final engines with every
change of this record and the spares of record 014, at the Makefile's thread
counts, and runs 86 and 87 their ECO and finish stages again after the fixes
of Sections 3 and 4. Run 88 is the base top on the views of run 86. Runs 89
and 90 are its ECO again from its routed database with a hold margin for paths
that start in an engine, at 4 threads (Section 6). The final top was not run,
since run 87 stopped. These are trials in the work tree's build, not a release.
Figures are the flow's unless a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 81
     - base engine, 320 ps on every pin, output load budgets
     - after the ECO +6.4 ps setup, +3.6 / +0.2 ps hold (SS / FF);
       ``scan_out[0]`` 438.9 ps (Section 2)
   * - 82
     - as run 81, scan port buffers at their pins
     - stopped in detailed routing
   * - 83
     - ECO with close steps on run 71's routed base top
     - pass 1 closes at +12.8 ps, +37.7 / +8.7 ps, extracted (Section 3)
   * - 84
     - base engine with spares, port limits and ECO hold cells
     - ECO: ``ul_tag[14]`` 333.2 ps (Section 2)
   * - 85
     - final engine, the same
     - ECO stopped at DPL-0036 on a delay cell for an SRAM pin (Section 4)
   * - 86
     - run 84's route, ECO with port-buffer sizes
     - +5.4 ps, +31.4 / +5.8 ps; SIGNOFF PASS, 29 checks
   * - 87
     - run 85's route, ECO with row-point delay cells and a full reroute
     - Section 4
   * - 88
     - base top on run 86's views
     - +9.0 ps, +36.3 / +5.6 ps; SIGNOFF OPEN (drc, record), 29 checks;
       flat timing -1.3 ps hold at FF (Section 6)
   * - 89
     - run 88's route, ECO with a block hold margin
     - second pass crashed in OpenSTA (stale path objects)
   * - 90
     - as run 89, paths read out first
     - +9.0 ps, +42.3 / +10.9 ps; flat timing +9.1 ps, +5.8 ps at FF

2 Engine Ports
==============

Release 1.1's engine constraints set no slew limit, and every output carried
10 fF, so the engine's sign-off judged no port. Both modes now set 320 ps on
the whole design, and each output carries its budget (Section 11.1 of the
specification). The budgets come from the extracted nets of the six engines in
the tops of runs 71 and 72, read by ``checks/engine_loads.tcl``:

.. code-block:: text

   port              load fF    wire fF  budget fF  worst pin
   scan_out[*]         30.96       5.59         45  g_engine\[3\].u_engine/scan_out[0]
   ul_data[*]          24.52      21.91         35  g_engine\[3\].u_engine/ul_data[31]
   ul_tag[*]           29.33      18.89         50  g_engine\[3\].u_engine/ul_tag[9]
   PASS: 372 engine output pins, 0 over budget or unmeasured

(base top of run 71; the final top of run 72 read 35.28 fF at ``scan_out[0]``
and 36.31 fF at ``ul_tag[9]``, which set those two budgets). The same script
with budgets of 1 fF fails all 372 pins, which is ``make test-engine-loads``.

Run 81 closed setup and hold but left ``scan_out[0]`` at 438.9 ps. The scan
stitch had placed that port's buffer beside the last flop of its chain, and the
BUFx2 drove a wire across the lanes to the pin at the 45 fF budget. Hold at FF
was +0.2 ps on ``scan_in[1]`` into a flop's ``SI`` through the input's buffer
at that flop. The engine's scan port buffers now start at their pins and are
legalised from there (the first try, at the pin on the die edge, failed
legalisation and was moved inside the core).

With the spares, run 84's ECO met setup and hold but left ``ul_tag[14]`` at
333.2 ps: the port buffer, already in its fastest flavour, was too small for
50 fF after routing. The engine's ECO now takes a larger size for such a
driver, as the top's does. Run 86 resized one buffer and ended with no pin
over the limit. Its sign-off read the port slews as below.

.. code-block:: text

   slew/func/SS | 0 pins over; worst ul_tag[11] 0.3188 ns (at most 0.32)
   slew/func/TT | 0 pins over; worst place10864/A 0.2869 ns (at most 0.32)
   port_buffers | 0 ports meet logic with no buffer or pad between

``ul_tag[11]`` stands 1.2 ps under the limit at its budget, which leaves the
budget no margin of its own at the engine.

3 ECO Figures From Extraction
=============================

Each ECO pass now ends with a close step in a session of its own. It extracts
the pass's routed database, reads the SDC after the parasitics and writes the
pass's figures, reports and electrical violations. The swap step prints no
figure of its result, and the second pass decides on the first pass's close
extraction. Run 83 repeated run 71's ECO with the close steps:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Pass 1, unextracted (run 71)
     - Pass 1, close step (run 83)
     - Pass 2, close step (run 83)
     - Finish (run 83)
   * - Setup SS
     - +5.7
     - +12.8
     - +12.8
     - +12.8
   * - Hold SS
     - -35.0
     - +37.7
     - +37.7
     - +37.7
   * - Hold FF
     - -51.8
     - +8.7
     - +8.7
     - +8.7

Release 1.1's sign-off of the same flow read +13.1 ps and +9.2 ps (run 74).
For run 86 the ECO's close figures and sign-off agree to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ECO close
     - Sign-off
   * - Setup SS
     - +5.4
     - +5.4
   * - Hold SS
     - +31.4
     - +31.5
   * - Hold FF
     - +5.8
     - +5.8

``runs/eco_figures.py`` writes this table for a run and its sign-off folder.

4 ECO Placement and Routing in the Final Engine
===============================================

The engines' ECO now repairs hold with delay cells, as the top's does
(record 014). In run 85 one cell for ``u_sign1.u_ram/wdata_in[31]`` (-3.3 ps
at FF) started at the centre of the SRAM's pin, inside the macro, and could
not be legalised beside the locked cells (DPL-0036). A cell for a block pin
now starts at the point of the rows nearest to the pin. The ECO's routing then
left 21 markers (12 end-of-line keep-outs and 7 shorts) on the same 12 nets
through attempts 2 to 4, beside two port buffers resized at the north edge and
near the sign memory. Where the named nets' second route leaves markers, every
signal wire now goes and the router starts again from the guides, as the
kit's notes describe. In run 87 that full route left the same 21 markers,
and the run was stopped in its last attempt. Most of them lie on
``ul_tag[6]`` and ``ul_tag[11]`` in the top rows under the port pins, beside
the two port buffers that the ECO had resized to BUFx4 for the slew limit.
The next attempt gives the outputs with the largest budgets a larger port
buffer from placement on, so that placement and routing make room for it,
rather than resizing it on the routed database.

5 Spares Off Their Supplies
===========================

A full sign-off run of run 77's engine failed ``grid`` and ``ir``:

.. code-block:: text

   pins 520 supply pins are on no net of their kind (global_connect ties cells that were added late):
        spare_2_xor/VDD, spare_2_xor/VSS, spare_2_nor_0/VDD, spare_2_nor_0/VSS, ...
   run: the current of spare_2_xor, spare_2_nor_0, spare_2_nand_1 and 257 more cannot be counted

``global_connect`` passes over a dont_touch instance (seen on run 77's
placement: the pins stayed unconnected until dont_touch was cleared). The
spares' supplies are now connected before dont_touch is set, and run 86's
sign-off passes ``grid`` and ``ir``.

6 Base Top
==========

Run 88 rebuilt the base top from its floorplan on run 86's views, with the
spares and the base top's M4 adjustment of record 014. The ECO's first pass
took 125 nets to repeaters and closed, extracted, at +9.8 ps setup and -5.0 ps
hold at FF with one pin over the slew limit. The second pass decided on that
extraction: two delay cells (``u_dispatch.return_q[2]`` at -5.0 ps and
``return_q[3]`` at -0.6 ps) and two more repeaters, and closed at +9.0 ps,
+36.3 / +5.6 ps with no electrical violation, the figures that the finish
stage reads again. The tree-net rule of the ECO took no net here.

``make engine-loads`` on run 88's sign-off parasitics passed every one of the
372 engine outputs. The closest to its budget is ``st_busy`` at 19.46 fF of
20 fF, against 14.4 fF in run 71:

.. code-block:: text

   st_busy             19.46      15.74         20  g_engine\[0\].u_engine/st_busy
   ul_data[*]          28.11      27.47         35  g_engine\[3\].u_engine/ul_data[3]
   ul_tag[*]           33.10      18.50         50  g_engine\[3\].u_engine/ul_tag[9]
   PASS: 372 engine output pins, 0 over budget or unmeasured

Flat timing of run 88 with run 86's engine (``make flat-timing``) fails hold
at FF by 1.3 ps, on a path from an engine's output register into the
collector:

.. code-block:: text

   func   FF           6      180.4       -1.3           0       0         yes
   FAIL func/FF: hold slack -1.3 ps (g_engine[5].u_engine/ul_req$_SDFFE_PP0P_/QN
        to u_collect.request_q[5]$_SDFF_PN0_/D), TNS -2.8 ps

The top's own sign-off times the same path through the engine's Liberty
view and reads +5.6 ps, its worst hold at FF, so the ECO's 5 ps margin was met
there. The view reads that path 6.9 ps longer than the flat netlist does. In release 1.1 the flat check
read +5.8 ps.

The top's ECO now gives an endpoint whose worst path starts at a hardened
block's pin 10 ps more hold margin (``eco_hold_block_margin``). Run 89 ran the
ECO again from run 88's routed database with it, at 4 threads, and its second
pass crashed in OpenSTA's property lookup: the script asked a pin for its
setup slack while it still held path objects, and the timing update left them
stale. The paths are now read out first. Run 90 repeated the second pass: 13
endpoints took a delay cell (12 of them under the new margin only), and flat
timing with the flow's parasitics passed.

.. code-block:: text

   mode   corner engines   setup ps    hold ps unannotated partial constrained
   func   SS           6        9.1       34.7           0       0         yes
   func   FF           6      180.8        5.8           0       0         yes

Run 90 had no sign-off run. The release will show the margin's effect in the
top's own sign-off and in ``make flat-timing``.

``make drc-trace`` on run 88's sign-off traced all 21,810 markers of M4.W.3 to
grid via landings inside the SRAMs (20,067 over the 64x256 SRAMs, 1,743 over
the sign memories), and ``make drc-macro-pins`` held them to the SRAM
outlines. Both rejected their bad cases. Run 88's sign-off read 471.9 mW of
workload power and 1.31% / 1.71% of static drop (VDD / VSS).

7 DRC Rows
==========

Every marker of M4.W.3 that sign-off's drc reads at the top was traced to the
shape under it by ``checks/drc_trace.py`` on run 71's base top (a
``--only drc`` run, 324 of 1,617 windows, 21,595 markers as in release run
74). Every marker lies along the 0.096 um tall M4 landing of a grid via cell
inside an SRAM outline: 19,852 on ``VIA_via4_5_216_96_2_1_250_58`` over the
64x256 SRAMs and 1,743 on ``VIA_VIA45_1_5_58_58`` over the sign memories. The
deck and its switches are the same at both levels. The engine's run notes
"black boxes with no layout, taken as their LEF pins", so its windows hold the
SRAMs' M4 supply rails, under which the landings merge (444 landings in 5 of
its 48 windows of release run 73, each on a rail). The top's run reads the
engine's GDS, whose SRAM cells are empty, and draws no rail. Section 9 of the
integration notes gives the tables. The pending rows now say this.

The drc check draws 48 of the engine's 240 windows and 324 of the top's 1,617.
On release run 73's engine, the default draw and seeds 1 to 4 drew 117
windows at least once, 12 of the 128 over an SRAM, and left 123 unchecked
(``checks/drc_coverage.py``). A seed run took 18 to 23 minutes at two jobs
beside other runs, and a top's run 58 minutes at four, so ``make signoff`` now
draws two further seeds for each engine and one for each top.

On run 86 the default draw and seeds 1 and 2 drew 97 of the engine's 240
windows (40.4%), 10 of the 128 over an SRAM, and left 143 unchecked, with no
judged marker outside the SRAMs. Run 88's top drew 324 of 1,617 with its
default draw alone (no top seed was run in this trial), 187 of them over an
SRAM.

8 Not Run
=========

On runs 86 and 88 the project's checks ``scan-shift``, ``targets``,
``fourstate``, ``engine-loads``, ``drc-trace`` and ``drc-macro-pins`` passed
and their bad cases were rejected, and ``flat-timing`` failed (Section 6).
``drc-coverage`` passed with the engine's two seed runs and the top's default
draw only. The final revision's checks were not
run, since run 87 stopped, and no final top was built. No run here is a
release.
