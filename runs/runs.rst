.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of flow runs
.. ----------------------------------------------------------------------------

=====================
Mirpur-LDEC Flow Runs
=====================

1 Table
=======

Every flow run that decided something is listed below, failed ones too. Times
are setup and hold slack at SS (hold also at FF) from the flow's own OpenSTA
reports, with ideal clocks before the clock tree and placement-estimated
wires. Overflow is the global router's total. Area is standard-cell area with
the utilization of the core less the macros. The short record named in the
last column gives the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 14 12 10 10 12 10 9 6 16 12

   * - No.
     - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area, utilization
     - Record
   * - 1
     - engine, 150 x 120 um
     - global placement
     - -1,292
     - -2,555,148
     - 44 / 5
     - not run
     - not run
     - 36,805
     - 4,546 um2, 61%
     - 001
   * - 2
     - engine a, 150 x 120 um
     - global placement
     - stopped
     - stopped
     -
     - not run
     - not run
     -
     - 104% of free area
     - 002
   * - 3
     - engine, 170 x 120 um
     - global placement
     - -199
     - -27,907
     -
     - not run
     - not run
     - 37,846
     - 51%
     - 003
   * - 4
     - engine, 170 x 120 um
     - placement
     - +0.3
     - 0
     - 18.5 / -3.8
     - not run
     - not run
     - 37,921
     - 5,014 um2, 51.5%
     - 003
   * - 5
     - engine, 170 x 120 um
     - global route
     - -612
     - -141,271
     - 18.9 / -1.9
     - 31,931
     - not run
     - 37,921
     - 5,014 um2, 51.5%
     - 002
   * - 6
     - engine c, 170 x 120 um
     - global route
     - -528
     -
     -
     - 33,319
     - not run
     - 38,136
     - 5,040 um2, 51.8%
     - 002
   * - 7
     - top, 8 engines
     - global placement
     - -742
     - -735,358
     - 25.7 / 8.6
     - not run
     - not run
     - 9,713
     - 1,457 um2
     - 004
   * - 8
     - engine g, 157.6 x 142.6 um
     - placement
     - +4.6
     - 0
     - 18.4 / -7.4
     - not run
     - not run
     - 35,813
     - 4,822 um2, 41.0%
     - 002, 003
   * - 9
     - engine g, 157.6 x 142.6 um
     - global route
     - -34.5
     - -1,037
     - 18.5 / -5.4
     - 0
     - not run
     - 35,813
     - 4,822 um2, 41.0%
     - 002, 003
   * - 10
     - top, 6 engines, 170 x 120 um engine
     - placement
     - -9.9
     - -20.5
     - 25.8 / 8.5
     - not run
     - not run
     - 7,982
     - 1,279 um2
     - 004
   * - 11
     - top, 6 engines, 157.6 x 142.6 um engine
     - placement
     - -10.8
     - -23.7
     - 23.8 / 6.4
     - not run
     - not run
     - 8,289
     - 1,305 um2
     - 004
   * - 12
     - engine g, 157.6 x 142.6 um
     - clock tree, repair
     - -1.5
     - -1.5
     - 25.6 / 9.3
     - not run
     - not run
     - 38,258
     - 5,138 um2, 43.7%
     - 005
   * - 13
     - engine g, 157.6 x 142.6 um
     - global route, repair
     - -62.0
     - -7,373
     - 9.1 / -10.9
     - 0
     - not run
     - 38,258
     - 5,138 um2, 43.7%
     - 006
   * - 14
     - engine g, 157.6 x 142.6 um
     - clock tree, 50 ps margin
     - +12.5
     - 0
     - 26.7 / 9.3
     - not run
     - not run
     - 38,318
     - 5,148 um2, 43.7%
     - 006
   * - 15
     - engine g, 157.6 x 142.6 um
     - global route, hold repair
     - -22.5
     - -313
     - 16.6 / 2.5
     - 0
     - not run
     - 38,676
     - 5,186 um2, 44.1%
     - 006
   * - 16
     - engine g, 157.6 x 142.6 um
     - detailed route, ECO
     - -44.8, then +5.1
     - -561, then 0
     - 5.8 / 2.2
     - 0
     - 4
     - 38,676
     - 5,186 um2, 44.1%
     - 006
   * - 17
     - top, 6 engines, engine views from its tree
     - clock tree, repair
     - -467.3
     - -1,691
     - 19.0 / 3.1
     - not run
     - not run
     - 8,880
     - 1,378 um2
     - 007
   * - 18
     - top, as run 17
     - global route, hold repair
     - -500.3
     - -7,816
     - 10.3 / 10.1
     - 0
     - not run
     - 9,058
     - 1,399 um2
     - 007
   * - 19
     - top, scan setup false paths in mission mode
     - clock tree, repair
     - -53.3
     - -242
     - 16.3 / -2.3
     - not run
     - not run
     - 8,898
     - 
     - 007
   * - 20
     - top, as run 19
     - global route, hold repair
     - -40.2
     - -1,443
     - 10.4 / -5.0
     - 0
     - not run
     - 
     - 
     - 007
   * - 21
     - engine h, 157.6 x 144.7 um, SRAM gaps
     - clock tree, 50 ps margin
     - +7.7
     - 0
     - 29.0 / 9.9
     - not run
     - not run
     - 37,975
     - 
     - 006
   * - 22
     - engine h, 157.6 x 144.7 um
     - global route, hold repair
     - -30.7
     - -584
     - 30.6 / 10.0
     - 0
     - not run
     - 38,182
     - 5,141 um2, 41.9%
     - 006
   * - 23
     - engine h, 157.6 x 144.7 um
     - detailed route, ECO
     - -41.2, then +7.4
     - -723, then 0
     - 30.3 / 3.6
     - 0
     - 0
     - 38,182
     - 5,141 um2, 41.9%
     - 006
   * - 24
     - top, 6 engines of run 23
     - detailed route, ECO
     - -40.0, then -31.4
     - -176, then -144
     - 29.8 / 5.7
     - 0
     - 0
     - 9,233
     - 1,412 um2
     - 007
   * - 25
     - engine, 152.7 x 144.7 um, 25 ps hold margin
     - clock tree, repair
     - +0.1
     - 0
     - 56.6 / -6.2
     - not run
     - not run
     - 41,852
     - 5,488 um2, 47.5%
     - 008
   * - 26
     - engine, 152.7 x 144.7 um, memory straps, decap
     - detailed route, ECO
     - -41.9, then +5.9
     - -1,545, then 0
     - 38.7 / 11.3
     - 0
     - 0
     - 40,736
     - 5,380 um2, 46.5%
     - 008
   * - 27
     - top, 6 engines of run 26
     - placement
     - stopped
     - stopped
     -
     - not run
     - not run
     -
     - one repeater unplaced
     - 009
   * - 28
     - top, 6 engines of run 26
     - detailed route, ECO
     - +10.6
     - 0
     - 6.6 / -7.5
     - 0
     - 0
     - 9,592
     - 1,464 um2
     - 009
   * - 29
     - top as run 28, trunk buffers left to the tree builder
     - detailed route, ECO
     - +8.1
     - 0
     - 48.8 / -21.9
     - 0
     - 0
     -
     -
     - 009
   * - 30
     - engine, 2.7 um straps, SRAM clock buffers at leaves
     - detailed route, ECO
     - -40.4, then +5.7
     - -540, then 0
     - 40.0 / 4.8
     - 0
     - 0
     - 40,303
     - 5,328 um2, 46.1%
     - 008
   * - 31
     - top, 6 engines of run 30
     - detailed route, ECO
     - -6.5, then +10.6
     - -6.5, then 0
     - -15.7 / -19.0
     - 0
     - 0
     - 10,206
     - 1,534 um2
     - 009
   * - 32
     - top, lockup bound of one hclk cycle, HB4 cells at each endpoint under the hold margin
     - global route
     - -164.9
     - -8,586
     - 25.3 / 16.2
     - 0
     - not run
     - 10,363
     - 1,550 um2
     - 009
   * - 33
     - top, trunk buffers every 30 um
     - global route
     - +2.5
     - 0
     - 25.2 / -18.5
     - 0
     - not run
     -
     -
     - 009
   * - 34
     - top as run 33, delay cells within each endpoint's setup slack
     - detailed route, ECO
     - +17.1
     - 0
     - 19.7 / -12.8
     - 0
     - 0
     -
     - 1,549 um2
     - 009
   * - 35
     - final revision's engine in the base outline
     - detailed route, ECO
     - -73.6, then +8.1
     - -1,853, then 0
     - 4.9 / 3.8
     - 0
     - 0
     - 40,444
     - 5,353 um2, 46.3%
     - 010
   * - 36
     - top, trunk buffers every 60 um, delay cells within setup slack, 6 engines of run 30
     - detailed route, ECO
     - +10.9 (sign-off -1.5)
     - 0
     - -12.1 / -16.5 (sign-off -3.3 / -9.7)
     - 0
     - 0
     - 10,288
     - 1,540 um2
     - 009
   * - 37
     - final revision's top, 6 engines of run 35
     - detailed route, ECO
     - -8.1, then +5.7 (sign-off -1.6)
     - -12.7, then 0
     - -3.2 / -8.2 (sign-off -3.2 / -4.2)
     - 0
     - 0
     -
     -
     - 010
   * - 38
     - top, engine pins as segments, M8 of the rails 20 um apart, bumps on their own M8, M5 every 2.7 um, ECO with hold cells and leaf swaps, 6 engines of run 30
     - detailed route, ECO
     - -9.7, then +5.2 (sign-off +9.2)
     - -63.6, then 0
     - 7.1 / -19.0, then 20.4 / 4.7 (sign-off +4.1 at FF)
     - 0
     - 0
     - 10,557
     - 1,577 um2
     - 011
   * - 39
     - final engine, run 35's routed database through the ECO of commit a00e93c
     - ECO
     - -73.6, then +8.1 (sign-off +8.1)
     - -1,853, then 0
     - 21.7 / 3.7 (sign-off +3.8 at FF)
     - 0
     - 0
     - 40,444
     - 5,354 um2
     - 011
   * - 40
     - final top as run 38, 6 engines of run 39
     - detailed route, ECO
     - +1.0, then +5.1 (sign-off +6.2)
     - 0
     - 28.5 / 13.3 (sign-off +12.8)
     - 0
     - 0
     - 10,666
     - 1,595 um2
     - 011
   * - 41
     - top as run 38, the ECO's clock balance also swaps the buffer above a leaf
     - detailed route, ECO
     - -9.7, then +5.6 (sign-off +9.2)
     - -63.6, then 0
     - 7.1 / -19.0, then 20.4 / 4.7 (sign-off +3.5 at FF)
     - 0
     - 0
     - 10,585
     - 1,579 um2
     - 011
   * - 42
     - trial: top as run 41 with a buffer at each engine's clock pin
     - detailed route (ECO stopped)
     - -14.6 before the ECO
     -
     - 12.3 / -2.2 before the ECO
     - 0
     - 0
     -
     -
     - 011
   * - 43
     - top as run 41 with a buffer at each engine's clock pin, ECO hold margin 5 ps
     - detailed route, ECO
     - sign-off +13.6
     - 0
     - sign-off +7.3 at FF
     - 0
     - 0
     - 10,464
     - 1,568 um2
     - 011
   * - 44
     - final top as run 43, ECO hold margin 12 ps, sizes in the ECO
     - detailed route, ECO
     - +2.3, then +5.1
     - 0
     - 51.2 / 5.5
     - 0
     - 0
     -
     -
     - 011
   * - 45
     - final top as run 44 without sizes in the ECO
     - detailed route, ECO
     - +2.3, then +5.1
     - 0
     - 51.2 / 5.5
     - 0
     - 0
     -
     -
     - 011
   * - 46
     - final top as run 43, 6 engines of run 39
     - detailed route, ECO
     - +2.3, then +5.1 (sign-off passes)
     - 0
     - 51.2 / 5.5 (sign-off passes)
     - 0
     - 0
     -
     -
     - 011
   * - 47
     - final top as run 46, ECO repeaters halfway down 21 long nets
     - detailed route, ECO
     - +2.3, then +5.1 (sign-off passes)
     - 0
     - 51.2 / 5.5 (sign-off passes)
     - 0
     - 0
     -
     -
     - 011
   * - 48
     - final top as run 47, ECO repeaters at six long input ports as well
     - detailed route, ECO
     - +2.3, then +5.1 (sign-off passes)
     - 0
     - 51.2 / 5.5 (sign-off passes)
     - 0
     - 0
     -
     -
     - 011
   * - 49
     - final top from run 48's routed database, repeaters along row-legal paths on nets over the limit, two ECO passes
     - ECO, finish
     - +5.9
     - 0
     - 48.3 / 15.2
     - 0
     - 0
     - 10,468
     -
     - 012
   * - 50
     - final top as run 49, repeaters on every long net over 250 ps
     - ECO, finish
     - +4.9
     - 0
     - 48.3 / 12.9
     - 0
     - 0
     - 10,605
     -
     - 012
   * - 51
     - final top as run 50, the clock's port wire as well
     - ECO, finish
     - +12.4
     - 0
     - 48.3 / 15.5
     - 0
     - 0
     - 10,606
     -
     - 012
   * - 52
     - base top from run 43's routed database, repeaters on long nets over 250 ps
     - stopped in the ECO's routing (DRT-1231, then 2,230 markers)
     -
     -
     -
     -
     - 2,230
     -
     -
     - 012
   * - 53
     - base top as run 52 at 320 ps (20 nets into engine pins)
     - stopped in the ECO's routing (DRT-1231, then 919 markers)
     -
     -
     -
     -
     - 919
     -
     -
     - 012
   * - 54
     - first release run, commit d83b251, all four configurations
     - sign-off
     - as runs 55 to 58
     - 0
     - as runs 55 to 58
     - 0
     - 0
     -
     -
     - 012
   * - 55
     - release 1.0: base engine (layout of run 30)
     - sign-off, SIGNOFF PASS
     - +5.7
     - 0
     - 40.0 / 4.8
     - 0
     - 0
     - 40,466
     - 5,335 um2, 46.1%
     - 012
   * - 56
     - release 1.0: base top (layout of run 43)
     - sign-off, SIGNOFF OPEN (DRC tool row, record)
     - +13.6
     - 0
     - 12.3 / 7.3
     - 0
     - 0
     - 10,464
     - 1,568 um2
     - 012
   * - 57
     - release 1.0: final engine (layout of run 39)
     - sign-off, SIGNOFF PASS
     - +8.1
     - 0
     - 21.9 / 3.8
     - 0
     - 0
     - 40,479
     - 5,354 um2, 46.3%
     - 012
   * - 58
     - release 1.0: final top (layout of run 51)
     - sign-off, SIGNOFF OPEN (DRC tool row, record)
     - +16.2
     - 0
     - 48.3 / 12.6
     - 0
     - 0
     - 10,611
     - 1,593 um2
     - 012
   * - 59
     - base engine, hold margin 10 ps at global route
     - detailed route, ECO, sign-off (SIGNOFF PASS)
     - +5.5
     - 0
     - 29.9 / 4.8
     - 0
     - 0
     - 40,118
     - 5,300 um2, 45.8%
     - 012
   * - 60
     - base top with run 59's engines
     - detailed route, ECO, sign-off (SIGNOFF OPEN, DRC tool row, record)
     - +28.0
     - 0
     - 30.2 / 4.1
     - 0
     - 0
     - 10,287
     - 1,543 um2
     - 012
   * - 61
     - release run of fc74567: base engine
     - sign-off (SIGNOFF PASS)
     - +5.5
     - 0
     - not kept / 4.8
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 62
     - release run of fc74567: base top
     - cut off in sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 013
   * - 63
     - release run of fc74567: final engine
     - sign-off (SIGNOFF PASS)
     - +8.1
     - 0
     - not kept / 3.8
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 64
     - release run of fc74567: final top
     - cut off in sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 013
   * - 65
     - base top, slew limit in the SDC, port repeaters
     - detailed route, ECO
     - +12.8
     - not kept
     - not kept / 8.7
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 66
     - final top, as run 65
     - detailed route, ECO (36 pins over the slew limit)
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 67
     - base top as run 65, fanout limit 24
     - detailed route, ECO, finish
     - -3.7
     - not kept
     - not kept / 1.0
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 68
     - final top as run 66, fanout limit 24
     - detailed route, ECO, finish
     - +13.8
     - 0
     - not kept / 4.5
     - 0
     - 0
     - not kept
     - not kept
     - 013
   * - 69
     - release run of 57c4d32: engines, base top
     - engines sign-off (SIGNOFF PASS, as runs 61 and 63); base top stopped in its ECO
     - +5.5 / +8.1 (engines)
     - 0
     - 29.9 / 4.8, 21.9 / 3.8 (engines)
     - 0
     - 0
     - 40,118 / 40,479 (engines)
     - 5,300 / 5,354 um2
     - 013
   * - 70
     - release run of 57c4d32: final top
     - ECO first pass, stopped
     - +6.7
     - 0
     - -51.8 / -60.4 (closing estimate)
     - 0
     - not kept
     - not kept
     - not kept
     - 013
   * - 71
     - base top from run 69's route, hold in every ECO pass (4 threads)
     - ECO, finish
     - +12.8
     - 0
     - 37.7 / 8.7
     - 0
     - 0
     - 10,835
     - 1,623 um2
     - 013
   * - 72
     - final top from run 70's route, as run 71
     - ECO, finish
     - +12.0
     - 0
     - 47.2 / 13.4
     - 0
     - 0
     - 10,468
     - 1,579 um2
     - 013
   * - 73
     - release 1.1: base engine
     - sign-off (SIGNOFF PASS)
     - +5.5
     - 0
     - 29.9 / 4.8
     - 0
     - 0
     - 40,118
     - 5,300 um2, 45.8%
     - 013
   * - 74
     - release 1.1: base top
     - sign-off, SIGNOFF OPEN (DRC tool row, record)
     - +13.1
     - 0
     - 37.7 / 9.2
     - 0
     - 0
     - 10,840
     - 1,623 um2
     - 013
   * - 75
     - release 1.1: final engine
     - sign-off (SIGNOFF PASS)
     - +8.1
     - 0
     - 21.9 / 3.8
     - 0
     - 0
     - 40,479
     - 5,354 um2, 46.3%
     - 013
   * - 76
     - release 1.1: final top
     - sign-off, SIGNOFF OPEN (DRC tool row, record)
     - +12.6
     - 0
     - 46.6 / 13.4
     - 0
     - 0
     - 10,473
     - 1,579 um2
     - 013
   * - 77
     - base engine with spares (record 014)
     - finish
     - +10.1
     - 0
     - 23.0 / 6.5
     - 0
     - 0
     - 39,867
     - 5,297 um2, 45.6% without spares
     - 014
   * - 78
     - final engine with spares
     - finish
     - +5.5
     - 0
     - 31.2 / 8.9
     - 0
     - 0
     - 40,705
     - 5,393 um2, 46.3% without spares
     - 014
   * - 79
     - base top with spares, M4 adjustment 0.20
     - finish
     - +7.9
     - 0
     - 38.4 / 12.2
     - 0
     - 0
     - 10,464
     - 1,599 um2
     - 014
   * - 80
     - final top with spares
     - finish (hclk leaf 483 ps over the slew limit)
     - +9.3
     - 0
     - 32.6 / 6.3
     - 0
     - 0
     - 10,480
     - 1,599 um2
     - 014
   * - 81
     - base engine, port slew limit and load budgets, no spares
     - finish (scan_out[0] 438.9 ps)
     - +6.4
     - 0
     - 3.6 / 0.2
     - 0
     - 0
     - 39,139
     - 5,212 um2, 45.6%
     - 015
   * - 82
     - as run 81, scan port buffers at their pins
     - stopped in detailed route
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - not kept
     - 015
   * - 83
     - ECO with close steps on run 71's routed base top (4 threads)
     - ECO, finish
     - +12.8
     - 0
     - 37.7 / 8.7
     - 0
     - 0
     - 10,835
     - 1,623 um2
     - 015
   * - 84
     - base engine with every change and the spares
     - ECO (ul_tag[14] 333.2 ps)
     - +5.4
     - 0
     - 31.4 / 5.8
     - 0
     - 0
     - not kept
     - not kept
     - 015
   * - 85
     - final engine, the same
     - ECO stopped at DPL-0036
     - -44.6 before the ECO
     - -1,003
     - 39.1 / -3.3 before the ECO
     - 0
     - 0
     - not kept
     - not kept
     - 015
   * - 86
     - run 84's route, ECO with port-buffer sizes
     - sign-off (SIGNOFF PASS)
     - +5.4
     - 0
     - 31.5 / 5.8
     - 0
     - 0
     - 39,640
     - 5,260 um2
     - 015
   * - 87
     - run 85's route, ECO with row-point delay cells and a full reroute
     - ECO stopped, 21 routing markers
     - not reached
     - not reached
     - not reached
     - 0
     - 21
     - not kept
     - not kept
     - 015
   * - 88
     - base top on run 86's views
     - finish, sign-off
     - +9.0
     - 0
     - 36.3 / 5.6
     - 0
     - 0
     - 10,377
     - 1,587 um2
     - 015
   * - 89
     - run 88's route, ECO with a block hold margin (4 threads)
     - ECO pass 2 crashed (OpenSTA, stale path objects)
     - +9.8 after pass 1
     - 0
     - 34.1 / -0.6 after pass 1
     - 0
     - 0
     - not kept
     - not kept
     - 015
   * - 90
     - as run 89, paths read out first
     - ECO, finish; flat timing +9.1 / +5.8 ps at FF
     - +9.0
     - 0
     - 42.3 / 10.9
     - 0
     - 0
     - 10,389
     - 1,588 um2
     - 015
   * - 91
     - base engine, output buffers at their pins
     - sign-off (FAIL: ir, VSS 0.54%)
     - +0.9
     - 0
     - 34.9 / 8.4
     - 0
     - 0
     - 39,621
     - 5,256 um2
     - 016
   * - 92
     - final engine, the same
     - sign-off (SIGNOFF PASS)
     - +6.3
     - 0
     - 29.3 / 7.6
     - 0
     - 0
     - 40,329
     - 5,352 um2
     - 016
   * - 93
     - base engine, tree buffers off short rail ends
     - sign-off (SIGNOFF PASS)
     - +5.9
     - 0
     - 21.3 / 5.0
     - 0
     - 0
     - 39,604
     - 5,255 um2
     - 016
   * - 94
     - final engine, the same
     - sign-off (SIGNOFF PASS)
     - +5.8
     - 0
     - 32.2 / 9.2
     - 0
     - 0
     - 40,465
     - 5,366 um2
     - 016
   * - 95
     - release 1.2, base engine
     - sign-off (SIGNOFF PASS)
     - +5.9
     - 0
     - 21.3 / 5.0
     - 0
     - 0
     - 39,604
     - 5,255 um2
     - 016
   * - 96
     - release 1.2, base top
     - sign-off (SIGNOFF OPEN: drc, record)
     - +15.0
     - 0
     - 57.7 / 2.5
     - 0
     - 22,050
     - 10,408
     - 1,564 um2
     - 016
   * - 97
     - release 1.2, final engine
     - sign-off (SIGNOFF PASS)
     - +5.8
     - 0
     - 32.2 / 9.2
     - 0
     - 0
     - 40,465
     - 5,366 um2
     - 016
   * - 98
     - release 1.2, final top
     - sign-off (SIGNOFF OPEN: drc, record)
     - +7.4
     - 0
     - 46.5 / 7.9
     - 0
     - 21,888
     - 10,648
     - 1,619 um2
     - 016
   * - 99
     - base top, ECO of commit 3401655 on run 96's routed database
     - sign-off without drc and bench (22 checks pass)
     - +15.1
     - 0
     - 57.8 / 8.4
     - 0
     - not run
     - 10,514
     - 1,575 um2
     - 017
   * - 100
     - final top, the same on run 98's routed database
     - ECO (flow, extracted)
     - +6.2
     - 0
     - 46.5 / 7.9
     - 0
     - not run
     - 10,648
     - 1,619 um2
     - 017
   * - 101
     - release 1.3, base engine
     - sign-off (SIGNOFF PASS)
     - +5.9
     - 0
     - 21.3 / 5.0
     - 0
     - 0
     - 39,604
     - 5,255 um2
     - 017
   * - 102
     - release 1.3, base top
     - sign-off (SIGNOFF OPEN: drc, record)
     - +15.1
     - 0
     - 57.8 / 8.4
     - 0
     - 21,860
     - 10,514
     - 1,575 um2
     - 017
   * - 103
     - release 1.3, final engine
     - sign-off (SIGNOFF PASS)
     - +5.8
     - 0
     - 32.2 / 9.2
     - 0
     - 0
     - 40,465
     - 5,366 um2
     - 017
   * - 104
     - release 1.3, final top
     - sign-off (SIGNOFF OPEN: drc, record)
     - +7.4
     - 0
     - 46.5 / 7.9
     - 0
     - 21,888
     - 10,648
     - 1,619 um2
     - 017
   * - 105
     - base engine with SRAM clock gates
     - sign-off (SIGNOFF PASS, 59.2 mW)
     - +6.3
     - 0
     - 29.7 / 4.8
     - 0
     - 0
     - 38,010
     - 5,137 um2
     - 018
   * - 106
     - final engine with SRAM clock gates
     - sign-off (SIGNOFF PASS, 60.1 mW)
     - +5.2
     - 0
     - 34.3 / 5.4
     - 0
     - 0
     - 39,440
     - 5,271 um2
     - 018
   * - 107
     - base top with gated register banks
     - clock tree (stopped)
     - +0.1
     - 0
     - 10.0 / 0.8
     - not run
     - not run
     - 9,559
     - 1,460 um2
     - 018
   * - 108
     - base top, gates left in place by the rehang
     - ECO (flow, extracted)
     - -48.7
     - -94.8
     - 39.4 / -2.6
     - 0
     - not run
     - 11,531
     - 1,686 um2
     - 018
   * - 109
     - release 1.4, base engine
     - sign-off (SIGNOFF PASS, 59.2 mW)
     - +6.3
     - 0
     - 29.7 / 4.8
     - 0
     - 0
     - 38,223
     - 5,137 um2
     - 018
   * - 110
     - release 1.4, base top
     - sign-off (SIGNOFF OPEN: drc, record; 363.0 mW)
     - +27.8
     - 0
     - 26.5 / 12.7
     - 0
     - 21,831
     - 10,514
     - 1,605 um2
     - 018
   * - 111
     - release 1.4, final engine
     - sign-off (SIGNOFF PASS, 60.1 mW)
     - +5.2
     - 0
     - 34.3 / 5.4
     - 0
     - 0
     - 39,525
     - 5,271 um2
     - 018
   * - 112
     - release 1.4, final top
     - sign-off (SIGNOFF OPEN: drc, record; 368.4 mW)
     - +10.9
     - 0
     - 18.0 / 6.1
     - 0
     - 21,767
     - 10,800
     - 1,629 um2
     - 018
   * - 113
     - base top, ungated banks (c3d9458), on the committed engine views
     - clock tree (stopped)
     - +1.3
     - 0
     - 34.6 / 0.3
     - not run
     - not run
     - 9,326
     - 1,454 um2
     - 019
   * - 114
     - base top, gated banks built with the tree (as run 108)
     - clock tree (stopped)
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not kept
     - not kept
     - 019
   * - 115
     - base top, bank gates and registers held off the builder (1e6705b)
     - clock tree (stopped)
     - +4.8
     - 0
     - 15.3 / 9.3
     - not run
     - not run
     - 9,086
     - 1,407 um2
     - 019
   * - 116
     - release attempt of 1e6705b, base engine
     - sign-off (SIGNOFF PASS, 59.2 mW)
     - +6.3
     - 0
     - 29.7 / 4.8
     - 0
     - 0
     - 38,223
     - 5,137 um2
     - 019
   * - 117
     - release attempt of 1e6705b, base top
     - global route; routed, stopped in the ECO
     - +9.7
     - 0
     - 34.9 / 4.7
     - 0
     - 0 (router)
     - 10,207
     - 1,540 um2
     - 019
   * - 118
     - release attempt of 1e6705b, final engine
     - sign-off (SIGNOFF PASS, 60.1 mW)
     - +5.2
     - 0
     - 34.3 / 5.4
     - 0
     - 0
     - 39,525
     - 5,271 um2
     - 019
   * - 119
     - release attempt of 1e6705b, final top
     - clock tree; stopped in global route
     - -27.1
     - -81.5
     - 3.9 / -31.6
     - not run
     - not run
     - 9,512
     - 1,454 um2
     - 019
   * - 120
     - base top of e368753, registers seen by the builder
     - ECO and finish (flow, extracted); sign-off not in the record
     - +34.1
     - 0
     - 40.3 / 5.5
     - 0
     - 0 (router)
     - 10,281
     - 1,559 um2
     - 019
   * - 121
     - final top of e368753
     - ECO and finish (flow, extracted); sign-off not in the record
     - +16.7
     - 0
     - 35.1 / 6.0
     - 0
     - 0 (router)
     - 10,357
     - 1,567 um2
     - 019
   * - 122
     - base top of 54253b0 (named nets, no unbuffered level), engines of run 116
     - sign-off parasitics, electrical, slack, clocks only (electrical fails: 3 hwdata pins)
     - +28.6
     - 0
     - not read / 6.9
     - 0
     - 0 (router)
     - not read
     - not read
     - 019
   * - 123
     - final top of 54253b0, engines of run 118
     - sign-off parasitics, electrical, slack, clocks only (electrical fails: hrdata[29])
     - +19.7
     - 0
     - not read / 11.5
     - 0
     - 0 (router)
     - not read
     - not read
     - 019
   * - 124
     - base top of 272bf0b (port buffers at their pins), engines of run 116
     - sign-off parasitics, electrical, slack, clocks only (all pass)
     - +11.9
     - 0
     - 20.8 / 4.7
     - 0
     - 0 (router)
     - 9,945
     - 1,494 um2
     - 020
   * - 125
     - final top of 272bf0b, engines of run 118
     - sign-off parasitics, electrical, slack, clocks only (slack fails: hold at FF from haddr[8])
     - +23.1
     - 0
     - 24.3 / -10.0
     - 0
     - 0 (router)
     - not kept
     - not kept
     - 020
   * - 126
     - base top of 787b7b1 (hold offset at input ports), ECO on run 124's routed database
     - sign-off parasitics, electrical, slack, clocks only (all pass; equal to run 124)
     - +11.9
     - 0
     - 20.8 / 4.7
     - 0
     - 0 (router)
     - 9,945
     - 1,494 um2
     - 020
   * - 127
     - final top of 787b7b1, ECO on run 125's routed database
     - sign-off parasitics, electrical, slack, clocks only (all pass)
     - +22.6
     - 0
     - 24.3 / 5.1
     - 0
     - 0 (router)
     - 10,353
     - 1,563 um2
     - 020
   * - 128
     - release 1.5 (272bf0b), base engine
     - sign-off: SIGNOFF PASS
     - +6.3
     - 0
     - 29.7 / 4.8
     - 0
     - 0
     - 38,223
     - 5,137 um2
     - 020
   * - 129
     - release 1.5, base top
     - sign-off: SIGNOFF OPEN (drc, record)
     - +11.9
     - 0
     - 20.8 / 4.7
     - 0
     - 21,817 (M4.W.3, sampled)
     - 9,994
     - 1,496 um2
     - 020
   * - 130
     - release 1.5, final engine
     - sign-off: SIGNOFF PASS
     - +5.2
     - 0
     - 34.3 / 5.4
     - 0
     - 0
     - 39,525
     - 5,271 um2
     - 020
   * - 131
     - release 1.5, final top
     - sign-off: SIGNOFF FAIL (slack: hold at FF); open: drc, record
     - +23.1
     - 0
     - 24.3 / -10.0
     - 0
     - 21,603 (M4.W.3, sampled)
     - 10,400
     - 1,565 um2
     - 020
   * - 132
     - base engine of 272bf0b with idle SRAM buses held at zero (not committed)
     - detailed placement failed: 8 overlaps beside the SRAM clock gates
     - -45.1 (global placement)
     - -45.9
     - 18.9 / -5.2
     - not reached
     - not reached
     - 36,362
     - 4,908 um2
     - 020
   * - 133
     - release 1.6 (3459667), base engine
     - sign-off: SIGNOFF PASS
     - +6.3
     - 0
     - 29.7 / 4.8
     - 0
     - 0
     - 38,223
     - 5,137 um2
     - 021
   * - 134
     - release 1.6, base top
     - sign-off: SIGNOFF OPEN (drc, record)
     - +11.9
     - 0
     - 20.8 / 4.7
     - 0
     - 21,817 (M4.W.3, sampled)
     - 9,994
     - 1,496 um2
     - 021
   * - 135
     - release 1.6, final engine
     - sign-off: SIGNOFF PASS
     - +5.2
     - 0
     - 34.3 / 5.4
     - 0
     - 0
     - 39,525
     - 5,271 um2
     - 021
   * - 136
     - release 1.6, final top
     - sign-off: SIGNOFF OPEN (drc, record)
     - +22.6
     - 0
     - 24.3 / 5.1
     - 0
     - 21,603 (M4.W.3, sampled)
     - 10,402
     - 1,565 um2
     - 021
   * - 137
     - release 1.7 (8c9351f), base engine
     - sign-off: SIGNOFF FAIL (structure, record)
     - +6.2
     - 0
     - 22.8 / 5.6
     - 0
     - 0
     - 40,522
     - 5,441 um2, 46.7%
     - 022
   * - 138
     - release 1.7, base top
     - sign-off: SIGNOFF FAIL (crossings, levels; open: drc, record)
     - +48.4
     - 0
     - 8.5 / 7.6
     - 0
     - 21,039 (M4.W.3, sampled)
     - 9,973
     - 1,554 um2
     - 022
   * - 139
     - release 1.7, final engine
     - sign-off: SIGNOFF FAIL (goals, record)
     - +5.7
     - 0
     - 24.0 / 4.9
     - 0
     - 0
     - 42,151
     - 5,632 um2, 48.4%
     - 022
   * - 140
     - release 1.7, final top
     - ECO: routing left 21 markers after 230 hold cells (before the ECO: -6.2 / -23.8 ps hold)
     - +37.6 (routed)
     - 0
     - -6.2 / -23.8 (routed)
     - 0
     - 21 (ECO route)
     - not reached
     - not reached
     - 022
   * - 141
     - base engine of 137, commit a19c53c, with --record
     - sign-off: SIGNOFF PASS
     - +6.2
     - 0
     - 22.8 / 5.6
     - 0
     - 0
     - 40,522
     - 5,441 um2
     - 022
   * - 142
     - base engine of 137, commit e7f3628
     - sign-off: SIGNOFF PASS
     - +6.2
     - 0
     - 22.8 / 5.6
     - 0
     - 0
     - 40,522
     - 5,441 um2
     - 022
   * - 143
     - base top of 138, commit b0bee95
     - sign-off: SIGNOFF OPEN (drc, record)
     - +48.4
     - 0
     - 8.5 / 7.6
     - 0
     - 21,039 (M4.W.3, sampled)
     - 9,973
     - 1,554 um2
     - 022
   * - 144
     - final engine of 139, commit b0bee95
     - sign-off: SIGNOFF OPEN (goals, record)
     - +5.7
     - 0
     - 24.0 / 4.9
     - 0
     - 0
     - 42,151
     - 5,632 um2
     - 022
   * - 145
     - final top, commit cbede3b, on the final engine of 139
     - ECO (clock tree on): no marker
     - +37.2 (ECO)
     - 0
     - 14.1 / 11.0 (ECO)
     - 0
     - 0
     - 10,274
     - 1,554 um2
     - 023
   * - 146
     - final engine, commit edae65b (gated weak-flag comparators)
     - ECO: stopped, DPL-0036 (routed setup -296.7)
     - -309.3 (global route)
     - -52,234
     - 30.7 / 15.0 (global route)
     - 0
     - not reached
     - 42,650
     - 5,666 um2
     - 023
   * - 147
     - final engine of 139, commit 60d7f48
     - sign-off: SIGNOFF OPEN (goals, record)
     - +5.7
     - 0
     - 24.0 / 4.9
     - 0
     - 0
     - 42,151
     - 5,632 um2
     - 023
   * - 148
     - final top of 145, commit 60d7f48
     - sign-off: SIGNOFF FAIL (goals); open: drc, levels, record
     - +32.1
     - 0
     - 14.5 / 4.0
     - 0
     - 20,389 (M4.W.3, sampled)
     - 9,993
     - 1,514 um2
     - 023
   * - 149
     - base engine, commit edae65b, from the clock tree
     - finish: DEF and GDS equal to 137's
     - +6.2 (ECO)
     - 0
     - 22.8 / 5.6 (ECO)
     - 0
     - 0
     - 40,765
     - 5,438 um2
     - 023
   * - 150
     - base top, commit edae65b, from the clock tree, on 149's views
     - finish: DEF and GDS equal to 138's
     - +46.5 (ECO)
     - 0
     - 8.5 / 8.3 (ECO)
     - 0
     - 0
     - 10,254
     - 1,552 um2
     - 023
   * - 151
     - final engine, commit edae65b with setup repair at global route (trial setting outside the repository)
     - global route: not finished, the machine stopped in the ECO
     - -121.2 (global route)
     - not kept
     - not kept
     - 0
     - not reached
     - not kept
     - not kept
     - 023
   * - 152
     - final top of 145, commit f55d330
     - sign-off: not finished, the machine stopped
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 023
   * - 153
     - release 1.8, base engine, commit 8869564
     - sign-off: SIGNOFF PASS
     - +6.2
     - 0
     - 22.7 / 5.6
     - 0
     - 0
     - 40,822
     - 5,441 um2
     - 023
   * - 154
     - release 1.8, base top, commit 8869564
     - sign-off: SIGNOFF OPEN (drc, record)
     - +48.4
     - 0
     - 8.5 / 7.6
     - 0
     - 21,039 (M4.W.3, sampled)
     - 10,303
     - 1,554 um2
     - 023
   * - 155
     - release 1.8, final engine with power recovery, commit 8869564
     - sign-off: SIGNOFF FAIL (goals, on a pending row that no longer failed; power 61.89 mW); open: record
     - +5.9
     - 0
     - 24.0 / 4.9
     - 0
     - 0
     - 42,451
     - 5,632 um2
     - 023
   * - 156
     - release 1.8, final top, commit 8869564, on the views of 155
     - sign-off: SIGNOFF OPEN (drc, record)
     - +32.1
     - 0
     - 38.8 / 6.1
     - 0
     - 20,399 (M4.W.3, sampled)
     - 10,324
     - 1,556 um2
     - 023
   * - 157
     - final engine of 155, commit b195818, signoff run --record
     - sign-off: SIGNOFF PASS (61.89 mW)
     - +5.9
     - 0
     - 24.0 / 4.9
     - 0
     - 0
     - 42,451
     - 5,632 um2
     - 023

