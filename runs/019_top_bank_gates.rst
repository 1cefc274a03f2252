.. ----------------------------------------------------------------------------
.. 019_top_bank_gates.rst
.. Gated register banks at the top, and the SRAMs' bus inputs
.. ----------------------------------------------------------------------------

================================================
019 Top Bank Gates and the SRAMs' Bus Inputs
================================================

1 Runs
======

Release 1.4 (record 018) left the top's register banks on their multiplexers,
since gated they broke the port-register timing (runs 107 and 108). This work
gates them again with a tree stage that hangs each gate from the built tree,
tried a release of that change, found a fault of the tree stage in the final
top and mended it, and found that sign-off's power leaves the SRAMs' bus
inputs out.

Runs 113 to 115 are tree stages of the base top built on a replaced machine
from the committed engine views, stopped after the tree. Runs 116 to 119 are
a ``make signoff`` from a clean clone of commit 1e6705b, stopped when the
final top's tree proved wrong (Section 3). Runs 120 and 121 are the tops of
commit e368753, built on the engines of runs 116 and 118, and runs 122 and
123 those of commit 54253b0 (Section 4). Figures
are the flow's at the tree stage (placement-estimated wires, after repair)
unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 113
     - base top, ungated banks (commit c3d9458), tree stage
     - register mean 700.9 ps and skew 103.1 ps at SS; 287 delay cells
   * - 114
     - base top, gated banks, gates built with the tree (run 108's tree)
     - mean 842.0 ps, skew 110.9 ps; 970 delay cells; the same as run 108
   * - 115
     - base top, gates and their registers held off the builder, hung after
     - mean 721.7 ps, skew 124.1 ps; 727 delay cells; setup +4.8 ps, hold
       +15.3 / +9.3 ps
   * - 116
     - release attempt of 1e6705b, base engine
     - SIGNOFF PASS; 59.20 mW; +6.3 ps, +4.8 ps FF: equal to run 109
   * - 117
     - the same, base top
     - global route +9.7 ps setup, +34.9 / +4.7 ps hold, no overflow; routed
       with no DRC; stopped in the ECO
   * - 118
     - the same, final engine
     - SIGNOFF PASS; 60.10 mW; +5.2 ps, +5.4 ps FF: equal to run 111
   * - 119
     - the same, final top
     - tree stage: register skew 259.9 ps at SS, setup -27.1 ps and hold
       -31.6 ps at FF after repair; stopped in global route after 42 minutes
   * - 120
     - base top of e368753 (registers seen by the builder)
     - tree stage: mean 705.0 ps, skew 96.4 ps; 622 delay cells; setup
       +1.2 ps, hold +29.5 / +10.0 ps (later stages in Section 4)
   * - 121
     - final top of e368753
     - tree stage: mean 706.3 ps, skew 70.6 ps; 657 delay cells; setup
       +0.7 ps, hold +23.7 / +9.9 ps (later stages in Section 4)
   * - 122
     - base top of 54253b0 (named nets, gate always through its buffer)
     - sign-off (parasitics, electrical, slack, clocks only): +28.6 ps,
       +6.9 ps; electrical fails on three ``hwdata`` inputs
   * - 123
     - final top of 54253b0
     - the same: +19.7 ps, +11.5 ps; electrical fails on ``hrdata[29]``

2 Bank Gates at the Top
=======================

The tree builder takes a clock gate, with the subtree that it builds behind
it, for a macro whose insertion delay the register tree must meet. The top's
eleven bank gates (the collector's half beat, row tag and four skid buffer
entries, the status counters in three banks (the collector's three counters,
the dispatcher's and the ingress's) and the two sides of the counter
snapshot) therefore sat on the macro tree
with the six engines, and the builder padded every register branch to them:
in run 114 each ungated register is 16 buffers deep against 12 in run 113,
and the registers' mean rises by 141 ps. After the ECO the output port
registers had fallen 154 ps before the mean (run 108).

The tree stage now takes each gate off its clock port's net before the
builder runs (``cts_bank_gate`` in the top's configuration). Once the tree is
built, each gate gets a trunk buffer and a leaf buffer for each group of at
most 12 of its registers (groups cut in halves across their longer side, as
the builder's own subtrees behind the gates were two levels deep), and a tree
buffer of its own. That buffer starts at the parent of the leaf nearest the
gate and climbs until the gate's registers arrive no later than the other
registers' mean at SS; the nearer of the last two levels stays. The hclk
tree is two levels deep, so the snapshot's gate may go on the hclk port's
net without a buffer. ``reports/cts_bank_gates.txt`` lists each gate's level
and its registers' offset from the mean; in run 120:

.. code-block:: text

   gate                                               clock  level sinks    ss_ps    ff_ps first_ss first_ff
   u_collect.g_pair\[0\].u_pair_gate.g_register.u_icg clk        5    74    -11.9    -21.1    180.6     84.6
   u_collect.u_counter_gate.g_register.u_icg          clk        5    96     -2.8    -17.3    230.7    113.3
   u_collect.u_half_gate.g_register.u_icg             clk        4    36     12.8     -0.5    157.4     77.3
   u_ingress.u_counter_gate.g_register.u_icg          clk        5    32     37.5      9.1    204.7     99.0
   u_status_cross.u_hold_gate.g_register.u_icg        clk        5   167      1.1     -9.5    196.9    100.5
   u_status_cross.u_snapshot_gate.g_register.u_icg    hclk       0   166     22.1      8.7    183.9     90.0

At the leaf's parent (the ``first`` columns) a gate's registers come 150 to
230 ps after the mean at SS; four or five levels up they stand within 40 ps
of it. The port registers are ungated and stand at the ungated registers'
mean, since the gated registers now arrive about where they do.

3 The Final Top's Tree in Release Run 119
=========================================

Commit 1e6705b held the gates' registers off the builder together with their
gates. In the base top (runs 115 and 117) that built a usable tree, but in the
final top (run 119) the builder, seeing 676 fewer clk sinks in the collector
and status logic, hung 13 leaves of the west spine (x = 118 to 138 um) on a
level-3 buffer that it had put at the die edge (x = 14 um), and 148 registers
came 130 to 200 ps after the mean:

.. code-block:: text

   run 119, tree stage   clkbuf_2_1_1_clk_regs (68.0, 172.5) -> clkbuf_3_3_0_clk_regs (14.0, 172.5) -> 13 leaves at x = 118 to 138 um
   register mean 722.1 ps, skew 259.9 ps, spread 199.3 ps at SS; setup -27.1 ps, hold -31.6 ps at FF after repair

Global route repaired for 42 minutes without converging (setup -117.3 ps
before repair), and the run was stopped there, with the base top of run 117
in its ECO. The engines of runs 116 and 118 had ended SIGNOFF PASS with the
figures of release 1.4 to the last digit.

Commit e368753 hangs the gates' registers on the clock port's net in their
gates' place while the builder runs, so that it sees the sinks of the ungated
design, as in release 1.4, whose final top closed. After the build the
registers go back behind their gates and the tree buffers left without a load
are taken out (40 in run 120). Register skew at SS is then 96.4 ps in the base
top and 70.6 ps in the final top, against 103.1 ps ungated (run 113).

4 Tops of Commit e368753
========================

Runs 120 and 121 took the tops of commit e368753 from the tree stage through
global and detailed route, the two ECO passes and finishing, on the engines
of runs 116 and 118 (the base top redid its floorplan only because the
engine's abstract folder held more files than the committed views; its
database came out the same and the later stages did not rerun). The flow's
figures, extracted after each ECO pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Base top (run 120)
     - Final top (run 121)
   * - global route, after repair
     - +9.3 ps; +40.6 / +23.6 ps; no overflow
     - +2.6 ps; +27.3 / +22.0 ps; no overflow
   * - detailed route
     - 0 DRC, 0 antenna nets
     - 0 DRC, 0 antenna nets
   * - ECO pass 1, before
     - -32.4 ps (TNS -105.7); -9.1 / -18.1 ps
     - -7.5 ps (TNS -11.1); +41.7 / -1.9 ps
   * - ECO pass 2, after
     - +34.1 ps; +40.3 / +5.5 ps; 3 pins over the slew limit
     - +16.7 ps; +35.1 / +6.0 ps; none
   * - finished
     - 10,281 cells, 1,558.7 um2, SLVT 1.8%
     - 10,357 cells, 1,566.8 um2, SLVT 0.5%

The base top's ECO left three input port nets over the 320 ps slew limit,
``hwdata[8]``, ``hwdata[9]`` and ``hwdata[12]`` (587.7, 429.1 and 336.7 ps
at their input buffers), and ``hrdata[24]`` at 331.6 ps: the placer put the
input buffers of ``hwdata`` in the spine's centre, about 150 um from their
pins, and the ECO's repeater planner left those nets unplanned
(``slew_pins_unplanned`` 4). The same buffers stood there in run 117. Before
the ECO, the snapshot gate, hung on the ``hclk`` port's net without a buffer,
read 497.9 ps of slew at its clock pin, and ``clkbuf_0_hclk`` 495.2 ps on the
same net: that level 0 loads the port's net with the wire to the gate, and
the ECO's repeaters on the clock's port wire then carry it: ``hclk`` took
three repeaters down the channel at x = 161.8 um (``eco_changes.txt``), and
the ECO then kept the four data nets for want of "a path with its repeaters
in rows". That the ``hclk`` repeaters took the channel rows that those nets
needed is a reading of the two reports, not a checked cause. Both are faults
of this change to mend before a release; taking level 0 out of the snapshot
gate's choices is the first thing to try, with the ``hclk`` port registers'
offset from the mean then to be read.

Sign-off of runs 120 and 121 (signoff 1.6d, started at 23:10 on
2026-12-22) failed the ``parasitics`` check at both tops: 97 of 10,719 loaded
nets had no parasitics, every one a trunk or leaf net of the bank gates'
subtrees. The tree stage had named each such net as the buffer that drives
it, so that the netlist held a wire and an instance of one name, and the
extraction annotated none of them. Commit 7d3d991 gives the nets ``clknet_``
names of their own. The base top also failed ``electrical`` on the slew of
``input32/A`` (``hwdata[8]``, 587.7 ps at SS), ``input33/A`` (429.1 ps) and
a third pin, as the ECO had left them. The other checks that had ended by
23:57 passed at both tops: design, slack (39 items), corners, clocks (16
items, with port skew), constrained, sdc, exceptions, macros, bench,
coverage, routing, lvs and mutants (survivors ``u_app2.enable_q``,
``settle_q[0]`` and ``u_status_cross.take_q``), and, at the final top,
electrical. Both runs were stopped at 00:13 on 2026-12-23 in their DRC, with
power, ir, drc and record not ended, to give the machine to the tops of
7d3d991. Their timing and clock figures rest on a netlist whose bank-gate
nets carried no wire, so they are not taken as results here.

Runs 122 and 123 rebuilt the tops from the tree stage with commit 7d3d991's
net names and without the unbuffered level 0 (commit 54253b0), on the same
engines. The snapshot gate then hangs from the hclk port's net through its
buffer, 80.3 ps (base) and 130.0 ps (final) after the hclk registers' mean at
SS, and ``hclk`` took no repeaters. The clk tree came out as in runs 120 and
121 (skew 96.4 and 70.6 ps).
Sign-off, run with
``--only parasitics,electrical,slack,clocks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Base top (run 122)
     - Final top (run 123)
   * - parasitics
     - pass (3 of 3)
     - pass (3 of 3)
   * - slack
     - pass; setup +28.6 ps, hold +6.9 ps
     - pass; setup +19.7 ps, hold +11.5 ps
   * - clocks (port skew, clock-pin slew)
     - pass (16 of 16)
     - pass (16 of 16)
   * - electrical
     - fail: ``input26/A`` 661.3 ps, ``input33/A`` 546.3 ps, ``input32/A``
       at SS (``hwdata[12]``, ``[9]``, ``[8]``)
     - fail: ``hrdata[29]`` 334.7 ps at SS

The ECO again kept ``hwdata[8]``, ``[9]``, ``[12]`` and six ``hrdata`` nets
for want of "a path with its repeaters in rows", with no ``hclk`` repeater in
any channel, so the reading above, that the ``hclk`` repeaters took those
rows, is wrong. Why the planner finds no path for the AHB data nets of the
gated tops, where release 1.4's tops had none over the limit, was not found.
The other checks of the configuration were not run on runs 122 and 123.

5 The SRAMs' Bus Inputs
=======================

The kit's SRAM views give each address, data and mask bit 0.013 pJ for each
toggle, in ``internal_power`` groups of the bus with a condition on the write
enable. Sign-off's instance table charges each macro for its clock pins and
single-bit inputs only: in run 118 each macro's internal power equals its
clock pins' power plus its scalar inputs' to the fourth decimal. The bus
inputs, reckoned from sign-off's own activity file and the Liberty energy
(``runs/power_instances.py``, and now ``make power-inputs``), are:

.. list-table:: Bus-input power of the base engine, run 116 (mW)
   :header-rows: 1

   * - Macro
     - Bus inputs
   * - ``u_app0``, ``u_app1``
     - 0.419, 0.420
   * - ``u_app2``, ``u_app3``
     - 0.926, 0.208
   * - ``u_minima``
     - 0.542
   * - ``u_sign0``, ``u_sign1``
     - 0.705 each
   * - ``u_v2c``
     - 0.902
   * - All eight
     - 4.83

With them the base engine reads 59.20 + 4.83 = 64.02 mW and the final engine
60.10 + 4.87 = 64.97 mW against the 62.0 mW goal, and each top about
6 x 4.85 = 29 mW more than sign-off's figure, which takes the tops of release
1.4 (363.0 and 368.4 mW) over 380.0 mW as well. The plan's reckoning of about
0.6 mW for all SRAM inputs other than the clocks, on which holding idle
inputs still was dropped (design review DR4-3), assumed that the inputs
toggle only when a macro is used; the datapath drives them in every cycle.
``u_app2`` (enabled in 15.5% of the cycles) and ``u_minima`` (6.9%) draw
1.47 mW of bus inputs together.

``make power-inputs`` and ``make power-inputs-final`` add the bus inputs to
sign-off's power at both levels and hold the sums to the power goals; they
fail on runs 116 and 118 as above, and ``make test-power-inputs`` fails on a
50 mW goal. The rows ``power-inputs`` and ``power-inputs-final`` in
``signoff/pending`` are ``tool:`` rows, since sign-off's own power rows pass
on a figure that leaves the bus inputs out.

A reckoning from the enable duties, not a run: if each bus held still while
its macro is idle, the engine would save about 2.8 mW (the bus power times
one less the enable duty, with the sign memories' buses taken at their read
duties), and the final engine would still read about 62.2 mW. Holding idle inputs still, without a stage on the write path, is the
next attempt on the goal; it has not been built.

6 Open and Not Run
==================

- The power goals are met on sign-off's figure and missed with the SRAMs' bus
  inputs added (Section 5).
- The final engine's utilization reads 45.2% against 48 +- 2%
  (``make targets-final``, release 1.4 run 111; design review DR4-7).
- No clean ``make signoff`` of commit e368753 or later has run; release 1.4
  (record 018) stands as the last release.
- The gated tops end their ECO with AHB data nets over the slew limit: three
  ``hwdata`` input nets in the base top, ``hrdata[29]`` in the final top
  (runs 122 and 123, Section 4); the cause was not found.
- The tops' DRC and record rows stay open on the ``tool:`` row.
- The enable duty (35.0%) against the schedule's (36.0%) and the base top's
  flat hold path were not traced further.
