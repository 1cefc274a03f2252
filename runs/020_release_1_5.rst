.. ----------------------------------------------------------------------------
.. 020_release_1_5.rst
.. Port buffers at their pins, hold at input ports, release 1.5
.. ----------------------------------------------------------------------------

=====================================================
020 Port Buffers, Input Hold and Release 1.5
=====================================================

1 Runs
======

Record 019 left the gated tops with AHB data nets over the slew limit after
the ECO. This work finds the cause in the placement of the tops' port buffers
and holds them at their pins (commit 272bf0b), finds a hold miss at the input
ports that the ECO did not see and mends it (commit 787b7b1), runs release 1.5
from a clean clone of 272bf0b, and builds the third attempt on the power goal
with the SRAMs' bus inputs counted.

Runs 124 and 125 are the tops of 272bf0b, and runs 126 and 127 those of
787b7b1 from the routed databases of 124 and 125 on, all four built on the
engines of runs 116 and 118 (release 1.4's to the last digit) and signed off
with ``--only parasitics,electrical,slack,clocks``. Runs 128 to 131 are
``make signoff`` from a clean clone of 272bf0b. Run 132 is the base engine
with its idle SRAM buses held at zero (Section 5). The flow's session script
sets 8 threads, whatever the command line asks, so every run here ran at 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 124
     - base top of 272bf0b (port buffers at their pins)
     - ECO -37.2 to +8.1 ps setup, +1.0 ps hold at FF, no pin over the slew
       limit; sign-off +11.9 ps setup, +4.7 ps hold; all four checks pass
   * - 125
     - final top of 272bf0b
     - ECO +20.9 ps, +5.1 ps; sign-off slack fails on hold at FF, -10.0 ps
       from ``haddr[8]`` into ``u_ahb_regs.write_address_q[6]``
   * - 126
     - base top of 787b7b1 (hold offset at input ports)
     - hclk reference 1.0 ps after the mean at FF; the ECO and sign-off equal
       run 124
   * - 127
     - final top of 787b7b1
     - hclk reference 29.3 ps after the mean; sign-off +22.6 ps setup,
       +5.1 ps hold; all four checks pass
   * - 128 to 131
     - release 1.5, ``make signoff`` of 272bf0b
     - Section 4
   * - 132
     - base engine, idle SRAM buses held at zero
     - failed in detailed placement (Section 5)

2 Port Buffers at Their Pins
============================

The ECO of runs 122 and 123 kept ``hwdata[8]``, ``[9]`` and ``[12]`` and
``hrdata[29]`` over the 320 ps slew limit, and reported that no path with its
repeaters in rows was found for them. Their ports' buffers were not beside
the pins. With the register banks gated, each ``hwdata`` bit drives three
gates in the spine where it drove a multiplexer at every register of its
banks, and the placer drew each buffer to those gates:

.. code-block:: text

   run 122, global placement   port hwdata[8] at (197.1, 325.6)   input32 BUFx2 at (224.1, 180.6)
                                port hwdata[12] at (200.5, 325.6)  input26 BUFx2 at (221.8, 182.1)
   run 113 (ungated banks)      port hwdata[8] at (197.1, 325.6)   input32 BUFx2 at (207.8, 316.6)

The port's own net then ran 170 um from the north pin down the channel,
driven by the BUFx4 that the SDC puts outside the block, and read 720.3 ps at
``input33/A`` before the ECO. The ECO's repeater planner starts such a net at
the first place within a third of its 120 um step where a cell can stand, and
the pins above the engine columns lie further than that from a channel, so it
planned nothing. The top's ``hrdata`` buffers likewise sat in the spine, up to
160 um from their pins (run 123).

The top now holds every port's buffer at its pin through global placement
(``input_buffers_at_pins`` and ``output_buffers_at_pins``, as the engine has
held its outputs since release 1.2), and the buffer drives the wire to the
spine, which repair and the ECO buffer from a placed driver. At global
placement no port buffer of either top stands more than 40 um from its pin,
besides the scan chains' own buffers, which scan stitching places (444 held).
In run 124 no pin is over the limit after the ECO, where run 122 had three
``hwdata`` inputs at up to 661.3 ps:

.. list-table:: Base top before and after, flow figures at SS
   :header-rows: 1

   * - Stage
     - Run 122 (54253b0)
     - Run 124 (272bf0b)
   * - placement, setup
     - +18.3 ps
     - -17.7 ps (``rows_in`` counter, 13 gates deep)
   * - tree stage, setup / register skew
     - +1.2 ps / 96.4 ps
     - -6.9 ps / 132.3 ps
   * - global route, setup
     - +10.0 ps
     - -5.4 ps, no overflow
   * - routed, before the ECO
     - 
     - -37.2 ps, no DRC
   * - after the ECO, setup / hold at FF
     - +28.6 ps / +6.9 ps (sign-off)
     - +8.1 ps / +1.0 ps (flow), +11.9 ps / +4.7 ps (sign-off)
   * - pins over the slew limit after the ECO
     - 4
     - 0

Held at the north pins, the buffers draw their logic up: the core reset
synchroniser now stands at (160.9, 292.4) under ``rst_n``, 100 ps after the
register mean at SS with two spare flops at the die edge, which accounts for
most of the wider skew. The clocks check, which judges the port registers,
passes, and the setup loss at the status counters is taken up by the ECO's
threshold swaps (384 cells). The counters' 13-gate carry chain is the
design's deepest top path and is the first to move when placement changes.

3 Hold at the Input Ports
=========================

The final top of run 125 passed the ECO at +5.1 ps of hold at FF and failed
sign-off's hold by 10.0 ps on one input port path:

.. code-block:: text

   ECO (flow, FF)   clock network delay 224.5   haddr[8] ... write_address_q[6]/D 286.3   slack +19.6
   sign-off (FF)    reference write_address_q[1]/CLK 195.0   haddr[8] ... /D 256.8   slack -10.0

The port budgets count from the register nearest the clock's mean arrival
(``at_mean_arrival``), taken over every corner that the session has loaded.
The ECO loads SS and FF together, sign-off one corner at a time, so at FF
sign-off takes a register nearer the FF mean. For ``clk``, with about 1,750
registers, the two lie within 3 ps; for ``hclk``, whose registers fall into
the AHB block and the 166 snapshot registers, the ECO's reference stood
29.3 ps after the FF mean and each hclk input arrived that much later there
than in sign-off.

Commit 787b7b1 gives every endpoint whose worst hold path starts at an input
port the distance, at FF, by which its clock's reference stands after the
mean, on top of the 5 ps margin (``eco_hold_port_offset``). The ECO prints
it:

.. code-block:: text

   run 127   Hold: clk budget reference 1.0 ps after the mean at FF
             Hold: hclk budget reference 29.3 ps after the mean at FF
             Hold: 15 endpoints under their margins

The final top's ECO added 15 and 4 hold cells in its two passes (11 and 6 in
run 125), and sign-off's four checks pass at +22.6 ps setup and +5.1 ps hold. A
full sign-off run of run 127 was stopped in its DRC to free the machine for
the release; the 25 checks that had ended passed (placement to gatesim, slack,
power, ir, lvs and routing among them), and mutants, drc, levels, goals,
faults and record did not run.
The base top's hclk reference stood 1.0 ps after its mean, and its ECO and
sign-off equal run 124's. The release below was started from 272bf0b before
this was found, so its tops carry the ECO without the offset.

