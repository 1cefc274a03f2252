.. ----------------------------------------------------------------------------
.. 012_long_wires_and_release.rst
.. Long wires of the final top; the release run of make signoff
.. ----------------------------------------------------------------------------

==========================================
012 Long Wires and the Release Run
==========================================

1 Runs
======

Runs 49 to 53 are trials of the top's ECO on the routed databases of runs 48
(final top) and 43 (base top), with the flow's own reports. Run 54 is a first
release run of commit d83b251, and runs 55 to 58 are the release run, one
``make signoff`` from a clean checkout of commit c87fe51 (section 5).
Thread counts are those of the Makefile (8 for OpenROAD, 6 sign-off jobs).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 49
     - final top: repeaters on nets over the slew limit along row-legal paths,
       two ECO passes
     - slew 379.5 ps on 2 pins (``output324/A``, ``place4109/A``), setup
       +5.9 ps
   * - 50
     - final top as run 49, on every long net over 250 ps
     - slew 349.7 ps at ``clkbuf_0_clk/A``, setup +4.9 ps
   * - 51
     - final top as run 50, the clock's port wire as well
     - no slew violation, setup +12.4 ps, hold +48.3 ps (SS) and +15.5 ps
       (FF)
   * - 52
     - base top, repeaters on long nets over 250 ps (84 nets)
     - the ECO's routing stopped at DRT-1231, and its retry left 2,230
       markers
   * - 53
     - base top, repeaters on long nets over 320 ps (20 nets, all into engine
       pins)
     - as run 52, 919 markers; the base keeps run 43's ECO, and its DEF
       rebuilds unchanged
   * - 54
     - first release run, commit d83b251
     - as runs 55 to 58, but the final top at SIGNOFF FAIL on a stale pending
       row (section 5)
   * - 55 to 58
     - release run, commit c87fe51
     - section 5

2 Where the Final Top's Long Nets Ran
=====================================

Run 48 left 18 pins over the 320 ps limit. Each of its nets was traced from
its driver to its loads in the database (driver, repeaters and loads with
their places):

- ``scan_in[25]`` enters on the north edge at x = 270.8 um, above engine 2.
  The placer's repeater for it went to the nearest row, at the top of the
  east channel (319.7, 318.9 um), while its load, a scan input in the spine,
  stands at x = 115 um: the next repeater sits in the west channel, 157 um back
  along the north edge (``wire4245/A``, 463 ps).
- The AHB address and ``hwrite`` ports stand above engine 2 as well. Run 48's
  repeater at each port went to the top of the west channel, and its own wire
  then ran 138 um down the channel and 44 um along the spine to the input
  buffer (``input12/A``, 445 ps).
- AHB logic stands in two places: some registers at the top of the west
  channel, near the ports, the rest in the spine. Their nets run 150 um down
  the channel, and two of them drive two loads (``hwdata[0]``'s buffer into
  ``_07789_`` and ``_07777_``, 457 ps), which run 47's rule of one load
  skipped.
- Some pins were not over the limit when the ECO read them, and were after it:
  ``hrdata[27]``'s output buffer read 283 ps before the ECO and 394 ps after,
  its wire grown from 22 to 30 fF. The ECO's incremental route gives new
  cells in the 6 um channels their wires, and reroutes the nets beside them
  longer.

3 The Change
============

``flow/scripts/long_wires.tcl`` plans the repeaters of a net. Its driver is an
output pin or an input port; its far loads (more than 120 um away, Manhattan)
must lie together, and they move to the last repeater while the nearer loads
stay. The candidate paths are the two L shapes and a dog-leg through each
channel and along the spine (the centre lines between facing engines). On
each, the repeaters cut the path into equal legs of at most 120 um; from a port
the first repeater stands where the path first reaches a row (at most 40 um
along it). The shortest path whose repeater points all lie in the core and
outside the engines is taken, so that legalisation moves them little. For
``scan_in[25]`` this is the spine: three repeaters, down the east channel,
along the spine and up the west one.

