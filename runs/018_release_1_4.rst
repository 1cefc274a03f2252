.. ----------------------------------------------------------------------------
.. 018_release_1_4.rst
.. SRAM clock gates and release 1.4
.. ----------------------------------------------------------------------------

=====================================
018 SRAM Clock Gates and Release 1.4
=====================================

1 Runs
======

The specification now sets workload power goals of 62.0 mW for the engine and
380.0 mW for the top, at both revisions, against release 1.3's 77.3 and
471.6 mW (final revision 77.9 and 475.5 mW). The testbench, its vectors and
the workload's power window were locked for this work, so the workload did
not move.

Runs 105 and 106 are the base and final engines with the SRAM clock gates and
gated engine banks (RTL of commit 6cc8a23, flow of 7fd1956), built in the work
tree and signed off, with their figures then recorded. Runs 107 and 108 are
the base top with gated register banks, which were taken out again (Section
4). Runs 109 to 112 are release 1.4, one ``make signoff`` from a clean clone
of commit aa3e2e8 (Section 6). Figures are sign-off's unless the flow is
named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 105
     - base engine with SRAM clock gates
     - SIGNOFF PASS; 59.2 mW; +6.3 ps, +29.7 / +4.8 ps
   * - 106
     - final engine, the same
     - SIGNOFF PASS; 60.1 mW; +5.2 ps, +34.3 / +5.4 ps
   * - 107
     - base top with eleven gated banks
     - stopped after the tree: register skew 208.2 ps at SS (1.3: 108.2)
   * - 108
     - base top, gates left in place at the tree
     - ECO ends at -48.7 ps setup and -2.6 ps hold at FF (flow, extracted)

2 Where the Power Went
======================

Release 1.3's instance tables (``power/instances.tsv`` of runs 101 and 103)
were split by ``runs/power_instances.py``. Sign-off adds the specification's
fixed allowance to each macro on top of its Liberty power: 4 mW a single-port
and 3 mW a two-port macro, 30.0 mW an engine. The instance table with the
allowances gives each run's total exactly (77.31 and 77.93 mW).

The kit's SRAM views charge 1.345 pJ for each rising and each falling clock
edge, with no condition on the enable, and 0.013 pJ for a toggle of any other
input. The instance table charges each macro for its clock pins and its
single-bit inputs only, and nothing for the address, data and mask buses,
which at that energy would add about 4.8 mW an engine. Every clock
pin toggles twice a cycle in the workload's activity, so each costs 2.69 mW
and the engine's ten cost 26.90 mW, which confirms the plan's reckoning. The
macros' Liberty power in release 1.3 is given below.

.. list-table::
   :header-rows: 1

   * - Macro
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Liberty (mW)
     - With allowance (mW)
   * - ``u_app0`` to ``u_app3``
     - 2.690 each
     - 0.034 to 0.116
     - 0.129 each
     - 2.853 to 2.936
     - 6.853 to 6.936
   * - ``u_v2c``
     - 2.691
     - 0.191
     - 0.129
     - 3.011
     - 7.011
   * - ``u_minima``
     - 2.691
     - 0.003
     - 0.129
     - 2.823
     - 6.823
   * - ``u_sign0``, ``u_sign1``
     - 5.381 each
     - 0.045, 0.031
     - 0.129 each
     - 5.555, 5.541
     - 8.555, 8.541
   * - All eight
     -
     -
     -
     - 28.49
     - 58.49

The workload's activity gives each macro enable's duty, and a gate open only
in enabled cycles would save the pin's power times one less that duty. That
sums to 17.47 mW (duties 0.309 for ``u_app0`` and ``u_app1``, 0.155 for
``u_app2`` and ``u_app3``, 0.069 for ``u_minima``, 0.873 for ``u_v2c``, 0.654
and 0.546 for the sign reads, 0.218 for each sign write), against the plan's
17.2 mW from the schedule's access counts. The workload's enables are high in
35.0% of the pin-cycles, against 36.0% in the schedule's steady row; the
difference was not traced. The final revision's figures are the same to the
second decimal.