4 Release 1.5
=============

Release 1.5 is one ``make signoff`` from a clean clone of commit 272bf0b,
with an empty build folder, started at 01:43 with signoff 1.6d on the machine
that also built the trial tops and run 132 beside it. Runs 128 and 129 are
the base engine and top, runs 130 and 131 the final engine and top. The
clone has no lock folder beside it, so each run's ``lock`` check is N/A; the
limits files in the work tree are equal to the lock. The engines' DEFs equal
those of runs 116 and 118 byte for byte, and the tops' flow figures equal
those of runs 124 and 125 at every stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base engine (128)
     - Base top (129)
     - Final engine (130)
     - Final top (131)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass; open: drc, record
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 27 checks pass; failed: slack; open: drc, record
   * - Workload power (mW), goal 62.0 / 380.0
     - 59.20 (1.4: 59.20)
     - 361.70 (1.4: 363.00)
     - 60.10 (1.4: 60.10)
     - 367.11 (1.4: 368.40)
   * - Setup SS (ps)
     - +6.3
     - +11.9
     - +5.2
     - +23.1
   * - Hold SS / FF (ps)
     - +29.7 / +4.8
     - +20.8 / +4.7
     - +34.3 / +5.4
     - +24.3 / -10.0
   * - Static drop, worst rail
     - 0.33%
     - 1.31%
     - 0.29%
     - 1.33%
   * - Port register skew, func SS, clk / hclk (ps)
     - 22.7
     - 32.8 / 120.0
     - 22.5
     - not read / 114.1
   * - Clock-pin slew at TT (ps)
     - 19.8
     - 46.6
     - 23.6
     - 28.6
   * - Placed cells
     - 38,223
     - 9,994
     - 39,525
     - 10,400
   * - DRC markers judged
     - 0
     - 21,817 (M4.W.3)
     - 0
     - 21,603 (M4.W.3)

