.. ----------------------------------------------------------------------------
.. 023_final_revision_closure.rst
.. Release 1.8: the final top laid out, the final engine's power recovered, and make signoff
.. ----------------------------------------------------------------------------

=====================================================
023 Release 1.8: Closure of the Final Revision
=====================================================

1 Starting Point
================

Release 1.7 (record 022) left the final top unrouted: its ECO added 230 hold
cells, 173 of them at the engines' ``ld_llr`` pins in the spine, and routing
kept 21 markers (run 140). The final engine read 62.27 mW against its 62.0 mW
goal (runs 139 and 144). The base revision's levels were signed off or open
only on their ``tool:`` rows (runs 141 to 143). This record covers the final
revision's repairs (Sections 2 to 5) and release 1.8's ``make signoff``
(Sections 6 to 8), which built all four levels again on a replaced machine.

2 Causes at the Final Top
=========================

Release 1.7's global-route database (``6_groute.odb``, parasitics estimated
from global route) and routed database (``7_route.odb`` with the ECO's
extraction) were timed in the flow's session with scripts kept outside the
repository, and the worst hold path into each engine input pin at FF was read
from both.

- The engines' clock branch is mostly wire. The clk pin sits on the north
  edge, 240 um of unbuffered wire from the tree's root buffer
  (``clkbuf_0_clk`` at the die's centre), and each engine's own buffer hangs
  about 100 um from a second-level buffer. At FF the pin's wire alone took
  108 ps (global route) to 126 ps (routed). The registers' branch runs
  through six delay buffers. Wire delay does not shrink at FF and buffer delay
  does, so the tree, balanced at SS, left the engines' registers late at FF:
  engine 4's clock pin read 312 ps, its registers stand about 205 ps behind
  it (the final engine's register mean after its tree), and the top's
  register mean read 409 ps. The view's hold time at an ``ld_llr`` pin is 154
  to 161 ps at FF, so every path into an engine needed hold delay.
- Detailed routing put the engines' clock pins later at FF than global route
  had estimated them: engine 4's pin moved from 280.5 to 312.2 ps. Over the
  498 engine input pins whose hold at global route was under 80 ps, the
  routed hold was 21.0 to 53.7 ps lower (median 26.4 ps). Global route had
  repaired to its 25 ps margin, so 124 engine input pins fell under 10 ps,
  the worst at -15.4 ps (engine 4's ``ul_ready``) and -2.3 ps (engine 0's
  ``ld_llr``). The ECO then gave them cells in the spine.

The routed paths had room to move the engines' clock: 189.8 ps of setup slack
into the engines at SS, and 57.0 ps of hold slack out of them at FF (96.4 ps
at SS).

3 Repairs
=========

Commit cbede3b adds two settings, both set for the final top alone.

- ``cts_block_early_ps`` (clock-tree stage): the register-root buffers that
  balance the engines' pins against the registers now aim at a block offset
  that many ps earlier at SS than the builder's balance. The final top sets
  60 ps, which took two BUFx12 buffers: the offset went from -362.4 to
  -417.5 ps at SS (target -422.4), and the register mean from 751.5 to 809.3
  ps at SS and from 408.9 to 439.6 ps at FF.
- ``route_hold_block_margin`` (global-route stage): an input pin of a
  hardened block is held to that much more hold than ``route_hold_margin``,
  by delay cells at the pin. The cells stand at the point of the rows nearest
  the pin, which the ECO already used (``pin_point`` moved from the ECO's
  script to ``delay_cells.tcl``), rather than at the block's origin. The final
  top sets 35 ps, so engine input pins are held to 60 ps at global route.

For the other levels both settings are unset, and the stages behave as before:
the base engine and the final engine set no block offset, the base top's
global-route stage had no delay-cell endpoint in release 1.7, and no engine's
global-route delay cells were at a block pin. The base engine was laid out
again from its clock tree at commit edae65b, whose scripts for it are those of
this release, and its routed DEF equals release 1.7's byte for byte (run 149).

4 Runs
======

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Result
   * - 145
     - final top, cbede3b, on release 1.7's final engine (run 139's layout),
       from its clock tree on
     - routed and through the ECO with no marker; sign-off's parasitics,
       electrical, slack, routing and clocks pass (setup +32.1 ps, hold
       +4.0 ps)
   * - 146
     - final engine, edae65b (gated weak-flag comparators), from synthesis
     - stopped: the ECO found no place for one buffer (DPL-0036), on -296.7 ps
       of routed setup
   * - 147
     - final engine of run 139's layout, 60d7f48
     - SIGNOFF OPEN (goals, record), 27 checks pass
   * - 148
     - final top of run 145, 60d7f48
     - SIGNOFF FAIL: goals (380.17 mW against 380.0); open: drc, levels
       (run 147 is OPEN), record; 26 checks pass
   * - 149
     - base engine, edae65b, from its clock tree
     - routed DEF equal to release 1.7's (run 137)
   * - 150
     - base top, edae65b, from its clock tree, on run 149's views
     - routed DEF and GDS equal to release 1.7's (run 138)
   * - 151
     - final engine, edae65b with repair of setup at global route, from its
       global route (run 146's tree), a trial setting kept outside the
       repository
     - not finished: global route read -121.2 ps after repair, and the
       machine stopped during the ECO
   * - 152
     - final top of run 145, commit f55d330 (the pending rows of this
       release)
     - not finished: the machine stopped during the run, which gave no verdict
   * - 153
     - base engine, ``make signoff`` of 8869564
     - SIGNOFF PASS, 28 checks
   * - 154
     - base top, ``make signoff`` of 8869564
     - SIGNOFF OPEN (drc, record), 28 checks pass
   * - 155
     - final engine with power recovery, ``make signoff`` of 8869564
     - SIGNOFF FAIL: goals, only on the pending row of the power goal, under
       which nothing failed any more (61.89 mW); open: record
   * - 156
     - final top, ``make signoff`` of 8869564, on run 155's views
     - SIGNOFF OPEN (drc, record), 28 checks pass; goals and levels pass
   * - 157
     - final engine of run 155, ``signoff run --record`` at b195818 (the
       power rows off the pending list)
     - SIGNOFF PASS, 28 checks; the record written to ``runs/signoff.csv``

Runs 145 to 150 were built on a machine that stopped during runs 151 and 152,
and their databases went with it. Runs 153 to 157 were built on its
replacement from committed files.

The final top of run 145 went through its stages as follows (the flow's
figures, estimated from global route before detailed routing and extracted
after it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.7 (run 140)
     - Run 145
   * - Clock tree: hold buffers added
     - 694
     - 722
   * - Global route: before repair (setup / hold SS / hold FF)
     - -75.8 / +16.6 / +0.1 ps
     - -69.2 / -8.4 / -16.1 ps
   * - Global route: hold buffers, delay cells at engine pins
     - 527, none
     - 577, 16 (one HB4 each, at ``ld_llr`` pins of engines 0 and 1 with
       32.9 to 38.1 ps)
   * - Global route: after repair
     - +10.2 / +36.6 / +24.8 ps
     - +10.0 / +25.2 / +25.0 ps, no overflow
   * - Routed, before the ECO
     - +37.6 / -6.2 / -23.8 ps
     - +36.3 / -11.3 / -15.9 ps
   * - Engine input pins under 10 ps of hold at FF, routed
     - 124 (worst -15.4 ps)
     - none (worst +32.4 ps)
   * - Routed hold drop at engine input pins from global route
     - 21.0 to 53.7 ps, median 26.4 ps
     - 5.6 ps median, 20.2 ps at most (465 pins)
   * - ECO: hold cells, split cells, load buffers (pass 1 + pass 2)
     - 230 + not reached, 59, 2
     - 35 + 3, 78 + 6, 3
   * - ECO routing
     - 21 markers
     - no marker
   * - After the ECO
     - not reached
     - +37.2 / +14.1 / +11.0 ps

The drop at the engine pins shrank along with the hold cells there: run 140's
global route had repaired most paths into the engines to just over 25 ps with
hold buffers in the spine, and the routed paths lost their margin with the
engines' clock pins; in run 145 the paths kept their slack from the tree, and
most needed no buffer. The ECO's 35 hold cells of its first pass went to the
collector (``sent_q``, the worst at -15.9 ps, and ``taken_q``), the output
registers and the ingress registers (``u_ingress.llr_q``, ``beat_llr``,
``beat_tag``), none to an engine pin.

5 Power of the Final Engine
===========================

5.1 Gated Weak-Flag Comparators
-------------------------------

Sign-off's instance table of run 144 was grouped by cell kind and by fan-in
cone: the final engine draws 0.587 mW more than the base engine (0.42 mW in
combinational cells, 0.09 mW in the clock tree), and the fan-in of the
unload's side bits (``word_q[35:32]`` of the three queue words) holds 1,379
cells drawing 0.339 mW. The weak-flag comparators follow
``app_read_data[unload_slot]`` in every cycle, and the slot that
``unload_slot`` points at next is usually decoding.

Commit edae65b fed the comparators through an AND-OR tree whose select of a
slot is a register set in the cycle after an unload read of that slot (the
cycle in which the queue and the syndrome pass take the word), and zero in
every other cycle. The final engine bench passed (14 items), and failed with
slot 0's select forced high (``ul_side`` f against 0 at threshold 63). The
final engine's mutant draw (``signoff run --only lock,design,bench,mutants``)
passed with the same five survivors as before.

Its layout from synthesis (run 146) did not close. After the clock tree the
design read +9.0 ps of setup; global route read -39.5 ps before its repair and
-309.3 ps after it, where electrical repair had put nine buffers in a row
(BUFx2 and BUFx3, after an HB3 fanout buffer) on slice 0's ``s1_edge[4]`` net
into ``permute_a_q[158]``. Detailed routing read -296.7 ps and the ECO
stopped when one of its buffers found no place (DPL-0036). Release 1.7's
final engine had read -61.9 ps after the same repair (-142.0 ps before it).
In the global-route database the chain hangs on the net of a BUFx12f fanout
buffer at (90.9, 22.4) um and runs to (112.0, 36.5) um, each buffer driving 2 to
4 loads: the slew repair split that net along its loads instead of buffering
it with one strong cell. Why the repair took this course here and not in
release 1.7 was not traced. With no time for another engine and top
layout in this release, commit 60d7f48 reverts the RTL change (its message
speaks of eleven buffers; the path holds nine), so the final revision's RTL is
release 1.7's.

5.2 Power Recovery
------------------

The rest of the margin lay in the threshold flavours. Of the final engine's
42,398 standard cells after its ECO (the recovery stage's count below), 5,223
were SLVT and 6,041 LVT (12.3% and 14.2%): synthesis maps to RVT and LVT, and
the repairs of placement, clock tree, global route and the ECO move cells to
faster flavours on paths that are short of setup at the time, and never back. In the kit's typical views a slower flavour switches with less internal
power: averaged over each cell's tables, a BUFx2 takes 0.27, 0.33 and 0.50 pJ a
transition in RVT, LVT and SLVT, an INVx1 0.05, 0.10 and 0.23 pJ, and a
DFFHQNx1 0.26, 0.31 and 0.43 pJ. The flavours share a layout and pins, which
is why the ECO already speeds paths by flavour without touching a wire.

Commit 8869564 adds a stage after the ECO, ``recover.tcl``
(``7_2_recover.odb``), which works the other way. In six rounds it moves each
logic cell whose worst setup slack at SS lies over the round's threshold (200,
120, 80, 50, 30 and 20 ps) one flavour slower, on the parasitics that the
ECO's close step extracted, and then takes back every change that lies on a
path under 10 ps of setup at SS or 5 ps of hold at SS or FF, or that drives a
net over 94% of the slew limit, checking again until no such change is left.
Cells on the clock tree and the spares keep their flavour. The stage fails if
the design's worst setup or hold ends worse than before it. Only the final
engine sets it; every other level passes its ECO database on unchanged.

On the final engine of this release (run 155, with the RTL and scripts of
release 1.7's run 139 through the ECO; its ECO read +5.7 ps of setup and
+5.1 ps of hold at FF, and its cell area, 5,632.1 um2, equals run 139's):

.. code-block:: text

   round  slack over  changed  taken back  WNS SS   hold SS / FF
   1      200 ps       1,973        5      +5.5 ps  +24.2 / +5.1 ps
   2      120 ps       2,937       93      +5.6 ps  +24.2 / +5.1 ps
   3       80 ps       4,601      944      +6.0 ps  +24.2 / +5.1 ps
   4       50 ps       3,698    1,844      +5.9 ps  +24.2 / +5.1 ps
   5       30 ps       3,318    2,641      +5.9 ps  +24.2 / +5.1 ps
   6       20 ps       3,290    3,107      +5.9 ps  +24.2 / +5.1 ps

   cells changed       8,680 (RVT 31,134 -> 38,269, LVT 6,041 -> 2,954, SLVT 5,223 -> 1,175)
   flow power at SS    79.5 -> 76.3 mW (the tool's default activity, for comparison only)

The count of a round includes cells that an earlier round had moved from SLVT
to LVT. Sign-off's workload power of the final engine fell from 62.27 mW
(run 147, release 1.7's layout) to 61.89 mW (run 155), under the 62.0 mW goal
by 0.11 mW. Its setup at SS reads +5.9 ps (+5.7 ps before), its hold at FF
+4.9 ps, as before, and its worst slew 314.8 ps (315.2 ps before). Against the
base engine of the same release (run 153), the final engine now draws 0.21 mW
more, where it drew 0.59 mW more in release 1.7, and its combinational power
(10.71 mW) equals the base engine's:

.. code-block:: text

   mW               base engine (153)   final engine (155)
   total                 61.68               61.89
   internal              20.44               20.54
   switching             10.17               10.30
   leakage                1.07                1.05
   clock                  4.11                4.23
   sequential             5.74                5.75
   combinational         10.71               10.71
   macro                 41.13               41.20

The margin under the goal is small. The base engine does not set the stage,
since it meets its goal as built (61.68 mW), and a layout already signed off
is not changed for a figure that it meets.

6 Release 1.8: make signoff
===========================

The machine that held runs 145 to 152 stopped during runs 151 and 152, and its
replacement held none of their databases. Release 1.8 is therefore built again
from committed files. A ``make layout`` of commit f55d330 built both engines
from synthesis through their ECO, and both tops to placement, from 06:27. At
07:30 ``make signoff`` of commit 8869564 (the power recovery stage) started in
the same folder: the engines' stages up to the ECO and the base top's up to
placement matched their content stamps and were kept, and the final top ran
again from its floorplan, since the final engine's views had changed. Runs 153
to 156 are its four sign-off runs, with signoff 1.6d. The clone has no lock
folder beside it, so each run's ``lock`` check is N/A.

Run 155 passed every check but ``goals``, which failed only on the pending row
of the power goal, under which nothing failed any more (sign-off requires such
a row to be removed). Commit b195818 removes the power rows of both final
levels and the final engine's record row, and run 157, a recording run of the
same layout at that commit (``signoff run --record``), reads SIGNOFF PASS and
wrote the final engine's figures to ``runs/signoff.csv`` (commit 99daaae). It
ended at 08:09, before the final top's sign-off began, so the top's ``levels``
check read run 157's report. The base engine and top were laid out by the same
scripts as in release 1.7 and read the figures of release 1.7 and of runs 149
and 150.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (153)
     - Final engine (157)
     - Base top (154)
     - Final top (156)
   * - Verdict (signoff 1.6d)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN (drc, record), 28 checks pass
     - SIGNOFF OPEN (drc, record), 28 checks pass
   * - Workload power (mW), goal 62.0 / 380.0
     - 61.68
     - 61.89
     - 376.73
     - 377.91
   * - Setup SS (ps)
     - +6.2
     - +5.9
     - +48.4
     - +32.1
   * - Hold SS / FF (ps)
     - +22.7 / +5.6
     - +24.0 / +4.9
     - +8.5 / +7.6
     - +38.8 / +6.1
   * - Static drop, VDD / VSS
     - 0.32% / 0.32%
     - 0.26% / 0.28%
     - 1.04% / 1.37%
     - 1.05% / 1.37%
   * - Port register skew, func SS, clk / hclk (ps), limit 50 / 125
     - 36.4
     - 34.1
     - 17.5 / 113.1
     - 28.2 / 98.9
   * - Worst slew at SS (ps), limit 320
     - 309.1
     - 314.8
     - 297.2
     - 291.8
   * - Clock-pin slew at TT (ps), limit 60
     - 19.8
     - 19.3
     - 30.2
     - 24.1
   * - DRC (sampled windows)
     - none
     - none
     - 21,039 M4.W.3 markers, all on grid via landings inside SRAMs
     - 20,399 M4.W.3 markers, all on grid via landings inside SRAMs
   * - Coverage, lines and branches
     - 408 of 408, 187 of 187
     - 409 of 409, 187 of 187
     - 768 of 768, 329 of 329
     - 769 of 769, 329 of 329
   * - Mutants caught (all, control)
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 29 of 30 (1 proved equivalent), 20 of 20
     - 29 of 30 (1 proved equivalent), 20 of 20
   * - Placed cells, cell area
     - 40,822, 5,440.9 um2
     - 42,451, 5,632.1 um2
     - 10,303, 1,554.5 um2
     - 10,324, 1,556.1 um2

The final top's worst hold at FF is an AHB input (``haddr[10]`` into
``u_ahb_regs.write_address_q[8]``), and its worst setup runs from
``out_ready`` into ``out_pass`` (``runs/paths/ldec_top_final.txt``). Its
power is 6 x 61.89 = 371.37 mW of engines and 6.55 mW of its own cells. Each
top's only surviving mutant holds one SRAM's clock-gate enable at 1
(``u_app2.enable_q``), which changes power, not function.

The final top of run 156 went through the flow as run 145 did, on the
recovered engine's views: the clock tree placed the same two register-root
buffers (block offset -417.5 ps at SS), global route read +10.0 / +25.2 /
+25.0 ps after repair with 16 delay cells at engine pins, routing read +38.3 ps
of setup and -12.2 / -16.2 ps of hold (SS / FF) before the ECO, and the ECO
added 33 + 5 hold cells (none at an engine pin), 79 + 5 split cells and 3 load
buffers, routed with no marker, and ended at +38.1 / +38.8 / +11.1 ps with
10,275 cells.

7 The Project's Checks
======================

``make signoff`` ran the project's checks after the sign-off runs and the
further DRC seeds, and ended at 09:40 with ``make signoff: failed: ldec_top(OPEN)
ldec_engine_final(FAIL) ldec_top_final(OPEN) targets power-inputs
power-inputs-final``. The final engine's FAIL is run 155's stale pending row
(Section 6; run 157 passes). Every other check passed, and every bad case was
rejected. From its log:

.. code-block:: text

   fourstate, fourstate-final     no output is unknown after reset (engine, top, top core first)
   scan-shift, scan-shift-final   engine 4 chains, 4,224 flops (final); top 28 chains, 27,313 flops: PASSED
   flat-timing                    func SS setup +6.5 ps, hold +8.5 ps; FF hold +4.4 ps: PASS
   flat-timing-final              func SS setup +7.0 ps, hold +33.7 ps; FF hold +6.1 ps: PASS
   targets (base engine)          utilization 46.7% (5,402 of 11,564 um2), plan 44.0 +- 2.0%: FAIL
   targets-final (final engine)   utilization 48.4% (5,594 of 11,564 um2), plan 48.0 +- 2.0%; spares
                                  20 clusters, 17.4 um; SLVT 2.8% (1,175 of 42,151 cells): PASS
   targets-final (final top)      spares 22 clusters, 17.1 um; SLVT 1.4%; pins and layers as specified;
                                  port skew clk 28.2 ps (SS), 21.5 ps (FF); hclk 98.9 ps (SS): PASS
   drc-macro-pins(-final)         21,039 and 20,399 markers inside the 48 SRAMs, 0 outside
   drc-trace(-final)              all on via landings inside SRAMs (base 19,296 + 1,743, final 18,656 +
                                  1,743), 0 untraced
   drc-coverage                   base top 520 of 1,617 windows; engines 95 of 240
   drc-coverage-final             final top 517 of 1,617 windows; engine 94 of 240; 0 judged markers
                                  outside the SRAMs
   engine-loads(-final)           372 of 372 engine outputs within budget (largest share ul_pass, 8.96
                                  and 8.60 of 10 fF)
   power-inputs                   engine 61.68 + 5.41 = 67.09 mW, top 376.73 + 6 x 5.41 = 409.18 mW: FAIL
   power-inputs-final             engine 61.89 + 5.41 = 67.30 mW, top 377.91 + 6 x 5.41 = 410.36 mW: FAIL

The SLVT share of the final engine fell from 12.4% in release 1.7 to 2.8%
with power recovery.

8 Open and Not Run
==================

- The base engine's utilization, 46.7%, is outside the plan's 44 +- 2%; the
  outline is frozen, so ``make targets`` fails.
- The power goals with the SRAMs' bus inputs stay missed (``power-inputs``
  and ``power-inputs-final``, ``tool:`` rows): sign-off leaves the buses out.
- The tops' DRC ``tool:`` rows and records, and the DRC windows never drawn.
- The final engine's power margin is 0.11 mW. No change to the base engine
  was made for power.
- The tops' register skew at the tree stage was not traced further; the port
  registers stand within their limits.
- Run 151 (setup repair at global route on the gated comparators of commit
  edae65b) and run 152 did not finish; the gated comparators were not tried
  again with power recovery.