The rest of the engine's 77.3 mW is small beside the SRAM clocks. The 4,066
flip-flops draw 5.52 mW, of which the banks with an enable (800 bits) draw
0.95 mW. The largest banks (``ld_llr_q``, the write-back's sums, the permuter
words, the slices' differences) have no enable to gate. The clock tree's 501
BUFx12 draw 4.03 mW, the 1,972 hold cells 0.41 mW and the rest of the logic
8.84 mW.

3 SRAM Clock Gates
==================

Each SRAM wrapper now holds an ICGx8DC in front of each macro clock pin (two
in the two-port wrapper), enabled by a register of that port's next-cycle
enable beside it (specification, Section 10.3). The floorplan places each gate
firm in the row beside its macro's clock pin, 2.1 um from it, with its enable
register next to it. The next-cycle enables come from the sequencer a stage
early, from the unload's state, and for the load role from the ``ld_valid``
port. A first version kept an APP memory's gate open for as long as its slot
held the load role, and left ``u_app2`` open in 13,696 of 21,123 workload
cycles for 3,265 accesses (1.3 mW); with ``ld_valid`` in the enable it opens
for 3,267. A probe bound into the locked bench counted each gate's open
cycles against its macro's enabled cycles:

.. code-block:: text

   workload    open 74,062 of 211,230 pin-cycles, used 74,040, missed 0
   stall       open 211,082 of 625,730, used 210,952, missed 0
   flow        open 40,213 of 122,110, used 39,150, missed 0
   reset       open 27,599 of 101,160, used 27,435, missed 0
   retry       open 71,288 of 209,750, used 71,248, missed 0

The tree takes each gate off the clock before it is built and hangs it, after,
on a BUFx12 of its own. The level rises from the nearest leaf's parent until
the macro pin arrives no later after the registers' mean, at SS and FF, than
in release 1.3's tree at the same stage (``runs/sram_arrival.tcl``). At the
leaf's parent the ICGx8DC's delay left every pin late, and two levels above
it every pin came earlier than its target. Extracted, every macro clock pin of
the base engine now arrives earlier than in release 1.3, at both corners:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.3, SS / FF (ps)
     - Run 105, SS / FF (ps)
     - Run 105 against the mean, SS (ps)
     - Enable slack, SS (ps)
   * - ``u_app0/clk``
     - 393.8 / 214.2
     - 352.5 / 191.8
     - -5.7
     - 651.1
   * - ``u_app1/clk``
     - 376.9 / 204.2
     - 340.3 / 181.6
     - -17.9
     - 666.6
   * - ``u_app2/clk``
     - 402.3 / 223.3
     - 357.0 / 194.1
     - -1.2
     - 659.9
   * - ``u_app3/clk``
     - 381.8 / 202.5
     - 346.0 / 185.7
     - -12.2
     - 682.5
   * - ``u_minima/clk``
     - 421.3 / 239.6
     - 376.5 / 210.6
     - +18.3
     - 657.5
   * - ``u_v2c/clk``
     - 408.3 / 228.5
     - 371.2 / 207.3
     - +13.0
     - 643.2
   * - ``u_sign0/rclk``
     - 416.0 / 228.4
     - 358.5 / 196.0
     - +0.3
     - 653.7
   * - ``u_sign0/wclk``
     - 415.2 / 227.6
     - 359.8 / 196.7
     - +1.7
     - 652.0
   * - ``u_sign1/rclk``
     - 428.6 / 239.5
     - 364.2 / 199.5
     - +6.0
     - 664.3
   * - ``u_sign1/wclk``
     - 428.0 / 238.9
     - 361.5 / 198.1
     - +3.3
     - 658.8

The registers' mean is 358.2 ps at SS in run 105 (370.2 in release 1.3). The
enable slack is the clock-gating setup at the gate's ENA pin, from its
register beside it. With the macros clocked earlier, the SRAM inputs need less
hold delay: the tree stage added 1,310 delay cells (1,589 in release 1.3), the
routed engine holds 1,420 hold cells (1,972), and the tree reads +17.3 ps of
setup where it read +0.5 ps, since the SRAM read paths start earlier. The gate
test enables are tied low. The SRAMs are on no chain, and in ``shift`` mode
the enable registers shift with their chains, so a gate may pass random edges
with random macro enables, which touches only the macros' contents.

4 Register Banks
================

In the engine, the row tags (four banks of 16 bits), the unload queue words
(three of 36) and the unload's column registers (61 bits, loaded the cycle
after a syndrome read) moved from a multiplexer on each flop to an ICGx1 gate
with its test enable on ``scan_en``. None has a reset. The slices' minima and
index registers (SDFFE in the table) load on a data-dependent condition of at
most 10 bits each, and keep their multiplexers. The engine's other large banks
have no enable. The engine's flip-flops now draw 5.33 mW (5.52 in release
1.3).