Workload power by kind (``runs/power_kinds.py``):

.. list-table::
   :header-rows: 1

   * - Kind (mW)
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
   * - leakage
     - 1.07
     - 0.01
     - 1.08
     - 0.01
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

The top's own instances draw 6.52 and 6.54 mW, against 7.8 mW with the banks
on multiplexers in release 1.4. Clock power falls from 2.22 to 1.86 mW and
sequential power from 2.85 to 2.15 mW in the base top.

The final top fails sign-off's hold at FF on the path of Section 3, by
10.0 ps in both modes, as in run 125. Commit 787b7b1 was written after that
run and is not in the release. The hclk port registers stand up to 120.0 ps
before the hclk mean at SS in the base top (``hrdata[0]``), within the 125 ps
that the clocks check allows by 5.0 ps. The snapshot's 166 gated registers
stood 72.9 ps after the hclk mean at the tree stage (run 124), and they draw
the mean away from the AHB block's port registers. In release 1.4, with
ungated banks, the top's port registers stood at most 34.4 ps from the mean
over both clocks. This margin is thin and is listed in Section 6.

Outline, pins, engines and spares did not move. Release 1.4's tops were not
kept, so a clean clone of commit aa3e2e8 was built to global placement at
both tops with that commit's committed engine LEF, and each ``4_gplace``
database of both releases was written as DEF by OpenROAD's ``write_def`` and
compared by ``runs/def_compare.py``; the engines' routed DEFs were compared
with those of runs 116 and 118, which equal release 1.4's figures:

.. code-block:: text

   ldec_top           die equal, 486 pins equal, 6 engines equal, 330 spares moved 0.00 um at most
   ldec_top_final     die equal, 486 pins equal, 6 engines equal, 330 spares moved 0.00 um at most
   ldec_engine        die equal, 326 pins equal, 8 SRAMs equal, 300 spares moved 0.00 um at most
   ldec_engine_final  die equal, 326 pins equal, 8 SRAMs equal, 300 spares moved 0.00 um at most

The worst paths that sign-off read are in ``runs/paths``. The pictures
``runs/pictures/top_final.png`` and ``top_final_revision.png`` are drawn from
runs 129 and 131 (``make figures``); the engine's picture is unchanged.