The ECO takes every net whose far loads see more than 250 ps, not only those
over the limit, since its own routing lengthens nets beside the new cells
(run 49 left ``hrdata[27]`` at 379.5 ps). The clock's port wire counts as
well: it runs 243 um from ``clk`` on the north edge to the root buffer in the
spine, and read 349.7 ps in run 50 once the repeaters beside it had lengthened
its route. The port's net has two loads: the first delay buffer of the
registers' branch beside the pin, and the engines' root buffer in the spine;
the two repeaters stand on the way to the latter. With the port's net short,
the registers' mean clock arrival at SS came 65.8 ps earlier (687.0 to
621.2 ps, read on the routed database before and after the first pass with
the flow's parasitics) and the engines' clock pins about 30 ps earlier, so
that the engines now stand 293 to 314 ps before the registers' mean at SS
where they stood 326 to 347 ps before it; at FF the offsets moved by less than
1 ps. Sign-off of the top and flat timing time both branches (run 58 and
section 5). The port budgets count from the registers' mean arrival, which the
SDC measures when it is read. Within the first pass the SDC was read before
the repeaters, so that pass's closing hold figure (-44.1 ps at FF in run 51)
is stale; the second pass reads the SDC again and finds +13.5 ps.

The ECO runs in two passes, each from its own extraction. The second works on
the first's result and takes up only slew and long wires (run 51: 154 nets
and 178 repeaters in the first pass, 7 and 7 in the second).

4 The Base Top
==============