At the top, eleven ICGx1 gates took the collector's half beat, row tag and
skid buffer entries, the five status counters (enabled by their count
condition or the reset) and both sides of the counter snapshot (run 107). The
tree stage then read 208.2 ps of register skew at SS against 108.2 ps in
release 1.3. The flow's branch-net rehang had moved the status snapshot's
gate from where the tree builder put it to a register leaf, and its 166
registers came 150 ps after the others:

.. code-block:: text

   run 107, tree stage     clknet_leaf_76_clk_regs  ->  u_status_cross.u_hold_gate  ->  2 levels  ->  hold_q[*] at 993 to 1015 ps (mean 860)

With clock gates left where the builder put them (commit 27454a5), the skew
fell to 110.9 ps (run 108), but the builder had balanced the gated subtrees
by delaying the register tree, and the registers' mean rose to 842 ps (726.4
in release 1.3). After the ECO the output port registers stood 154 ps before
the mean that the SDC's port budgets count from, and the flow read -48.7 ps:

.. code-block:: text

   run 108, ECO, SS    -48.7 ps   out_ready (in, 500 ps after the mean at 814.1) to out_tag[14]$_DFFE_PP_/D (clocked at 660.4)

The top's own instances draw 7.8 mW of the top's 471.6 mW, and the 842
flip-flops of the gated banks 0.88 mW of that, so the top's banks
went back to their multiplexers for release 1.4 (commit aa3e2e8). Gating them
needs a tree that places each gate early enough for its subtree, as the SRAM
gates are placed, and stays open (Section 7).

5 Final Revision
================

The final revision's patch (``eco/ldec_final.patch``) touches the top's
revision field and stage 3 of the write-back, which this work did not change,
and it applies with ``--fuzz=0`` as before. Its bench, vector and model hunks
are unchanged. It adds no register bank: the flagged-byte counter and its
status path are base logic. The final engine (run 106) has the base engine's
gates and reads 60.1 mW.


6 Release 1.4
=============

Release 1.4 is one ``make signoff`` from a clean clone of commit aa3e2e8,
with an empty build folder and an empty HOME, run from 09:13 to 15:18 with signoff 1.6d, on a replaced machine that also
ran a clean-clone ``.ci/run`` and the comparison builds below beside it. Runs
109 and 110 are the base engine and top, runs 111 and 112 the final engine
and top. The engines' sign-off figures equal those of runs 105 and 106. The
clone has no lock folder beside it, so each run's ``lock`` check is N/A; the
limits files in the work tree are equal to the lock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (109)
     - Base top (110)
     - Final engine (111)
     - Final top (112)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
   * - Workload power (mW), goal 62.0 / 380.0
     - 59.20 (1.3: 77.31)
     - 363.00 (1.3: 471.63)
     - 60.10 (1.3: 77.93)
     - 368.40 (1.3: 475.47)
   * - Setup SS (ps)
     - +6.3
     - +27.8
     - +5.2
     - +10.9
   * - Hold SS / FF (ps)
     - +29.7 / +4.8
     - +26.5 / +12.7
     - +34.3 / +5.4
     - +18.0 / +6.1
   * - Static drop, worst rail
     - 0.33%
     - 1.31%
     - 0.29%
     - 1.33%
   * - Port register skew, func SS (ps)
     - 22.7
     - 34.4
     - 22.5
     - 31.5
   * - Clock-pin slew at TT (ps)
     - 19.8
     - 22.8
     - 23.6
     - 26.9
   * - Placed cells
     - 38,223
     - 10,514
     - 39,525
     - 10,800
   * - DRC markers judged
     - 0
     - 21,831 (M4.W.3)
     - 0
     - 21,767 (M4.W.3)

