.. ----------------------------------------------------------------------------
.. 009_top_ports_and_clock.rst
.. Top at the new engine outline: port registers, repeaters, clock and hold
.. ----------------------------------------------------------------------------

===========================================
009 Top Port Registers, Repeaters and Clock
===========================================

1 Runs
======

Runs 27 to 36 take the top through its flow in the die that the 152.7 um
engine gives (482.3 x 325.9 um), with the registered ingress and output ports
of commit e0887be. Runs 27 to 29 use the views of engine run 26, and runs 31
to 36 those of engine run 30. The figures are the flow's, at SS (hold also at
FF), extracted after detailed routing. Port skew is the spread of the port
registers' clock arrival from the mean of all registers, from ``make
targets``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold SS / FF (ps)
     - Port skew clk / hclk at SS (ps)
     - Result
   * - 27
     - rows in the channels, repeaters on nets over 180 um
     -
     -
     -
     - stopped: a repeater over an engine found no row within 27 um
   * - 28
     - repeaters may travel 80 um, leaf clusters of 12 within 25 um,
       trunk buffers every 60 um
     - +10.6
     - 6.6 / -7.5
     - 45.1 / 129.1
     - 0 markers
   * - 29
     - run 28 with the trunk buffered by the tree builder alone
     - +8.1
     - 48.8 / -21.9
     - 64.3 / 135.0
     - 0 markers
   * - 31
     - run 28 with engine run 30, no clock-net repair after the tree
     - +10.6
     - -15.7 / -19.0
     - 51.5 / 72.5
     - 0 markers
   * - 32
     - lockup bound of one hclk cycle, HB4 delay cells at each endpoint under
       the hold margin
     - -164.9 at global route
     - 25.3 / 16.2
     -
     - stopped: the cells broke setup on the port paths
   * - 33
     - trunk buffers every 30 um, no delay cells
     - +2.5 at global route
     - 25.2 / -18.5
     -
     - stopped at global route
   * - 34
     - run 33 with delay cells within each endpoint's setup slack
     - +17.1
     - 19.7 / -12.8
     - 68.5 / within 125
     - sign-off: see section 3
   * - 36
     - run 34 with trunk buffers every 60 um and the lockup bound of one core
       cycle
     - +10.9 (sign-off: -1.5 on one path)
     - -12.1 / -16.5 (sign-off: -3.3 / -9.7)
     - 51.6 / 72.1
     - sign-off: see section 3

2 Diagnosis
===========

The registered ports removed the setup miss of run 24: setup at SS is
+10.6 ps in runs 28 and 31, where sign-off had read -15.8 ps on the
``in_valid`` paths. The clock-pin slew at the ingress registers fell from
171 ps (TT) to 37 ps (SS) with leaf clusters of at most 12 sinks within 25 um.

Without trunk buffers every 60 um (run 29) the output registers at the east
end were clocked 64 ps after the mean, so the trunk buffers stay.

In run 28 ten AHB registers stood 129 ps after the hclk mean. Their clock
passed two buffers (``max_length4232`` and ``wire4231``) that the clock-net
repair had put into the built hclk tree after balancing::

    105.6 2661.5 ^ clkbuf_0_hclk/Y (BUFx12_ASAP7_75t_R)
     29.8 2738.4 ^ max_length4232/Y (BUFx6f_ASAP7_75t_SL)
     34.7 2773.1 ^ wire4231/Y (BUFx12f_ASAP7_75t_SL)
    135.6 2908.7 ^ clkbuf_leaf_0_hclk/Y (BUFx12_ASAP7_75t_R)

That repair now runs only after the engine's SRAM hook-up, and run 31 reads
72.5 ps for hclk (limit 125 ps).

In run 31 hold repair at global route stopped at once::

    [INFO RSZ-0046] Found 825 endpoints with hold violations.
        0 |  0 |  0 |  0 |  +0.0% | -20.871 | -439.997 | u_ahb_regs.write_address_q[4]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The -20.9 ps in that table was read as a setup miss on the scan lockup
