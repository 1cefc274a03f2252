.. ----------------------------------------------------------------------------
.. 021_release_1_6.rst
.. Release 1.6: the top's ECO with the hold offset at input ports
.. ----------------------------------------------------------------------------

=====================================================
021 Release 1.6
=====================================================

1 Runs
======

Release 1.5 (record 020) ended with the final top failing sign-off's hold at
FF by 10.0 ps on one input-port path, from ``haddr[8]`` into
``u_ahb_regs.write_address_q[6]``. Commit 787b7b1 mends it in the top's ECO:
each endpoint whose worst hold path starts at an input port also takes the
distance at FF by which its clock's budget reference stands after the mean
(``eco_hold_port_offset``, design review DR4-10). That fix had been judged
only from routed databases of trial runs (runs 126 and 127). Release 1.6 is
one ``make signoff`` from a clean clone of commit 3459667, which holds
787b7b1 and the records after it, with an empty build folder, started at
07:32 with signoff 1.6d; nothing else ran on the machine beside it. Runs 133
and 134 are the base engine and top, runs 135 and 136 the final engine and
top. The clone has no lock folder beside it, so each run's ``lock`` check is
N/A; the limits files in the work tree are equal to the lock (``signoff
lock`` passes in the work tree).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - 133
     - base engine
     - SIGNOFF PASS, 59.20 mW
   * - 134
     - base top
     - SIGNOFF OPEN (drc, record), 361.70 mW
   * - 135
     - final engine
     - SIGNOFF PASS, 60.10 mW
   * - 136
     - final top
     - SIGNOFF OPEN (drc, record), 367.11 mW, +22.6 ps setup, +5.1 ps hold

2 What Changed Against Release 1.5
==================================

Only the top's ECO script differs in what the flow runs, and the content
stamps reran the ECO and every later stage at both levels. The flow is
deterministic at its fixed 8 threads, and the files show what moved:

.. code-block:: text

   ldec_engine        final.def equal to release 1.5's (run 128) byte for byte
   ldec_engine_final  final.def equal to release 1.5's (run 130) byte for byte
   ldec_top           final.def equal to release 1.5's (run 129) byte for byte; ECO: hclk
                      reference 1.0 ps after the mean at FF, no cell changed in its second pass
   ldec_top_final     gplace to groute figures and routed DEF equal run 131's; ECO: hclk
                      reference 29.3 and 31.7 ps after the mean at FF in its two passes,
                      15 and 4 hold cells added (11 and 6 in run 131)

The GDS files of the engines and the base top differ from release 1.5's only
in the dates of their library and structure records (a comparison of every
other GDS record, run by hand in Python). At the final top,
``runs/def_compare.py`` finds the die, 486 pins, 6 engines and 330 spares
equal to run 131's DEF, the spares moved 0.00 um at most.

