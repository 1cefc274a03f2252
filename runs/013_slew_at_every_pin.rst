.. ----------------------------------------------------------------------------
.. 013_slew_at_every_pin.rst
.. Slew limit at ports and engine pins; release 1.1
.. ----------------------------------------------------------------------------

==========================================
013 Slew at Every Pin and Release 1.1
==========================================

1 Runs
======

Runs 61 to 64 are a release run of commit fc74567, cut off when the machine
was replaced while the tops were in sign-off. Runs 65 to 68 are trials of the
tops with the working changes that went into commit 57c4d32, with the flow's
own reports; a third pair of trials of the same changes was cut off with the
machine. Runs 69 and 70 are a release run of commit 57c4d32, stopped after the
tops' ECO (section 5). Runs 71 and 72 are trials of the ECO's second hold pass
on the routed tops of that run, at 4 threads. Runs 73 to 76 are release 1.1,
one ``make signoff`` from a clean clone (section 6). Thread counts are
otherwise those of the Makefile (8 for OpenROAD, 6 sign-off jobs).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 61, 63
     - release run of commit fc74567, engines
     - base SIGNOFF PASS, 29 checks (setup +5.5 ps, hold +4.8 ps,
       77.5 mW); final SIGNOFF PASS, 30 checks (setup +8.1 ps, hold
       +3.8 ps)
   * - 62, 64
     - the same run, tops
     - cut off in sign-off with the machine; no verdict
   * - 65
     - base top: slew limit in the SDC, repeaters on nets to far output
       ports and on long nets over 250 ps
     - 88 repeaters in the first ECO pass and 2 in the second, no slew
       violation left, ECO setup +12.8 ps, hold +8.7 ps (FF); routed with no
       DRT-1231 stop
   * - 66
     - final top, the same changes
     - 143 and 10 repeaters, 36 pins over 320 ps left (section 3)
   * - 67
     - base top as run 65, with a fanout limit of 24 before placement
     - no slew violation; setup -3.7 ps (section 4)
   * - 68
     - final top as run 66, with the fanout limit
     - no slew violation; setup +13.8 ps, hold +4.5 ps (FF)
   * - 69
     - release run of commit 57c4d32: engines, base top
     - engines SIGNOFF PASS with the figures of runs 61 and 63; base top
       stopped in its ECO
   * - 70
     - the same run: final top
     - ECO first pass: no slew violation, setup +6.7 ps, hold -60.4 ps at
       FF in its closing estimate (section 5); stopped before sign-off
   * - 71, 72
     - base and final top from the routed databases of runs 69 and 70, hold
       repaired in the ECO's second pass
     - section 5
   * - 73 to 76
     - release 1.1
     - section 6

2 Slews That the Views Left Unlimited
=====================================

The engine's Liberty view gives its input pins no slew limit, and a port has
none unless the SDC sets one, so neither the flow nor sign-off judged the
slew at the engines' inputs or at the top's ports. A probe of run 60 with
the flow's parasitics read 26 engine input pins over 320 ps at SS (450 ps at
engine 5's ``scan_in[2]``) and 12 ``hrdata`` ports up to 414.6 ps; the final
top of release run 58 read 710.5 ps at ``hrdata[2]``, whose output buffer
stood in the spine 153 um from its pin on the north edge.

Both modes' SDC now set the specification's 320 ps on the whole design
(``set_max_transition 320 [current_design]``), which reaches the ports and
the engine pins. ``signoff run --only electrical`` on run 60 with this SDC
failed slew at SS on 38 pins, so sign-off sees them. The ECO's repeater
placement (``flow/scripts/long_wires.tcl``) takes a net that drives an output
port as well: repeaters from the driver to the port at most 120 um apart,
the last within 40 um of the port, and the base top takes the repeaters now,
as the final top did since record 012.

3 The ECO's Own Faults
======================

Run 66 left 36 pins over the limit. Three causes were read from its nets:

- The scan enable net of the spine registers: its driver was already the
  largest buffer (BUFx24, 66 loads in a box of 65 x 15 um), with 35 ps at
  the driver and 383 to 410 ps at the far scan-enable pins after the ECO's
  rerouting. Resizing has no larger cell to give, so the ECO now clones such
  a buffer: the half of the loads farther along the box's longer side moves to
  a copy placed at their centroid and fed from the same input net
  (``eco_clone_*`` cells; in a probe of run 66 the net ``net4115`` gave 24 of
  its 49 loads to the clone).
- Hold delay cells for a pin of an engine were placed at the engine's origin
  instead of at the pin (cells for engine 1's ``ld_llr`` stood at (161, 6) and
  read 573 to 680 ps of slew). They now go to the pin's centre.
- A slew violator on a port net was not found by the ECO's swap and resize
  moves, which looked only at instance pins. Ports are taken now.

4 A Fanout Limit Before Placement
=================================

Runs 67 and 68 tried a fanout limit of 24 in the repair before placement.
Both tops ended with no slew violation, but the base top's setup read
-3.7 ps at the flow's finish: the repair built buffer chains on the
high-fanout ingress nets, and the worst path ran from ``in_ready`` to
``u_ingress.llr_q[120]`` through them. The limit was taken out, and the clone
move of section 3 handles the one largest buffer that needed it.

5 Hold After the Clock's Port Repeaters
=======================================