latch's path into the hclk registers, and runs 32 to 34 bounded that path at
one hclk cycle; section 3 gives why the bound is one core cycle again. Run 31's worst hold paths, ``out_ready`` into
``out_last`` (-19.0 ps at FF) and ``in_llr`` into the ingress registers, are
port paths into registers clocked up to 51 ps after the mean. Repair alone
left them even with setup clean (-17.7 ps in a trial on run 31's database),
since a buffer on their driver nets would also delay the output stage's other
loads. Global route now puts a chain of delay cells at each such endpoint's
own pin, one cell for each 25 ps missing (``reports/groute_hold_cells.txt``).

3 Sign-off of Run 34
====================

Sign-off of run 34 (commit f6639b0 with the working changes of the top's
configuration) passes 20 checks, among them setup in every mode and corner,
LVS, equivalence, gate simulation, bench (3.108 Gb/s), coverage and mutants,
and the crossing, structure and lockup entries of record 007. It fails::

    fail hold/func/FF: -0.000452 ns (at least 0), in_llr[59] to beat_llr[69]$_DFFE_PP_/D
    fail port_skew/func/SS/clk: 0.0685 ns (at most 0.05), u_ingress.llr_q[122]$_DFFE_PP_/CLK at 0.8233, mean 0.7548
    fail slew/func/TT: 100 ps (at most 60), hrdata[15]$_SDFFCE_PN0P_/CLK; 1 of 1977 pins over
    fail slew/func/SS: 16 pins over; worst _10562_/Y 0.3565 ns (at most 0.32)
    fail limits/func: set_max_delay: 2.5 (at most 1)
    fail drop/VSS: 9.0797 % (at most 2.5), 63.6 mV at g_engine[4].u_engine (399.924, 247.887)
    fail rule/M4.W.3: 22063 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Sign-off of run 36 (commit 137f734) reads hold -9.7 ps at FF and -3.3 ps at
SS on ``out_ready`` into ``out_last``, setup -1.5 ps on ``in_llr[179]`` into
``beat_llr[209]``, port register skew 51.6 ps at SS (39 ingress registers),
clock-pin slew 75.9 ps at TT at ``hrdata[15]``, slew up to 353 ps on 15 pins,
and the same static drop at the engine instances; sdc, crossings, structure,
constrained, levels, LVS, bench, coverage, mutants and gate simulation pass.
Flat timing of run 36 with engine run 30 reads the same top paths and setup
-5.3 ps inside engines 0 and 1, where the engine alone reads +5.7 ps; no
engine path misses hold.

The bound of 2.5 ns came from a misreading of run 31: the -20.9 ps in the hold
repair's table was a hold slack, not the lockup path's setup, so the bound is
one core cycle again. The trunk buffers every 30 um moved the ingress port
registers to 68.5 ps after the mean, so they are every 60 um again.

Every M4.W.3 marker lies inside an SRAM: ``make drc-macro-pins`` places the
48 SRAM outlines of the six engines in the top's coordinates and finds all
22,063 markers inside them (none outside; its bad case, a marker in the
spine, fails it). They are the SRAMs' M4 supply rails, 0.096 um tall, which
the deck reads from the LEF because the SRAMs have no layout. The engine's own
DRC run counts the same shapes among the classes that stock blocks share,
and the top's run does not.

The static drop stands at each engine instance's own node, 47 to 64 mV, while
the top's cells beside engine 4 read at most 6.5 mV (0.93%) on VSS in run 34,
and the sum of 0.113 A through the M6 to M7 vias over engine 4 matches that
engine's 77.5 mW. In run 36 the spine's cells read at most 8.3 mV (1.2%), and
short row segments in the channels between engine columns up to 19.4 mV
(2.8%), where no M5 strap crosses them. Whether the command spreads a hardened block's current over its pins
or puts it at one node was not traced.

4 Not Checked
=============

The clock tree's estimates at the tree stage placed every top register within
10 ps of 480 ps at SS, while the routed tree reads 722 to 870 ps. The tree is
balanced on wire estimates that the routed clock nets do not follow, and the
cause (layer assignment or detours of the clock routes) was not traced. The
port registers at the ingress end read up to 51.5 ps after the mean in run 31,
1.5 ps over the limit.