Workload power by kind (``runs/power_kinds.py``; clock, sequential,
combinational and macro add up to the total):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - ldec_engine
     - ldec_top
     - ldec_engine_final
     - ldec_top_final
   * - total
     - 59.20
     - 363.00
     - 60.10
     - 368.40
   * - internal
     - 19.46
     - 4.28
     - 19.76
     - 4.33
   * - switching
     - 8.66
     - 3.53
     - 9.25
     - 3.49
   * - leakage
     - 1.07
     - 0.01
     - 1.08
     - 0.01
   * - clock
     - 3.97
     - 2.22
     - 4.01
     - 2.25
   * - sequential
     - 5.33
     - 2.85
     - 5.42
     - 2.85
   * - combinational
     - 8.88
     - 2.75
     - 9.58
     - 2.74
   * - macro
     - 41.01
     - 355.18
     - 41.08
     - 360.57

By macro (``runs/power_instances.py`` on runs 109 and 111), each engine's
SRAM clock pins now draw 9.43 mW where they drew 26.90 mW, which is the
17.47 mW that Section 2 reckoned from the enables' duty: each gate is open in
exactly its port's enabled cycles of the workload. Each macro's Liberty power
before and after, in the base engine (the final engine within 0.04 mW of it):

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.3 (mW)
     - Release 1.4 (mW)
   * - ``u_app0``, ``u_app1``
     - 2.853 to 2.936
     - 1.053, 1.083
   * - ``u_app2``, ``u_app3``
     - 2.853 to 2.936
     - 0.576, 0.590
   * - ``u_minima``
     - 2.823
     - 0.318
   * - ``u_v2c``
     - 3.011
     - 2.661
   * - ``u_sign0``, ``u_sign1``
     - 5.555, 5.541
     - 2.518, 2.213
   * - All eight, with the 30 mW allowance
     - 58.49
     - 41.01

By kind in the base engine: clock buffers 533 at 3.90 mW (1.3: 501 at 4.03),
the 20 clock gates 0.07 mW, flip-flops 4,074 at 5.33 mW (5.52), hold cells
1,420 at 0.24 mW (1,972 at 0.41) and other logic 8.64 mW (8.84). The top's
own instances draw 7.8 mW, as in release 1.3; its fall comes from the six
engines.