The final top of run 70 ended its ECO's first pass with no slew violation
and setup +6.7 ps, but its summary read hold -60.4 ps at FF, from engines 2
and 3 into the collector's request registers (``ul_req`` to
``u_collect.request_q[2]``), which read +50.2 ps on the routed database. The
pass had put two repeaters on the clock's port wire (``split clk 379.1 ps,
2 repeaters``), the 243 um wire from the north edge to the engines' root
buffer in the spine. Read from the extraction of the pass's result, engine
2's clock pin arrives 72 ps earlier at SS (432.6 ps before, 360.2 ps after).
The release run was stopped on that reading, and every ECO pass was given
its own hold repair from its own extraction (commit 387cacb), since the first
pass chooses its hold endpoints before it inserts its repeaters.

The trials of runs 71 and 72 then showed that the -60.4 ps was not the
routed design's: a pass's closing figures leave the nets that it changed
without extracted parasitics, so the split clock nets carried no wire delay
there. The second pass's extraction of the same database read hold +13.7 ps
at FF in the final top and +8.7 ps in the base (whose first pass also read
-51.8 ps), and the second pass found no endpoint under its 5 ps margin. The
hold repair in every pass stays, so that a real miss after the clock's
repeaters would be repaired; the first pass's closing hold figure is read as
an estimate from now on.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - ECO pass 1, closing
     - ECO pass 2, extracted
     - Finish
   * - 71
     - base
     - setup +5.7 ps, hold -35.0 / -51.8 ps (SS / FF), 88 repeaters
     - setup +12.8 ps, hold +37.7 / +8.7 ps, 2 repeaters, no hold cell
     - setup +12.8 ps, hold +37.7 / +8.7 ps, 10,835 cells
   * - 72
     - final
     - setup +6.7 ps, hold -51.8 / -60.4 ps, 143 repeaters, 1 clone
     - setup +12.0 ps, hold +47.2 / +13.7 ps, 5 repeaters, no hold cell
     - setup +12.0 ps, hold +47.2 / +13.4 ps, 10,468 cells

6 Release 1.1
=============

Release 1.1 is one ``make signoff`` from a clean clone of commit 387cacb, run
on this machine with signoff 1.6d from 03:53 to 06:17, the ECO trials of runs
71 and 72 beside it for its first 20 minutes. The engines' layouts equal those
of runs 61 and 63 (the same sign-off figures), and the tops' flow figures
equal those of the trials at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Figures
   * - 73
     - ``ldec_engine``
     - SIGNOFF PASS, 29 checks
     - setup +5.5 ps, hold +4.8 ps (FF), drop 0.46% / 0.39%, slew 294.8 ps
       at most, 40,118 cells, 77.5 mW
   * - 74
     - ``ldec_top``
     - SIGNOFF OPEN, 29 checks pass; open: DRC (21,595 M4.W.3 markers, all
       inside SRAMs, a ``tool:`` row), record
     - setup +13.1 ps, hold +9.2 ps (FF), drop 1.31% / 1.71%, port skew
       45.8 ps (FF), clock-pin slew 29.0 ps (TT), slew 265.5 ps at most
       (``scan_out[24]``), 10,840 cells, 472.8 mW
   * - 75
     - ``ldec_engine_final``
     - SIGNOFF PASS, 30 checks (frozen included)
     - setup +8.1 ps, hold +3.8 ps, drop 0.27% / 0.42%, slew 293.2 ps at
       most, 40,479 cells, 77.9 mW
   * - 76
     - ``ldec_top_final``
     - SIGNOFF OPEN, 29 checks pass; open: DRC (21,561 markers, all inside
       SRAMs, the same ``tool:`` row), record
     - setup +12.6 ps, hold +13.4 ps (FF), drop 1.32% / 1.72%, port skew
       30.1 ps (SS), clock-pin slew 30.3 ps (TT), slew 303.4 ps at most,
       10,473 cells, 475.0 mW

The slew check now covers the ports and the engines' input pins, and no pin
of either top is over 320 ps. The project's checks on the same databases:
flat timing passes (base setup +6.2 ps at SS, hold +5.8 ps at FF; final
+12.3 ps and +5.0 ps), scan shift passes (4 engine chains and 28 top chains in
each revision), four-state reset passes at both levels of both revisions, the
DRC markers of both tops all lie inside the 48 SRAMs, and the targets pass
(utilization 45.8% against 44 +- 2% in the base and 46.3% against 48 +- 2%
in the final; SLVT 11.8% and 9.7% of the engines' cells). Every bad case was
rejected. ``make signoff`` ends with an error, since both tops are OPEN. The
worst setup and hold path of each mode and corner are in ``runs/paths/``, and
``make figures`` and ``make drop-maps`` drew the pictures in
``runs/pictures/`` from this run. ``make views`` in the release clone then
collected the hand-off views of both revisions under ``build/handoff``.

The base top's ingress port registers stand 45.8 ps from the mean at FF
(``u_ingress.llr_q[20]``), against 35.7 ps in release 1.0, within the
50 ps limit. The base top's ECO now also puts two repeaters on the clock's
port wire; whether they cause the change was not traced.

7 Not Checked
=============

The first ECO pass's closing figures are not extracted (section 5). The
engine's own sign-off judges no slew at its ports; a probe of the final
engine of release 1.0 with a 320 ps limit in its SDC read 335.7 ps at
``scan_out[0]`` with the port load that the SDC assumes, and the tops judge
those pins at their real loads. DRC at the top stays a ``tool:`` row.
