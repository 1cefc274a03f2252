.. ----------------------------------------------------------------------------
.. 022_release_1_7.rst
.. Release 1.7: the 8-bit APP and the status crossing repair
.. ----------------------------------------------------------------------------

=====================================================
022 Release 1.7
=====================================================

1 Faults
========

Two faults of the RTL of release 1.6, present in both revisions, were found
by probes (design review DR5-1 and DR5-2).

One wrong bit at full scale among full-scale bits left as the complement
codeword with ``out_pass`` high. A row at +31 with bit 997 or bit 1950 at -31
ended after 4 iterations with ``out_data`` all ones, plain and as a masked
retry, and about 3 random full-scale codewords in 100 with one bit at the
opposite full scale did the same. The RTL matched the reference model, so the
cause lay in the number formats. With the 7-bit APP most values saturated at
63 in iteration 0, while a channel value plus four messages reaches 123. From
iteration 1 on, ``Q = L - R_old`` and the combined update of a weight-2 column
took away stored messages that the clipped L had never held (bit 133: L = 42,
both Q at +19, R' = 0 and 1, so 42 - 46 + 1 = -3). The wrong signs spread
until every bit was negative, and the all-ones word passes the syndrome check.

A counter clear followed by ``hresetn`` cleared the counters twice. The held
clear bit of ``ldec_status_cross`` has no reset, and ``hresetn`` returns the
request toggle to 0. When the clear had gone out on a toggle from 0 to 1, the
core took the withdrawn request as a new one, copied the unchanged clear bit
and pulsed ``clear_counters`` again, losing what the counters had taken in
between.

2 Repairs
=========

The reference model was run with variants of its formats, from scripts kept
outside the repository, over one wrong bit at -31 in the all-zero codeword at
+31, plain and as a masked retry, at 8 iterations with early stop off, and over
random codewords at -32 and +31 with one bit at the opposite full scale, with
early stop on:

.. code-block:: text

   APP range  masked lanes  channel held to  one wrong bit, stop off     random codewords, stop on
   +-63       63            +-31             576 of 4,096 rows wrong     66 of 2,100 wrong (columns 31, 60)
   +-63       63            +-30             288 of 4,096, all masked    0 of 2,400
   +-127      63            +-31             0 of 1,024 (every 4th bit)  not run
   +-127      127           +-31             0 of 1,024 (every 4th bit)  not run

With the +-127 range, the model test over all 4,096 rows at the reset
configuration (early stop on) and the ``fullscale`` set pass.

Holding the channel one step inside the Q clip mends the plain rows only; the
masked retries still drift to the complement without early stop, because the
masked lanes load at the saturation limit. The APP range of +-127 holds a
channel value plus four messages (at most 124 in magnitude), so an unmasked
APP never saturates, and it mends every case. The APP is therefore 8 bits in
the 8-bit lanes of the APP and V2C memories: the load sign-extends the 7-bit
lanes, the permuters rotate 8-bit lanes, the check-node slices form a 9-bit
L - R_old, and the write-back saturates at 127. Masked lanes still load at
+-63. The memories keep their shapes, and the figures of the specification
(54-cycle layer, 432-cycle iteration, 3,459 cycles a row at 8 iterations)
are unchanged (bench figure ``row_cycles`` 3,459).

Bit 7 of the lane had held the final revision's weak flag, and it is now the
APP's sign. The unload computes the flags as it reads the row, from
abs(L) <= the threshold that each slot latches when its row starts decoding.
With the wider range, threshold 63 no longer flags every byte, and the
interface datasheet says so (Section 5.2).

In the status crossing a clear rides only on a request that turns the toggle
to 1, and the core acts on the clear bit only when the toggle it answered is
1. A request that ``hresetn`` withdraws always turns the toggle to 0, so it
repeats nothing. No register or crossing path is added, and a clear takes one
exchange longer in the worst case.

3 Tests
=======

.. code-block:: text

   model      test_full_scale_wrong_bit_among_saturated_bits runs unmarked; every position
              plain and masked; the fullscale set; unmasked APP at most 124
   vectors    fullscale (10 rows: bits 997 and 1950 plain and masked, 6 random codewords
              with the wrong bit in block columns 31 and 60), stale (4 rows, below)
   engine     saturate run: fullscale rows; one_iter run: stale rows
   top        retry run: fullscale rows; one_iter run: stale rows on every engine;
              ahb_reset run: hresetn 1 to 8 hclk cycles after a clear, 48 trials

Against the engine RTL of release 1.6, the engine bench fails its saturate run.
Against the status crossing of release 1.6, the top's ``ahb_reset`` run fails
12 of its 48 trials, each with ``ROWS_CUT`` 1 or 2 below the count that must
survive. The mutant draw of the new RTL left one survivor at first, the
second minimum of check row 1 without its reload at the start of a layer,
which matters only where every Q of the row is at 31. The ``stale`` rows are
drawn until the first iteration's decisions change under that behaviour, and
with it both benches fail their ``one_iter`` runs. The final revision's bad
inputs are listed in the verification notes, Section 2.

4 Runs
======

The engines were laid out first, in the release's build folder, from the
working tree that became commit d7c6518, so that the tops could start as soon
as the engine views existed (the machine had been replaced, and the build
folder started empty). The base top and the final top up to its clock tree
followed from commit 8c9351f. ``make signoff`` then ran from a checkout of
8c9351f at 00:17 in that folder; the content stamps of every engine stage and
of the base top matched, so it kept them, rebuilt the final top from global
route on, ran the four sign-off runs with the further DRC seeds, and then the
project's checks. It ended at about 02:00 with ``make signoff: failed: layout
ldec_engine(FAIL) ldec_top(FAIL) ldec_engine_final(FAIL) ldec_top_final(none)
targets`` and every ``-final`` check of the top, ``power-inputs`` and
``power-inputs-final``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Result
   * - 137
     - base engine, 8c9351f
     - SIGNOFF FAIL: structure (``ul_side`` constant, unlisted), record
   * - 138
     - base top, 8c9351f
     - SIGNOFF FAIL: crossings (``ul_side`` without a clock arc), levels
       (run 137 failed); open: drc, record
   * - 139
     - final engine, 8c9351f
     - SIGNOFF FAIL: goals (62.27 mW against 62.0), record
   * - 140
     - final top, 8c9351f
     - not routed: the ECO's routing left 21 markers
   * - 141
     - base engine, a19c53c, ``--record``
     - SIGNOFF PASS
   * - 142
     - base engine, e7f3628
     - SIGNOFF PASS, 28 checks
   * - 143
     - base top, b0bee95
     - SIGNOFF OPEN (drc, record), 28 checks pass
   * - 144
     - final engine, b0bee95
     - SIGNOFF OPEN (goals, record), 27 checks pass

With the weak flags gone from the base revision's write-back, the base
engine's ``ul_side`` is a constant 0, which structure reports and which the
engine's timing model carries without a clock arc, so the base top's crossings
reported the side registers. Commit a19c53c lists both with their reason, and
runs 141 to 143 pass the two checks on the same layouts.

The final top ended in its ECO:

.. code-block:: text

   Timing of the routed design before the ECO: wns_ss_ps 37.6 tns_ss_ps 0.0 whs_ss_ps -6.2 whs_ff_ps -23.8
   hold  u_collect.sent_q$_SDFF_PN0_/D   hold -23.8 ps setup 188.2 ps  HB4xp67
   230 hold cells: 173 at engine ld_llr pins, 23 at u_ingress.llr_q, 22 at engine ld_tag pins
   route attempt 1 left DRT-1231; 1 nets lose their wires: _1434_
   route attempt 2 left 21; every signal wire goes
   route attempt 3 left 21; every signal wire goes
   Error: eco.tcl, 790 the ECO's routing left 21 markers

The 21 markers are 9 shorts, 6 end-of-line keep-outs, 4 cut spacings and two
spacing markers, between ``engine_ld_llr`` nets and the new hold and split
cells' nets in the spine above the lower engine row (y = 155 to 163 um). The
engines' views explain the number of hold cells: the hold need at FF at
``ld_llr[100]`` reads 145.0 ps in the final engine's view and 114.2 ps in the
base engine's (133.5 ps in release 1.6's base view), since the final engine's
register clock mean at FF stands 17 ps later (205.5 against 188.3 ps after its
clock tree). With the ECO's 10 ps margin at engine pins above its own 5 ps, most
``ld_llr`` pins of the final top needed a cell; the base top's ECO added 74
hold cells and 52 split cells and routed clean. Global route had reached +24.8 ps of hold at FF with 527 hold buffers; the
routed design fell to -23.8 ps inside the collector. No fix was run in this
release.