3 Release 1.6
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (133)
     - Base top (134)
     - Final engine (135)
     - Final top (136)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
   * - Workload power (mW), goal 62.0 / 380.0
     - 59.20 (1.5: 59.20)
     - 361.70 (1.5: 361.70)
     - 60.10 (1.5: 60.10)
     - 367.11 (1.5: 367.11)
   * - Setup SS (ps)
     - +6.3
     - +11.9
     - +5.2
     - +22.6 (1.5: +23.1)
   * - Hold SS / FF (ps)
     - +29.7 / +4.8
     - +20.8 / +4.7
     - +34.3 / +5.4
     - +24.3 / +5.1 (1.5: -10.0 at FF)
   * - Static drop, VDD / VSS
     - 0.33% / 0.28%
     - 1.00% / 1.31%
     - 0.29% / 0.29%
     - 1.02% / 1.33%
   * - Port register skew, func SS, clk / hclk (ps)
     - 22.7
     - 32.8 / 120.0
     - 22.5
     - 31.6 / 114.1
   * - Clock-pin slew at TT (ps)
     - 19.8
     - 46.6
     - 23.6
     - 28.6
   * - Worst slew at SS (ps), limit 320
     - 291.8 (``scan_out[2]``)
     - 301.8 (engine 2's ``ld_llr[58]``)
     - 301.0
     - 276.5 (``scan_out[20]``)
   * - Placed cells
     - 38,223
     - 9,994
     - 39,525
     - 10,402
   * - Mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 27 of 30 (1 proved equivalent) / 20 of 20
     - 29 of 30 / 16 of 20
     - 27 of 30 (1 proved equivalent) / 20 of 20
   * - DRC markers judged
     - 0
     - 21,817 (M4.W.3)
     - 0
     - 21,603 (M4.W.3)

The final top's worst hold path at FF is now inside the collector
(``u_collect.half_data_q[23]`` into ``g_pair[1].data_q[23]``, +5.1 ps), and
the input path of record 020 no longer sets it. Its setup is set by
``out_ready`` into ``out_tag[6]`` (+22.6 ps). The base top's worst paths are
those of release 1.5: setup from ``u_dispatch.previous_q[1]`` into
``credit_q[5][2]`` (+11.9 ps), hold at FF from ``out_ready`` into
``out_last`` (+4.7 ps). Both tops are open only on the DRC ``tool:`` rows and
the record rows that wait on them (``signoff/pending``); signoff 1.6d judged
the DRC rows again with the same rule and the same kind of marker. The
DRC counts equal release 1.5's, since the layouts' metal is the same at the
base top and differs at the final top only by the ECO's cells.

Workload power by kind (sign-off's figures, mW; equal to release 1.5's):

.. list-table::
   :header-rows: 1

   * - Kind
     - ldec_engine
     - ldec_top
     - ldec_engine_final
     - ldec_top_final
   * - total
     - 59.20
     - 361.70
     - 60.10
     - 367.11
   * - internal
     - 19.46
     - 3.14
     - 19.76
     - 3.29
   * - switching
     - 8.66
     - 3.37
     - 9.25
     - 3.24
   * - clock
     - 3.97
     - 1.86
     - 4.01
     - 1.89
   * - sequential
     - 5.33
     - 2.15
     - 5.42
     - 2.06
   * - combinational
     - 8.88
     - 2.50
     - 9.58
     - 2.59
   * - macro
     - 41.01
     - 355.18
     - 41.08
     - 360.57

The worst paths that sign-off read are in ``runs/paths`` (``runs/path_excerpts.py``
on each run's folder). The pictures ``runs/pictures/top_final.png`` and
``top_final_revision.png`` are drawn from runs 134 and 136 (``make
figures``); the engine's picture is unchanged.

4 The Project's Checks
======================

``make signoff`` ran the project's checks after the sign-off runs and the
further DRC seeds, and ended at 13:25 with ``make signoff: failed:
ldec_top(OPEN) ldec_top_final(OPEN) targets-final power-inputs
power-inputs-final``. Every other check passed, and every bad case was
rejected. From its log:

.. code-block:: text

   fourstate, fourstate-final      no output is unknown after reset (engine, top, top core first)
   scan-shift                      engine 4 chains, 4,034 flops; top 28 chains, 26,173 flops: PASSED
   scan-shift-final                engine 4 chains, 4,078 flops; top 28 chains, 26,437 flops: PASSED
   flat-timing (base)              func SS setup +7.4 ps, hold +20.8 ps; FF hold +4.7 ps: PASS
   flat-timing-final               func SS setup +6.1 ps, hold +24.3 ps; FF hold +5.1 ps: PASS
   targets (base engine)           utilization 44.1% (plan 44 +- 2%), SLVT 9.2%, spares 17.5 um: PASS
   targets-final (final engine)    utilization 45.2% (5,232 of 11,564 um2), plan 48.0 +- 2.0%: FAIL
   targets (tops)                  spares 17.1 um, SLVT 1.3% and 0.7%, pins, layers, port skew: PASS
   drc-macro-pins(-final)          21,817 and 21,603 markers inside the 48 SRAMs, 0 outside
   drc-trace(-final)               21,817 and 21,603 on via landings inside SRAMs, 0 untraced
   drc-coverage                    engine 98 of 240 windows drawn, top 528 of 1,617; 0 markers outside SRAMs
   drc-coverage-final              engine 99 of 240, top 523 of 1,617; 0 markers outside SRAMs
   engine-loads(-final)            372 engine output pins each, 0 over budget
   power-inputs                    59.20 + 4.83 = 64.02 mW (goal 62.0), top 390.66 mW (goal 380.0): FAIL
   power-inputs-final              60.10 + 4.87 = 64.97 mW, top 396.33 mW: FAIL

The three failures are the listed misses of the README: the final engine's
utilization band (design review DR4-7) and the power goals with the SRAMs'
bus inputs counted, which sign-off leaves out (the ``tool:`` rows
``power-inputs`` and ``power-inputs-final``; three attempts, records 019 and
020). The release changed none of their figures.

5 Open and Not Run
==================

- The tops stay SIGNOFF OPEN on the DRC ``tool:`` rows and the record rows
  that wait on them.
- The power goals are met on sign-off's figure and missed with the SRAMs'
  bus inputs added, after three attempts.
- The final engine's utilization reads 45.2% against 48 +- 2% (DR4-7).
- The hclk port registers of the base top stand 120.0 ps before the hclk
  mean at SS, 5.0 ps inside the clocks check's 125 ps; the snapshot gate's
  place in the hclk tree was not changed (record 020, Section 4).
- The base top's register skew at the tree stage (132.3 ps) was not traced
  past record 020, Section 2.
- About two thirds of each top's DRC windows and three fifths of each
  engine's were never drawn by sign-off or its seeds.