Runs 1 to 7 come from the flow at commit 825a160 and the RTL at da97b3a; the
engine RTL did not change between them. Runs 8 to 11 come from the flow at
commit bab6cb9 and later (run 11 with the top pin groups of commit 8fcf9ea). The hold figures are with ideal clocks, before any hold repair.
Run 12 comes from the clock-tree stage added with record 005; its hold figures
are with propagated clocks after hold repair. Runs 13 to 16 come from commits
a68e8d3 and 2e3f593 (record 006). Run 13 was stopped in its repair, and its
figures are from before it. Run 16's first figures are extracted after detailed
routing and its second after the threshold-swap ECO of commit 767457f.
Runs 17 to 20 are trials of the top with the engine's views from its clock
tree, at commits a68e8d3 and 2e3f593 (record 007). Runs 21 to 23 are the engine
with the SRAM gaps, at commit 767457f. From run 21 on, utilization counts
standard cells without taps over the core less the macros. Run 24 is the top
with the views of run 23, at commit a2dc706; its figures are the flow's, and
sign-off read -15.8 ps of setup on the same database.
Runs 25 to 37 come from commits 6906fd9 to 137f734 and the working changes
that followed them, on a replaced machine with a newer OpenROAD (record 008 for
the engine, 009 for the top, 010 for the final revision). Their utilization
counts standard cells without taps, decap and fill. Run 30 is the engine that
ends SIGNOFF PASS. Runs 32 and 33 were stopped after global route.
Runs 38 to 48 come from commits a00e93c and ae338cc and the working changes
committed with record 011. Run 39 ends SIGNOFF PASS and run 43 SIGNOFF OPEN
(DRC tool row and record). Run 42 was stopped in its ECO, and the sign-off runs
of runs 45 and 46 before their DRC check ended.
Runs 49 to 53 are trials of the top's ECO from the routed databases of runs 48
and 43, with the flow's own figures, at commit d83b251 and the working changes
before it; run 51's flow is that of commit d83b251. Runs 54 to 58 are sign-off
runs of ``make signoff`` from clean clones of commits d83b251 (run 54) and
c87fe51 (runs 55 to 58, release 1.0); their figures are sign-off's (hold at SS
and FF of mode func), and their layouts equal runs 30, 43, 39 and 51.
Runs 59 and 60 come from the commit after the release that sets the base
engine's hold margin at global route to 10 ps; their figures are sign-off's.
Runs 61 to 64 are a release run of commit fc74567 whose tops were cut off in
sign-off when the machine was replaced; its databases and reports went with
the machine, and the figures marked "not kept" were not read before then.
Runs 65 to 68 are trials of the tops with the working changes committed as
57c4d32, with the flow's own figures from before the machine was replaced.
Runs 69 and 70 are a release run of commit 57c4d32 stopped in the tops' ECO,
runs 71 and 72 trials of commit 387cacb's ECO on their routed tops with the
flow's figures, and runs 73 to 76 release 1.1, one ``make signoff`` from a
clean clone of commit 387cacb, with sign-off's figures.
Runs 77 to 80 build both levels of both revisions with the spare cells, at 6
threads beside other work, with the flow's figures (record 014). Runs 81 to 88
are trials of the release 1.2 work in the work tree's build (record 015): run
83 at 4 threads, runs 84 to 88 at the Makefile's thread counts, and runs 89
and 90 the ECO of run 88 again at 4 threads. Run 86 is the base engine whose
views are committed, with sign-off's figures (SIGNOFF PASS). Run 88's figures
are the flow's; its sign-off read +8.9 ps and +36.3 / +5.6 ps (SIGNOFF OPEN on
the DRC tool row and the record).
Runs 91 to 94 are trials of the engines at commits 208784b and 863a3cd in the
work tree's build, at the Makefile's thread counts, with sign-off's figures
(record 016). Run 93 is the base engine whose views are committed. Runs 95
to 98 are release 1.2, one ``make signoff`` from a clean clone of commit
863a3cd, with sign-off's figures; the DRC count of a top is that of sign-off's
sampled windows.
Run 99 is the base top's ECO of commit 3401655 on a copy of run 96's routed
database, in the work tree's build at the Makefile's thread counts, with
sign-off's figures from a run without the drc, bench, coverage, mutants,
levels and record checks; run 100 is the final top's ECO of the same commit on
run 98's routed database, with the flow's extracted figures, and its
``final.def`` equals run 98's (record 017). Runs 101 to 104 are release 1.3,
one ``make signoff`` from a clean clone of commit 3401655 on a replaced
machine, with sign-off's figures; the DRC count of a top is that of sign-off's
sampled windows.
Runs 105 and 106 are the engines of commit 7fd1956's RTL and flow with the
SRAM clock gates, built in the work tree, with sign-off's slack and power and
the flow's final cell counts (runs 105 and 106 then recorded their figures in
``runs/signoff.csv``). Run 107 is the base top with gated register banks at
the same commit, stopped after the clock tree, whose figures are the flow's
with placement-estimated wires; run 108 is the same top with commit 27454a5's
clock tree, through the ECO, with the flow's extracted figures.
Runs 109 to 112 are release 1.4, one ``make signoff`` from a clean clone of
commit aa3e2e8 on a replaced machine, with sign-off's figures and placed cell
counts; the DRC count of a top is that of sign-off's sampled windows.
Runs 113 to 115 are tree stages of the base top on a replaced machine, built
from the committed engine views and stopped after the tree, with the flow's
placement-estimated figures after repair (run 114's figures were overwritten
by the next run and not kept; its tree stage equalled run 108's). Runs 116 to
119 are a ``make signoff`` from a clean clone of commit 1e6705b, stopped when
run 119's tree proved wrong; the engines' figures are sign-off's and the tops'
the flow's. Runs 120 and 121 are the tops of commit e368753 on the engines of
runs 116 and 118, and runs 122 and 123 those of commit 54253b0, whose hold
figure is sign-off's worst over its corners (record 019).
Runs 124 and 125 are the tops of commit 272bf0b on the engines of runs 116 and
118, and runs 126 and 127 the ECO of commit 787b7b1 on
their routed databases; their figures are sign-off's from runs of the
parasitics, electrical, slack and clocks checks only, with the flow's final
cell counts (record 020).
Runs 128 to 131 are release 1.5, one ``make signoff`` from a clean clone of
commit 272bf0b, with sign-off's figures and placed cell counts; the DRC count
of a top is that of sign-off's sampled windows. Run 132 is the base engine
with the wrappers' buses ANDed with their enable registers, in a work tree of
its own, stopped by its failed detailed placement; its figures are the flow's
at global placement with ideal clocks (record 020).
Runs 137 to 140 are release 1.7, one ``make signoff`` of commit 8c9351f in a
build folder that earlier make runs of the same sources had filled through the
engines, the base top and the final top's clock tree (record 022). Runs 141 to
144 are sign-off runs on the same layouts at the commits named, with two
configuration entries and two pending rows added.

Runs 133 to 136 are release 1.6, one ``make signoff`` from a clean clone of
commit 3459667, with sign-off's figures and placed cell counts; the DRC count
of a top is that of sign-off's sampled windows (record 021).

Runs 145 to 157 are release 1.8 (record 023). Run 145 is the final top of
commit cbede3b built by make from its clock tree on, in a folder that held
release 1.7's final engine and final top through placement; its figures are
the flow's, extracted after the ECO. Run 146 is the final engine of commit
edae65b built from synthesis, stopped in its ECO; its figures are the flow's
at global route after repair. Runs 147 and 148 are sign-off runs of those
layouts at the commits named, with sign-off's figures and placed cell counts;
the DRC count of a top is that of sign-off's sampled windows. Runs 149 and 150
are the base engine and top of commit edae65b built by make from their clock
trees, in a folder that held release 1.7's base stages through placement,
with the flow's figures; their DEF and GDS equal release 1.7's. Run 151 is the
final engine of commit edae65b again from its global route, with setup
repaired there (a trial setting kept outside the repository), and run 152 a
sign-off run of run 145's layout at commit f55d330; the machine stopped during
both, and its databases were lost with it. Runs 153 to 156 are one ``make
signoff`` of commit 8869564 on the replacement machine, in a folder where a
``make layout`` of commit f55d330 had built both engines through their ECO and
both tops through placement, with sign-off's figures and placed cell counts.
Run 157 is a recording sign-off run of run 155's layout at commit b195818.