5 Figures
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (142)
     - Base top (143)
     - Final engine (144)
   * - Workload power (mW), goal 62.0 / 380.0
     - 61.68 (1.6: 59.20)
     - 376.73 (1.6: 361.70)
     - 62.27 (1.6: 60.10)
   * - Setup SS (ps)
     - +6.2
     - +48.4
     - +5.7
   * - Hold SS / FF (ps)
     - +22.8 / +5.6
     - +8.5 / +7.6
     - +24.0 / +4.9
   * - Static drop, VDD / VSS
     - 0.32% / 0.32%
     - 1.04% / 1.37%
     - 0.26% / 0.28%
   * - Port register skew, func SS, clk / hclk (ps)
     - 36.4
     - 17.5 / 113.1
     - 34.1
   * - Worst slew at SS (ps), limit 320
     - 309.1
     - 297.2
     - 315.2
   * - Cells (targets), utilization
     - 40,522, 46.7% (1.6: 44.1%)
     - 9,973
     - 42,151, 48.4% (1.6: 45.2%)
   * - Synthesized cells
     - 35,509 (1.6: 34,203)
     - 6,057
     - 37,001 (1.6: 35,216)

Power by kind (sign-off's figures, mW):

.. code-block:: text

                    base engine 1.6   base engine 1.7   final engine 1.7   base top 1.7
   internal              19.46             20.44             20.84             3.31
   switching              8.66             10.17             10.33             3.32
   clock                  3.97              4.11              4.23             1.93
   sequential             5.33              5.74              5.75             2.07
   combinational          8.88             10.71             11.08             2.65
   macro                 41.01             41.13             41.20           370.09

The 8-bit APP costs 2.48 mW in the base engine, almost all of it switching and
combinational power in the permuters, the check-node slices and the
write-back. The final revision adds 0.59 mW to its base (0.90 mW in release
1.6), and it goes over the 62.0 mW goal by 0.27 mW.

6 The Project's Checks
======================

From the log of ``make signoff``:

.. code-block:: text

   fourstate, fourstate-final      no output is unknown after reset (engine, top, top core first); bad case rejected
   scan-shift                      engine 4 chains, 4,178 flops; top 28 chains, 27,037 flops: PASSED
   flat-timing (base)              func SS setup +6.5 ps, hold +8.5 ps; FF hold +4.4 ps: PASS
   targets (base engine)           utilization 46.7% (5,402 of 11,564 um2), plan 44.0 +- 2.0%: FAIL
                                   spares 20 clusters, 17.3 um; SLVT 7.1%
   targets (top)                   spares 22 clusters, 17.2 um; SLVT 2.3%: PASS
   targets-final (final engine)    utilization 48.4% (5,594 of 11,564 um2), plan 48.0 +- 2.0%: PASS
   targets-final (final top)       missing database build/ldec_top_final/final.odb: FAIL
   drc-macro-pins, drc-trace       21,039 markers inside the 48 SRAMs, 0 outside, none untraced
   drc-coverage                    engine 95 of 240 windows, top 520 of 1,617; 0 markers outside SRAMs
   drc-coverage-final              engine 94 of 240; the final top has no run: FAIL
   engine-loads                    372 engine output pins, 0 over budget
   power-inputs                    61.68 + 5.41 = 67.09 mW (goal 62.0), top 409.18 mW (goal 380.0): FAIL

The other ``-final`` checks (scan shift, flat timing, DRC markers, engine
loads, power with the bus inputs) failed because the final top has no
database. Two own checks read sign-off folders that run 142 was rewriting
while they ran (``flat-timing`` and ``drc-coverage`` read
``build/signoff/ldec_engine``); run 142 is of the same layout, and both checks
passed.

7 Open and Not Run
==================

- The final top did not route, so it has no sign-off run, and none of its
  project checks ran. Candidate fixes, neither tried: repair the engine-pin
  hold margin in the top's clock-tree and global-route stages, where the cells
  are placed before detailed routing, or place the final engine's port
  registers earlier on its clock tree to lower its input hold need.
- The final engine misses its power goal by 0.27 mW (pending row
  ``ldec_engine_final:goals``); no attempt has been made.
- The base engine's utilization, 46.7%, is outside the plan's 44 +- 2%; the
  outline is frozen.
- The power goals with the SRAMs' bus inputs stay missed (67.09 mW an engine).
- The tops' DRC ``tool:`` rows and records, and the DRC windows never drawn,
  are as in release 1.6.
- ``runs/pictures/top_final_revision.png`` is still release 1.6's final top.
