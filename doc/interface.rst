.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of both levels
.. ----------------------------------------------------------------------------

===============================
Mirpur-LDEC Interface Datasheet
===============================

1 Overview
==========

Mirpur-LDEC takes 2,048-bit rows of channel LLRs from the read-channel buffer,
decodes them in one of ``ENGINES`` engines and returns the hard decisions with
a tag, a pass flag and an 8-bit sideband. The core clock ``clk`` runs the data
path at 1.0 GHz. The AHB-Lite slave runs on the fabric clock ``hclk`` at
400 MHz, asynchronous to ``clk``.

A row is 64 block columns of 32 bits. Bit n = 32 j + i is lane i of block
column j. LLRs follow L = log(P0/P1), and a hard decision is 1 when L < 0.

2 Top-Level Ports
=================

The ports of ``ldec_top`` are listed below. The side is the die edge that
carries the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 14 46

   * - Port
     - Dir
     - Width
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, asserted asynchronously, released through a synchroniser
   * - ``hclk``
     - in
     - 1
     - north
     - Fabric clock, 400 MHz in ``func``, 100 MHz in ``shift``
   * - ``hresetn``
     - in
     - 1
     - north
     - AHB reset, synchronous to ``hclk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - north
     - Scan shift enable and scan mode, both 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 ENGINES + 4
     - north
     - Scan chains: bits 4e+3 to 4e belong to engine e, the top 4 bits to the
       shared logic
   * - ``in_valid``, ``in_first``, ``in_retry``
     - in
     - 1 each
     - west
     - Ingress beat valid, first beat of a row, retry row
   * - ``in_ready``
     - out
     - 1
     - west
     - Ingress ready
   * - ``in_llr``
     - in
     - 192
     - west
     - 32 lanes of 6-bit two's complement LLRs, lane i at [6i+5:6i]
   * - ``in_mask``
     - in
     - 32
     - west
     - Mask bit of each lane, used on a retry row
   * - ``in_tag``
     - in
     - 16
     - west
     - Row tag, taken on the first beat
   * - ``out_valid``, ``out_pass``, ``out_last``
     - out
     - 1 each
     - east
     - Output beat valid, row passed, last beat of a row
   * - ``out_ready``
     - in
     - 1
     - east
     - Output ready
   * - ``out_data``
     - out
     - 64
     - east
     - Hard decisions of two block columns
   * - ``out_side``
     - out
     - 8
     - east
     - Sideband, one weak-byte flag per data byte. In the final revision bit
       b is the OR of the weak flags of data byte b after the row's last
       iteration, whether the row stopped early or ran to the iteration
       limit, and whether it passed or failed. The base revision drives 0.
   * - ``out_tag``
     - out
     - 16
     - east
     - Row tag
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1 each
     - north
     - AHB-Lite select, write, ready in
   * - ``haddr``
     - in
     - 12
     - north
     - AHB-Lite address
   * - ``htrans``, ``hsize``
     - in
     - 2, 3
     - north
     - AHB-Lite transfer type and size
   * - ``hwdata``, ``hrdata``
     - in, out
     - 32 each
     - north
     - AHB-Lite write and read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1 each
     - north
     - AHB-Lite ready out and response

Every ingress and output port is registered at the pin, as listed below.
Between an ingress pin and its register lies only the AND with ``in_ready`` or
a load enable. ``out_ready`` passes at most two gates, the pop condition and a
load enable, before a register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Register
   * - ``in_valid``
     - Port valid register, through the AND with ``in_ready``
   * - ``in_first``, ``in_retry``, ``in_llr``, ``in_mask``, ``in_tag``
     - Port register, loaded in every cycle in which ``in_ready`` is high
   * - ``in_ready``
     - Ready register, whose next value depends on no input port
   * - ``out_ready``
     - Load enable of the output register, and the collector's pop and
       transfer flags
   * - ``out_valid``, ``out_pass``, ``out_last``, ``out_data``,
       ``out_side``, ``out_tag``
     - Output register

3 Ingress
=========

A beat transfers in a cycle in which ``in_valid`` and ``in_ready`` are both
high. ``in_valid`` may fall before a beat transfers, and the other ingress
inputs are ignored while ``in_valid`` is low. A row is 64 beats, and beat j
carries block column j. ``in_llr[6i+5:6i]`` is the LLR of lane i and
``in_mask[i]`` its mask bit.

A beat with ``in_first`` high always starts a new row. ``in_tag`` and
``in_retry`` are taken from that beat and ignored on the others. Tags need not
be unique. On a row whose
first beat has ``in_retry`` high, every lane whose mask bit is set loads at full
scale, +63 when its LLR is zero or positive and -63 when it is negative. The
other lanes load their LLR sign-extended to the 8-bit APP format, whose range
is -127 to 127.

