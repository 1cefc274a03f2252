.. ----------------------------------------------------------------------------
.. 011_top_closure.rst
.. Top drop, clock and routed-database ECO; the final engine's sign-off
.. ----------------------------------------------------------------------------

==========================================
011 Top Drop, Clock and ECO
==========================================

1 Runs
======

Runs 38 to 48 take the top of both revisions through their flow again, with
the engines of runs 30 (base) and 39 (final), from commit a00e93c on. The flow
of commit 70f157d rebuilds the databases of runs 39, 43 and 48 unchanged (its
stages were run again and wrote the same content). Thread counts
are those of the Makefile (8 for OpenROAD, 6 or 8 sign-off jobs). Run 39 is
the final engine: run 35's routed database through the ECO of commit a00e93c.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off
   * - 38
     - base top: engine supply pins as segments, M8 of the two rails 20 um
       apart with bumps over their own rail's M8, M5 every 2.7 um, registers
       on branch nets moved to leaves, the ECO of commit a00e93c
     - setup +9.2 ps, hold +4.1 ps, drop 1.31% / 1.72%, port skew 52.2 ps at
       FF (limit 50), DRC as before (tool row)
   * - 39
     - final engine, run 35 through the new ECO
     - SIGNOFF PASS, 29 checks, recorded
   * - 40
     - final top, as run 38 with the engines of run 39
     - setup and hold pass, drop passes, slew 564 ps on 13 pins
   * - 41
     - base top, the ECO's clock balance also moves the buffer above a leaf
     - every check passes but DRC (tool row) and the record: setup +9.2 ps,
       hold +3.5 ps, port skew 43.7 ps at FF; flat timing -11.8 ps inside
       engine 4
   * - 42
     - trial of run 41 with a buffer at each engine's clock pin
     - stopped in the ECO's routing; flat timing before the ECO +11.5 ps
       inside the engines
   * - 43
     - base top with the engine clock buffers, ECO hold margin 5 ps
     - SIGNOFF OPEN, 29 checks pass, open: DRC (tool row), record; setup
       +13.6 ps, hold +7.3 ps, port skew 35.7 ps; flat timing passes
   * - 44
     - final top as run 43, ECO hold margin 12 ps, sizes in the ECO
     - slew 623 ps on 27 pins, the rest as run 46
   * - 45
     - final top as run 44 without sizes in the ECO
     - slew 714 ps on 40 pins (sign-off stopped in its DRC check)
   * - 46
     - final top as run 43 (sizes in the ECO)
     - slew 623 ps on 27 pins; setup, hold, clocks, drop, frozen pass
       (sign-off stopped in its DRC check)
   * - 47
     - final top as run 46 with repeaters halfway down long nets
     - SIGNOFF OPEN, 28 checks pass, open: DRC (tool row), slew 550 ps on 16
       pins (the AHB address ports' own nets), record; setup +9.5 ps, hold
       +10.2 ps
   * - 48
     - final top as run 47 with a repeater at each long input port's pin
     - SIGNOFF OPEN, 28 checks pass, open: DRC (tool row, 21,825 markers,
       all inside SRAMs), slew 463 ps on 18 pins (section 5), record; setup
       +9.2 ps, hold +13.5 ps

2 Static Drop at the Top
========================

Sign-off's drop analysis builds its network from the layout and gives each
instance's supply pin a node of its own, joined to the centre of each of the
pin's shapes (read in the public source of OpenROAD's drop analysis). A hardened
engine's supply pins were its whole M6 straps, one shape each, so each
engine's 110 mA entered the top's grid at the straps' centres, on one line
down the engine's middle, and the two M7 straps beside that line carried it:
run 36 read 6.72% (VDD) and 9.08% (VSS) at the engine nodes. A replay of the
command's own script on run 36's layout, with the engine's pin shapes cut into
segments of one M7 pitch, read 1.50% and 3.19%.

