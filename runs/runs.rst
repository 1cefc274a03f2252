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

Runs 1 to 6 come from the flow at commit 825a160 and the RTL at da97b3a; the
engine RTL did not change between them.