A beat with ``in_first`` high that arrives before the open row has all 64 beats
cuts that row. The cut row is discarded and counted in ``ROWS_CUT``, and the new
row starts with this beat. After a core reset, and after a complete row, beats
without ``in_first`` are accepted and dropped until a beat with ``in_first``
arrives. Dropped beats are not counted.

The row framing, the retry mask and the choice of engine act on the beat in
the port register, in the cycle after the beat transfers. ``in_ready`` for the
next cycle is therefore decided before the beat of the current cycle is known,
from the beats already taken and the credits that the engines have returned.

``in_ready`` is low while the core is in reset (from the first ``clk`` edge
after ``rst_n`` falls), and after a core reset until the configuration has
arrived from the ``hclk`` domain and the engines have returned their credits.
Between rows it is low while no engine has a free slot. Within a row it is
high, because an engine slot is already reserved for the row.

The one exception follows from the registered ``in_ready``, which is still
high in the cycle after a row's last beat. If a beat with ``in_first`` high
transfers in that cycle while no engine has a free slot, it waits in the port
register. ``in_ready`` is then low from the next cycle until an engine has a
free slot, and the row goes on with its second beat after ``in_ready`` rises.
``in_ready`` never falls within a row whose first beat comes two or more
cycles after the previous row's last beat. It may fall whether ``in_valid`` is
high or low.

4 Output
========

A beat transfers in a cycle in which ``out_valid`` and ``out_ready`` are both
high. While ``out_valid`` is high and ``out_ready`` is low, every ``out_``
output holds its value, and ``out_valid`` falls only in the cycle after a
transfer. Every ``out_`` output comes from the output register. The collector
loads it from its buffer in any cycle in which it is empty or its beat
transfers, so beats can leave back to back.

A row leaves as 32 beats. Beat k carries block column 2k in ``out_data[31:0]``
and block column 2k+1 in ``out_data[63:32]``, where bit i of a column is the
hard decision of its lane i. ``out_side[3:0]`` flags the bytes of column 2k
(bit b covers lanes 8b to 8b+7) and ``out_side[7:4]`` those of column 2k+1. The
base revision drives ``out_side`` to zero. ``out_tag`` and ``out_pass`` are
constant over a row, and ``out_last`` is high on beat 31 only.

``out_pass`` is high when the syndrome of the row's final hard decisions is
zero. A row with ``out_pass`` low is marked for retry by the column decoder.
Rows never interleave. The collector takes engines with a finished row in
round-robin order, so rows of different engines can leave out of completion
order. Rows decoded by one engine leave in the order that engine received them.
``out_valid`` is low while the core is in reset.

On an idle top, the first output beat of a row follows the row's last ingress
beat by 432 I + 147 to 150 cycles, where I is the row's iteration count and the
offset depends on the engine's place on the spine (Section 7.4 gives the
engine's own figure).

5 AHB-Lite Slave
================

5.1 Transfers
-------------

The slave has no wait states. ``hreadyout`` is always 1 and ``hresp`` is
always OKAY (0). A transfer is taken in a cycle in which ``hsel``, ``hready``
and ``htrans[1]`` are high. Write data is taken in the following cycle, and read
data is returned in that cycle. Only word accesses are defined, and other sizes
act as word accesses. ``haddr[1:0]`` is ignored. Unmapped addresses read as
zero, and writes to them or to read-only registers are ignored.

``hresetn`` is the synchronous reset of the ``hclk`` domain. A transfer in the
first cycle after ``hresetn`` rises is taken.

5.2 Register Map
----------------