The ECO's last closing figures and sign-off's agree within 0.4 ps at the
tops and in setup and FF hold at the engines (``runs/eco_figures.py``). The
base engine's flow reads +21.3 ps of hold at SS where sign-off reads +29.7:
the flow's worst SS hold path runs from the ``scan_en`` port to the SE pin of
``g_slice[3].u_slice.difference1_q[6]``, which the flow times with
``scan_en`` free and sign-off holds constant in both modes (read in a
session on the routed engine with the ECO's extraction).

The worst paths that sign-off read (``runs/paths``, written by
``runs/path_excerpts.py``):

.. code-block:: text

   ldec_engine        setup/func/SS  +6.3 ps  rotate_a[1]$_DFF_P_ to g_slice[29].u_slice.difference0_q[6]$_DFF_P_
   ldec_engine        hold/func/FF   +4.8 ps  ld_llr[44] to ld_llr_q[44]$_DFF_P_
   ldec_top           setup/func/SS +27.8 ps  u_collect.sent_last_q$_DFF_P_ to rows_pass[31]$_SDFFE_PP0P_
   ldec_top           hold/func/FF  +12.7 ps  engine_ld_llr[596]$_DFF_P_ to g_engine[1].u_engine
   ldec_engine_final  setup/func/SS  +5.2 ps  g_slice[0].u_slice.s1_edge[3]$_DFF_P_ to permute_b_q[181]$_DFF_P_
   ldec_engine_final  hold/func/FF   +5.4 ps  g_slice[15].u_slice.index_q[1]$_SDFFE_PP0P_ to u_minima.u_ram
   ldec_top_final     setup/func/SS +10.9 ps  in_ready$_SDFF_PN0_ to u_ingress.llr_q[174]$_DFFE_PP_
   ldec_top_final     hold/func/FF   +6.1 ps  in_mask[16] to u_ingress.mask_q[16]$_DFFE_PP_

Outline, pins, SRAMs, engines and spares did not move. Release 1.3's DEFs
were not kept on the replaced machine, so a clean clone of commit 3401655 was
built to global placement at all four levels (the tops with that commit's
committed engine LEF), and each level's ``4_gplace`` database of both
releases was written as DEF by OpenROAD's ``write_def`` and compared by
``runs/def_compare.py``, which also compared release 1.4's ``4_gplace`` DEF
with its routed ``final.def`` for the engines:

.. code-block:: text

   level              1.3 against 1.4, global placement                     1.4 global placement against final.def
   ldec_engine        die equal, 326 pins equal, 8 SRAMs equal, 300 spares  die, pins, SRAMs equal; spares moved 2.86 um at most
   ldec_engine_final  die equal, 326 pins equal, 8 SRAMs equal, 300 spares  die, pins, SRAMs equal; spares moved 2.97 um at most
   ldec_top           die equal, 486 pins equal, 6 engines equal, 330 spares
   ldec_top_final     die equal, 486 pins equal, 6 engines equal, 330 spares

The spares were not moved between the releases at global placement (0.00 um
at most). The script exits 1 on the engine's DEF against the top's, and on a
copy of the base top's DEF with one pin moved by 48 nm.

The release ended with ``make signoff: failed: ldec_top(OPEN)
ldec_top_final(OPEN) targets-final``. Every other project check passed and
rejected its bad case: four-state reset, scan shift (4 engine chains, 28 top
chains), flat timing (setup +7.4 ps at SS, hold +2.4 ps at FF across the base
top and its six engines, release 1.3 +5.9 and +4.9 ps; +6.1 and +6.1 ps in
the final top), targets of the base engine and both
tops, drc-macro-pins, drc-trace (21,767 markers of the final top on via
landings inside SRAMs, none untraced), drc-coverage and engine-loads (372
engine outputs, none over budget).

``make targets-final`` fails on the final engine's utilization: 45.2% (5,232
of 11,564 um2, 39,225 cells) against the plan's 48.0 +- 2.0% (release 1.3:
46.1%). The SRAM clock gates and gated banks took out the multiplexers of
about 270 register bits and 550 hold cells, and the frozen outline keeps the
core area, so the final engine's cell area fell below the plan's band. The
base engine reads 44.1% against 44.0 +- 2.0% and passes. No change was made
for it in this release; the miss is listed in the README.

7 Open and Not Run
==================

- ``make targets-final``: the final engine's utilization, 45.2% against
  48.0 +- 2.0% (Section 6). ``make signoff`` therefore fails on a project
  check as well as on the tops' ``tool:`` rows.

- The tops' DRC and record rows stay open on the ``tool:`` row (signoff 1.6d
  was tried again here with the same kind of result: 21,831 and 21,767
  judged markers, all M4.W.3).
- The top's register banks stay on multiplexers (Section 4); gating them
  needs a tree that hangs each gate early enough for its subtree, and was not
  tried again.
- The tops' 1.3-against-1.4 comparison was made at global placement, not on
  routed DEFs; the tops' own global placement was not compared with their
  final DEF.
- The difference between the workload's enable duty (35.0%) and the
  schedule's (36.0%) was not traced.
- The bus inputs of the SRAMs are not charged in sign-off's instance table
  (about 4.8 mW an engine at the Liberty's energy).
- The base top's flat hold at FF (+2.4 ps) stands 10.3 ps under its hold
  through the engine views (+12.7 ps); the worst flat path was not read.
- No run here was repeated on another machine.