The base top passes slew without repeaters (run 43). At 250 ps its ECO gave
84 nets repeaters (run 52), and at 320 ps 20 (run 53). Those 20 are nets into
engine pins: ``scan_in`` of engine 5 reads 570 ps at SS, ``ld_llr`` and
``ld_tag`` of engines 2 and 3 up to 352 ps. Neither the flow's slew check nor
sign-off's flags them, since the engine's Liberty view gives its input pins no
slew limit. In both trials the router found no access to a pin of
``net3930`` (DRT-1231); the ECO's retry took that net's wires away and routed
again, and left 2,230 and 919 markers. The base top therefore keeps run 43's
ECO: the top configuration sets the long-wire rule for the final revision
only, and the base's DEF rebuilds unchanged (checksum equal to run 43's). The
final databases read 27 engine input pins over 320 ps in the base top (570 ps
at engine 5's ``scan_in[3]``) and none in the final top (a probe with the
flow's parasitics); this is listed in the README as a weakness that no check
sees, since the engine views carry no input slew limit.

5 The Release Run
=================

Release 1.0 is one ``make signoff`` from a clean clone of commit c87fe51, run
on this machine with signoff 1.6d in 80 minutes: the two revisions' layouts
side by side, each configuration's sign-off once its layout (and, for a top,
its engine's run) was done, then the project's checks. Its layouts are those
of runs 30 and 43 (base) and 39 and 51 (final), rebuilt unchanged (the tops'
DEFs have the checksums of runs 43 and 51).

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Figures
   * - 55
     - ``ldec_engine``
     - SIGNOFF PASS, 29 checks
     - setup +5.7 ps, hold +4.8 ps, drop 0.46% / 0.39%, slew 301.8 ps at
       most, 40,466 cells, 77.5 mW
   * - 56
     - ``ldec_top``
     - SIGNOFF OPEN, 29 checks pass; open: DRC (21,777 M4.W.3 markers, all
       inside SRAMs, a ``tool:`` row), record
     - setup +13.6 ps, hold +7.3 ps, drop 1.31% / 1.72%, port skew 35.7 ps
       (FF), clock-pin slew 25.2 ps (TT), slew 317.1 ps at most, 10,464
       cells, 473.0 mW
   * - 57
     - ``ldec_engine_final``
     - SIGNOFF PASS, 30 checks (frozen included)
     - setup +8.1 ps, hold +3.8 ps, drop 0.27% / 0.42%, slew 293.2 ps at
       most, 40,479 cells, 77.9 mW
   * - 58
     - ``ldec_top_final``
     - SIGNOFF OPEN, 29 checks pass; open: DRC (21,821 markers, all inside
       SRAMs, the same ``tool:`` row), record
     - setup +16.2 ps, hold +12.6 ps, drop 1.32% / 1.72%, port skew 35.3 ps
       (FF), clock-pin slew 36.0 ps (TT), slew 313.5 ps at most, 10,611
       cells, 475.0 mW

The project's checks on the same databases: flat timing passes in both
revisions (base setup +6.6 ps, hold +1.7 ps at FF; final +12.3 ps and
+5.0 ps), scan shift passes (4 engine chains and 28 top chains in each), the
DRC markers of both tops all lie inside the 48 SRAMs, four-state reset passes
on the base RTL, and the targets pass but the base engine's utilization
(46.1% against 44 +- 2%); the final engine reads 46.3% against 48 +- 2%. Every
bad case was rejected. The worst setup and hold path of each mode and corner
of the four runs are in ``runs/paths/`` (written by ``runs/path_excerpts.py``),
``make views`` in the release clone then collected the hand-off views of both
revisions under ``build/handoff`` without rebuilding a stage, and
``make figures`` drew ``runs/pictures/engine_final.png``,
``top_final.png`` and ``top_final_revision.png``, now with the routed wires,
pins and cells shown.

A first release run, of commit d83b251 (run 54), gave the same layouts and
figures, but ended the final top at SIGNOFF FAIL: its pending row for slew
had nothing left under it, which the command counts as a failure. The row went
in commit c87fe51. That run also showed that ``make signoff`` counted an OPEN
verdict as a pass and skipped the top's targets after the engine's miss; both
were changed in the same commit.

The commit after the release changes a comment of the ECO script and no
setting, so its flow gives the same layouts. After the release, the four-state
reset check took a ``--final`` mode
(``make fourstate-final``) that reads the final revision's patched RTL under
``build/final``; it passes at both levels (the final netlists carry the
flag logic that the base's lack). It is part of ``make signoff`` from then on,
and was not part of the release run.

6 The Base Engine's Utilization
===============================

After the release the base engine's hold margin at global route went from
15 ps back to 10 ps (runs 59 and 60, committed with this section). The 15 ps had
covered the 15 ps that flat timing read worse inside an engine than the engine
alone (record 008); since each engine's clock pin has a buffer of its own
(record 011), flat timing reads +5.8 ps at FF inside the engines against the
engine's own +4.8 ps. Of the engine's 2,876 delay cells (HB), the clock-tree
stage's repair placed 2,251 and global route 558; at 10 ps global route
placed 210. Run 59 was first built as a trial configuration and then by the
base configuration, with the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 59
     - base engine, hold margin 10 ps at global route
     - SIGNOFF PASS, 28 checks, recorded in ``runs/signoff.csv``: setup
       +5.5 ps, hold +4.8 ps (FF), drop 0.46% / 0.39%, 40,118 cells,
       5,299.7 um2, 77.5 mW; utilization 45.8% (``make targets``, plan
       44 +- 2%)
   * - 60
     - base top with run 59's engines (views in ``views/`` written again)
     - SIGNOFF OPEN, 29 checks pass; open: DRC (22,086 M4.W.3 markers, all
       inside SRAMs, the ``tool:`` row) and the record: setup +28.0 ps, hold
       +4.1 ps (FF), drop 1.31% / 1.71%, port skew 32.1 ps, clock-pin slew
       23.6 ps (TT), slew 285.2 ps at most, 10,287 cells, 472.4 mW

On runs 59 and 60 flat timing passes (setup +6.2 ps at SS, hold +4.1 ps at
FF, where the release read +6.6 ps and +1.7 ps), the targets pass at both
levels, scan shift passes, and the DRC markers all lie inside the SRAMs.
The flow's own final hold figure of run 60 read -12.0 ps at FF on input-port
paths, where the ECO read +5.3 ps and sign-off +4.1 ps: the finish stage
reads the SDC before the parasitics, so that its port budgets count from
another mean clock arrival (release run 56: flow -0.4 ps, sign-off +7.3 ps).
A probe of run 60 with the flow's parasitics reads 26 engine input pins over
320 ps (450 ps at engine 5's ``scan_in[2]``), where the release read 27 (570 ps).
The final revision keeps 15 ps. These runs were not part of a clean-checkout
``make signoff``; the next release run takes them up.

7 Not Checked
=============

The slew at engine
inputs has no limit in the engine's views, so neither sign-off nor the flow
checks it (section 4). DRC at the top stays a ``tool:`` row. No sign-off of the
top reads the engines' own internal timing flat; ``make flat-timing`` and
``make flat-timing-final`` do that with the engines' netlists and parasitics.