The registers are listed below. Offsets are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - per fields
     - [31:16] 0x4C44, [15:8] revision (0x01 base, 0x02 final),
       [7:0] ``ENGINES``. At 6 engines the base revision reads 0x4C44_0106
       and the final revision 0x4C44_0206.
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_0C18
     - [3:0] ``max_iter`` (0 and 9 to 15 mean 8), [4] ``early_stop``,
       [13:8] ``threshold`` (12 after reset), other bits read as zero. In
       the final revision a bit is weak when ``threshold`` is not 0 and its
       APP value L after the last iteration has abs(L) <= ``threshold``, so
       0 flags no byte. L ranges from -127 to 127, so no threshold flags
       every byte by itself. The base revision holds ``threshold`` but flags
       no bit.
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [0] ``config_pending``, [1] ``clear_pending``, [2] ``core_ready``,
       [15:8] engine busy bits (bit e for engine e), [23:16] ``ENGINES``,
       other bits read as zero
   * - 0x00C
     - ``CONTROL``
     - WO
     - 0
     - [0] ``clear_counters``, write 1 to clear every counter. Reads as
       zero.
   * - 0x010
     - ``ROWS_IN``
     - RO
     - 0
     - Rows whose 64th beat has gone to an engine (cut rows are not counted)
   * - 0x014
     - ``ROWS_PASS``
     - RO
     - 0
     - Rows sent with ``out_pass`` high
   * - 0x018
     - ``ROWS_FAIL``
     - RO
     - 0
     - Rows sent with ``out_pass`` low
   * - 0x01C
     - ``ROWS_CUT``
     - RO
     - 0
     - Rows cut by an early ``in_first``
   * - 0x020
     - ``FLAGGED_BYTES``
     - RO
     - 0
     - Bytes sent with their ``out_side`` bit set (zero in the base
       revision). Each beat adds its set bits when it leaves, so a snapshot
       can hold part of a row, and a row's last bytes are counted in the same
       cycle as the row in ``ROWS_PASS`` or ``ROWS_FAIL``. A clear acts on
       every counter in one ``clk`` cycle between the ``CONTROL`` write and
       the fall of ``clear_pending``. A beat that leaves before the write is
       cleared, one that leaves after ``clear_pending`` has fallen is
       counted, and one in between may be either.

``STATUS`` reads ``ENGINES`` in bits [23:16], and after ``hresetn`` it shows
``config_pending`` = 1 until the reset configuration has reached the core.
``STATUS.config_pending`` is 1 from a ``CONFIG`` write until the core has loaded
it, and from a core reset until the core has loaded the configuration again.
``STATUS.clear_pending`` is 1 from a clear until a snapshot taken after it
has arrived. With both clocks at their rated frequencies and outside the
resets, a ``STATUS`` read whose data phase starts 9 ``hclk`` cycles (23 ``clk``
cycles) after that of a ``CONFIG`` write shows ``config_pending`` low, and one
that starts 18 ``hclk`` cycles (45 ``clk`` cycles) after that of a clear shows
``clear_pending`` low. A clear waits for a request that turns the handshake
toggle to 1, which takes one exchange longer than a ``CONFIG`` write. ``STATUS.core_ready`` is 1 while the core is out of reset and holds
a configuration.

5.3 Counters and Configuration Crossing
---------------------------------------

The counters are 32 bits wide, wrap, and live in the ``clk`` domain. A core
reset or ``CONTROL.clear_counters`` clears them. The ``hclk`` side shows a
snapshot that the core returns continuously by a request and acknowledge
handshake, and a read returns the newest snapshot, which is at most 64 ``clk``
cycles plus 8 ``hclk`` cycles old. A read while a counter counts returns the old
or the new value, and either order is correct. Once ``clear_pending`` has
fallen, reads show the counts since the clear.

``CONFIG`` is carried to a shadow register in the core by a request and
acknowledge handshake. After two writes in quick succession, the value in force
once ``config_pending`` falls is the last one written. Each engine latches
``max_iter``, ``early_stop`` and ``threshold`` when a row starts decoding, so a
configuration write never changes a row in flight.

6 Resets
========

The effect of each reset alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every row in flight is dropped, the counters clear, and ``in_ready``
       and ``out_valid`` are low. After the reset ends the core requests the
       configuration again and holds ``in_ready`` low until it has arrived.
       AHB reads and writes complete during a core reset, and a ``CONFIG``
       write made during it reaches the core after it.
   * - ``hresetn`` alone
     - The ``hclk`` registers return to their reset values, and 8 ``hclk``
       cycles after ``hresetn`` rises the reset ``CONFIG`` is sent to the core
       (``config_pending`` is 1 meanwhile). A ``CONFIG`` write in the first
       cycle after ``hresetn`` is sent at the same point. The core keeps decoding, and rows
       in flight keep their configuration. Counter snapshots and the busy
       bits restart from the core's state, so a read in the first cycles
       after the reset may show zero until the first snapshot has arrived. A
       clear that is still pending when ``hresetn`` is asserted acts once or
       not at all, and ``clear_pending`` reads 0 after the reset either way.

The core logic uses the output of a two-stage reset synchroniser as a
synchronous reset, and each engine receives a registered copy of it. In
``shift`` mode (``scan_mode`` = 1) the synchroniser is bypassed.

At power-on both resets must be asserted together, and ``rst_n`` must stay
asserted for at least 2 ``clk`` cycles after the first ``hclk`` edge with
``hresetn`` low, so that the crossings start from a known state.

7 Engine Ports
==============