The engine abstract now gives each M6 strap as 14 segments, cut 0.5 um past
each multiple of 10.8 um from the engine's west edge. Those cuts fall between
the top's M7 strap pairs over all three engine columns, and the top's grid
keeps a via at each of the 2,268 crossings of each rail over the engines (14
M7 straps over 27 pins in each of six engines, counted in run 38's grid).
The metal is unchanged, and so is the engine's own drop (its sign-off feeds the
pins as plain wires).

The VSS figure stayed twice the VDD one. Its current ran up to 10 um along the
M9 straps: the bumps were placed by a fixed offset, and every VSS pad sat
between two VSS M8 straps, while each VDD pad covered one. The two rails' M8
straps now stand 20 um apart, and ``bumps.tcl`` puts each rail's pads over
crossings of its own M8 and M9 straps, 40 um apart along each strap (VDD 8
pads a strap, VSS 7). The replay then read 1.31% and 1.72% with the engines'
current alone.

Short row segments in the channels between engine columns read 2.8% in run 36,
where the M5 straps at a 5.4 um pitch left one channel without a VSS strap.
The top's M5 straps now repeat every 2.7 um, as the engine's do.

Sign-off of runs 38, 41 and 43: 1.31% (VDD, 9.2 mV) and 1.72% (VSS, 12.0 mV), both
at the engine nodes; the top's own cells read at most 1.44% (VSS, a channel
row at the south edge). With the engine's own 0.46% the sum is 2.18%, within
the 3%. Drop maps: ``runs/pictures/top_drop_vdd.png`` and ``top_drop_vss.png``.

3 Clock
=======