The project's checks of ``make signoff`` start once the tops' further DRC
seeds end, and they had not ended when this record was written, so their
results from the release are not given here. ``checks/sram_input_power.py``
was run by hand on the release's sign-off folders: 59.20 + 4.83 = 64.02 mW
for the base engine and 361.70 + 6 x 4.83 = 390.66 mW for the base top,
60.10 + 4.87 = 64.97 mW and 367.11 + 6 x 4.87 = 396.33 mW for the final
revision, each against its goal and each a miss.

5 Idle SRAM Buses Held at Zero
==============================

Record 019 found that sign-off's power leaves out the SRAMs' bus inputs, which
the kit's views charge 0.013 pJ a toggle whether the macro is enabled or not,
and that the datapath drives them in every cycle (4.83 mW of the base engine,
run 116). The third attempt on the power goal with them counted holds each
bus at zero while its port is idle: in both wrappers, the address, write data
and write mask are ANDed with the port's enable register, the one that opens
its clock gate, which equals the port's enable in an access cycle. It adds no
register and no stage, and the bench passes on it (sign-off's design and bench
checks, 10 runs, 3,459 cycles a row).

Run 132 failed in detailed placement with 8 overlaps, all beside the SRAM
clock gates:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (8).
    u_v2c.enable_q$_DFF_P_ (SDFHx1_ASAP7_75t_R) overlaps _53377_ (BUFx6f_ASAP7_75t_L)
    u_sign1.u_write_gate.enable$_DFF_P_ (SDFHx1_ASAP7_75t_R) overlaps _43462_ (BUFx3_ASAP7_75t_L)

Each enable register now drives 262 gates (135 on a sign memory's write side)
besides its clock gate, so synthesis put a chain of two to four buffers and
inverters between it and the gate. The floorplan fixes the gate and the cells
of its enable beside the macro's clock pin, the repair at placement upsized
those fixed cells where they stood, and the legaliser cannot move them. A
replay of that repair on the globally placed database (ideal clocks, not a
run of the flow) puts the gated buses on the engine's critical path:
``u_app3`` write data at -591.4 ps after the buffering step, through seven
weak buffers from the enable register, and at +0.3 ps after setup repair,
with the AND gate taking 95 ps of it. The macros' clocks come earlier than
the registers' after the tree, so these paths would lose more.

No layout was built, so no power was measured on this attempt. Holding the
buses would need an enable register of its own for each group of bus bits,
outside the clock gate's fixed cells, and a write path with about 100 ps to
spare; the APP write data has none (DR4-3 keeps a stage off it). The power
goals are therefore missed with the bus inputs counted after three attempts:
the SRAM clock gates and the gated banks (release 1.4), which meet them on
sign-off's figure, and this one. The best figures stand at 64.02 mW (base
engine) and 64.97 mW (final engine) against 62.0 mW, with the bus inputs
added to sign-off's power (record 019, runs 116 and 118).

6 Open and Not Run
==================

- The final top of release 1.5 fails sign-off's hold at FF by 10.0 ps; the
  fix (commit 787b7b1) was run only from the routed databases of runs 124 and
  125 (runs 126 and 127), and no release of it has run.
- The power goals are met on sign-off's figure and missed with the SRAMs'
  bus inputs added, after three attempts (Section 5 and record 019).
- The final engine's utilization reads 45.2% against 48 +- 2% (design review
  DR4-7).
- The hclk port registers stand 120.0 ps before the hclk mean at SS, 5.0 ps
  inside the clocks check's limit (Section 4); the snapshot gate's place in
  the hclk tree was not changed for it.
- The base top's register skew at the tree stage rose from 96.4 to 132.3 ps
  with the port buffers at their pins, mostly from the reset synchroniser and
  spare flops at the north edge; it was not traced further.
- The tops' DRC and record rows stay open on the ``tool:`` row.
- Run 132's attempt was not built past placement, so no power was measured
  on it.