The ports of ``ldec_engine`` are listed below. They all lie on the engine's
north edge, which faces the top's spine. Every data and control port is
registered inside the engine, and only ``clk``, ``scan_en`` and the scan chain
ends connect directly.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan shift enable and four chains
   * - ``ld_valid``, ``ld_first``
     - in
     - 1 each
     - Load beat valid, first beat of a row
   * - ``ld_llr``
     - in
     - 224
     - 32 lanes of 7-bit LLRs, lane i at [7i+6:7i], already masked
   * - ``ld_tag``
     - in
     - 16
     - Row tag, taken on the first beat
   * - ``ld_credit``
     - out
     - 1
     - One pulse per free APP slot
   * - ``ul_req``
     - out
     - 1
     - A decoded row waits to be unloaded
   * - ``ul_grant``, ``ul_ready``
     - in
     - 1 each
     - Unload grant and ready, both with a one-cycle latency
   * - ``ul_valid``, ``ul_last``, ``ul_pass``
     - out
     - 1 each
     - Unload beat valid, last beat, row passed
   * - ``ul_data``
     - out
     - 32
     - Hard decisions of one block column
   * - ``ul_side``
     - out
     - 4
     - Weak-byte flags of the block column, each the OR of its byte's weak
       flags after the row's last iteration, as on ``out_side`` (zero in the
       base revision)
   * - ``ul_tag``
     - out
     - 16
     - Row tag
   * - ``cfg_max_iter``, ``cfg_early_stop``, ``cfg_threshold``
     - in
     - 4, 1, 6
     - Configuration, latched per row when decoding starts
   * - ``st_busy``
     - out
     - 1
     - A slot holds a row

7.1 Load
--------

A load beat is a cycle with ``ld_valid`` high, and there is no ready.
``ld_first`` marks beat 0 of a row, and ``ld_tag`` is taken on that beat. The
engine counts the beats, and beat j carries block column j. Beats may have gaps.

The engine owns four APP slots. After its reset ends it pulses ``ld_credit``
once for each free slot, four single-cycle pulses, and afterwards once each time
a slot becomes free again after its row's last unload beat. The top starts a
new row only on an engine for which it holds a credit. A ``ld_first`` that
arrives before the open row has 64 beats restarts that slot with the new row,
and no credit moves. After beat 63 the row waits for decoding, and rows decode
in the order their loads completed.

7.2 Unload
----------

``ul_req`` is high while the engine holds a decoded row whose final syndrome
pass is complete and that has not been sent. It falls in the cycle after the
row's last beat. The top grants one engine at a time with ``ul_grant``, holds
the grant until it has received the beat with ``ul_last``, lowers it in the
cycle after that beat at the latest, and never grants an engine whose
``ul_req`` is low.

The engine may drive ``ul_valid`` high in cycle t only if ``ul_req`` is high in
cycle t and ``ul_grant`` and ``ul_ready`` were both high in cycle t-1. The top
takes every beat with ``ul_valid`` high, so it keeps a buffer as deep as the
round trip of ``ul_ready``. A row is 64 beats, and beat j carries block column
j. ``ul_data[i]`` is the hard decision of lane i, and ``ul_side[b]`` flags lanes
8b to 8b+7. ``ul_tag`` and ``ul_pass`` are constant over a row, and ``ul_last``
is high on beat 63 only.

7.3 Reset and Status
--------------------

While its reset is asserted, an engine drives ``ld_credit``, ``ul_req``,
``ul_valid`` and ``st_busy`` low and ignores ``ld_valid``. ``st_busy`` is high
while any slot holds a row that is loading, waiting, decoding or unloading.

7.4 Timing
----------

An iteration takes 432 cycles, 8 layers of 54 cycles. With early stop enabled
a row stops after the first iteration in which every layer's check parities are
zero and no hard decision changed. In an otherwise idle engine, the time from
the cycle that carries a row's last load beat on ``ld_`` to the first cycle with
``ul_req`` high is 432 I + 137 cycles, where I is the row's iteration count
(a testbench may accept 432 I to 432 I + 200). The 137 cycles are the load
port register, the start of decoding, the final syndrome pass at one block
column every other cycle, and the request register. In steady state, with loads
kept ahead and ``ul_ready`` high, an engine at 8 iterations returns a row every
3,459 cycles, against 3,472 in the budget and the specification's limit of
3,600.

The first of the four ``ld_credit`` pulses comes 2 cycles after ``rst_n``
rises, and ``ld_credit``, ``ul_req``, ``ul_valid`` and ``st_busy`` are low from
2 cycles after ``rst_n`` falls. ``ul_grant`` and ``ul_ready`` reach the unload
output registers through one gate level rather than through a port register,
since the one-cycle ready rule leaves no room for a second register.