The tree builder left ``hrdata[15]`` on a branch net of the hclk tree (a net
that drives the next level's buffers), where it saw the branch wire's slew,
75.9 ps at TT against 60. The clock-tree stage now moves every register on a
branch net to the nearest leaf net of its tree (one register in this design,
``reports/cts_rehung.txt``); clock-pin slew is 25.9 ps in run 41.

Latencies of the routed tree, per register against the mean (run 36, SS):
the ingress end of the spine (x below 80 um) read up to 52 ps late, the middle
up to 40 ps early, the output registers at the east end up to 31 ps late. The tree is balanced on
placement estimates; the routed trunk wires to the ends are slower than
estimated. At FF, where gates are fast and the wires weigh more, the same
ends are late as well. The ECO now moves the leaf buffer of each port
register that stands more than 3.5% of its clock's period after the mean to
a faster threshold flavour, round by round, and once the leaf is SLVT the
buffer above it. Run 38 swapped leaves only and read 52.2 ps at FF on
``u_ingress.llr_q[122]``; run 41 also swapped two branch buffers of the
ingress subtree (``clkbuf_3_1_0_clk_regs``, ``clkbuf_4_3__f_clk_regs``) and
reads 43.7 ps at FF, 26.3 ps at SS (``reports/eco_changes.txt``).

4 ECO on the Routed Database
============================

The ECO read the SDC before the routed parasitics, so the port budgets'
reference register (the one nearest the mean) was chosen on the estimates:
it read +10.9 ps where sign-off read -1.5 ps on the same database (run 36).
It now reads the SDC after the parasitics, as sign-off does, and its starting
figures come within a few ps of sign-off's.

After its threshold swaps, the ECO gives each hold endpoint still under its
margin delay cells at its own pin, within the endpoint's setup slack down to
5 ps, and each driver still over the slew limit in its fastest flavour a
larger size, a step a round on the routed parasitics. Spacer cells within
4 um make room, only the new and resized cells are placed, the nets whose pins
changed lose their wires, and an incremental global route and a detailed
route join them. Run 41 placed 49 delay cells at a 12 ps margin
(``out_ready`` into ``out_last`` among them, which had missed hold by 9.7 ps
at FF in run 36); the router left no marker.

In the trial of run 42 and in the first try of run 43 the router stopped on a
pin it found no access to (DRT-1231, ``u_status_cross.hold_q[13]/SE``, far
from any new cell); the ECO now takes that net's wires out and routes again.
It then left three shorts beside three of the ten new cells, which four more
routes with the nets' wires taken out did not clear. Those ten endpoints stood
between 7 and 12 ps of hold before the cells, and the ECO's figures come
within a few ps of sign-off's, so the margin is 5 ps: run 43 needs no delay
cell and reads +7.3 ps of hold in sign-off.

The first ECO with delay cells hung in the finishing stage's filler placement:
it had locked every placed cell, then deleted spacer cells, and set the saved
handles back to PLACED afterwards, which wrote into deleted objects. The
spacers now go before the cells are locked.

5 Final Revision
================

Run 39 puts run 35's routed final engine through the new ECO: one hold buffer
that drove the 324 ps net (``hold15724``) moves to LVT, and sign-off passes all
29 checks (setup +8.1 ps, hold +3.8 ps at FF, 77.9 mW), recorded in
``runs/signoff.csv``.

Run 40 is the final top with run 39's engines. Setup, hold, clocks and drop
pass; slew reads up to 564 ps on 13 pins. Each is a repeater that
legalisation left beside its input port's buffer at the north edge, 217 um
from its load in the spine (``place4019`` at 162.4, 308.1 um driving
``_07731_`` at 241.8, 170.6 um). With the engine clock buffers of runs 43 to
46 the top's repair places its repeaters differently, and more such nets miss:
40 pins up to 714 ps with faster flavours alone (run 45), 27 pins up to 623 ps
with sizes up to BUFx24 as well (runs 44 and 46). A size cannot make a 217 um
wire fast enough. The ECO therefore gives a net still over the limit with one
load more than 120 um from its driver a repeater (BUFx6f) halfway along the
L-shaped path whose halfway point lies outside the engines: 21 nets in run
47, all down the channels, routed without a marker. Slew then reads 550 ps on
16 pins. The worst are the AHB address inputs: their ports stand on the north
edge above engine 2 (``haddr[3]`` at 182.4 um), their input buffers in the
spine 153 um below (``input12`` at 205.3, 172.5 um), and the wire between is
driven by the port's own driver, which the SDC sets to a BUFx4. No row lies
above the engines, so in run 48 the ECO puts a repeater at each such input
port, which legalisation moves to the top of the nearest channel about 20 um
away (six ports). Slew then reads 463 ps at most, on 18 pins: the AHB address
buffers fall from 550 to 445 ps, but the repeaters' own wires of about 170 um
down the channel and along the spine keep them over the limit, and the
remaining channel nets stay as they were (``wire4245``, 463 ps). A second
repeater on each of these wires would need the ECO to run again on its own
result; that is not done.

6 Flat Timing
=============

Flat timing of run 41 (``make flat-timing``, 1.5 minutes) read setup
-11.8 ps inside engine 4 (``s1_edge[0]`` to ``permute_a_q[32]``, the engine
alone: +5.7 ps) and hold -6.6 ps at FF from ``u_spine.g_position[4].grant_q``
into the engine's ``ul_side[3]``. The engines' clock pins hung on one top net,
``clkbuf_1_0_0_clk``, that drove three of them over 195 um with 150 ps of slew
at SS, while the engine is signed off with the drive of a BUFx4. The register
and gated branches part at the engine's pin and take that slew differently: at
the pin the launch branch's first buffer took 186.6 ps and the capture
branch's 180.7 ps.

The clock-tree stage now gives each engine's clock pin a buffer of its own
beside the pin (``cts_block_clock_buffers``). With sharp edges the engines'
insertion delay falls by 45 ps at SS, so the register branch gives up two of
the tree builder's delay buffers at its root, which leaves the registers'
mean 3 ps from where it stood against the engines
(``reports/cts_block_clocks.txt``). A probe of the trial (run 42, before its
ECO) read +11.5 ps of setup and +15.8 ps of hold at FF at the engines' own
registers. Flat timing of run 43 passes: setup +6.6 ps at SS, hold +3.7 ps at
SS and +1.7 ps at FF, in both modes.

7 Not Checked
=============

DRC stays a ``tool:`` row: the command of this machine (signoff 1.6d) reads
21,777 M4.W.3 markers in runs 41 and 43, all inside SRAM outlines, as in run
36, while the engine's own run reads none on the same SRAMs. No clean-checkout
``make signoff`` was run. The final top keeps 18 long nets over the slew
limit (run 48).
