.. ----------------------------------------------------------------------------
.. spec.rst
.. Mirpur-LDEC specification and implementation plan
.. ----------------------------------------------------------------------------

===========================
Mirpur-LDEC Specification
===========================

1 Design
========

Mirpur-LDEC is the iterative row decoder of an enterprise tape drive
controller. It decodes 2,048-bit rows of a rate-7/8 quasi-cyclic LDPC code by
layered scaled min-sum, as in "VLSI Architecture for Layered Decoding of
QC-LDPC Codes With High Circulant Weight", Section II, and is closed at
1.0 GHz in ASAP7.

The top level ``ldec_top`` holds the shared logic (ingress, dispatcher,
collector, AHB-Lite registers and clock-domain crossings) and ``ENGINES`` copies
of the hardened partition ``ldec_engine``. ``ENGINES`` is a parameter of the top
from 6 to 8. Each engine decodes one row while it loads the next and unloads
the last. The sign-off levels are ``ldec_engine`` and
``ldec_top``. The ports, protocols and registers are given in the interface
datasheet.

The customer's figure of about 212,000 placed standard cells and 64 SRAM
macros assumed 8 engines of about 25,000 cells. The count is of placed standard
cells without taps, decap and fill, with the hold buffers that the SRAM inputs
need, and ``ENGINES`` is set after the trial placement so that the total comes
nearest 212,000. An engine places about 38,000 cells (slices about 17,900,
rotators about 5,300, about 1,900 SRAM hold cells), so ``ENGINES`` is 6, the
nearest to 212,000 that the range of 6 to 8 allows. The planned size is
therefore about 238,000 cells and 48 SRAM macros, which still carries 3.1 Gb/s
against the drive's 2.8 Gb/s. Nothing is added or removed to reach 212,000
cells or 64 macros.

The final revision adds weak-bit erasure flags (Section 12). Both revisions
ship, with the same outlines, pins and SRAM shapes.

2 Code
======

2.1 Base Matrix
---------------

The parity-check matrix H has 8 layers of 64 block columns of 32 x 32
circulants. Each layer holds 24 nonzero circulants, 16 of weight 1 and 8 of
weight 2, and each block column holds 3 nonzero circulants in 3 layers, exactly
one of weight 2. Each check row therefore has 32 edges and each bit has 4.

A circulant with shift s in block column c connects check row r of its layer
to bit 32 c + ((r + s) mod 32). A weight-2 circulant has two shifts s0 < s1,
and s1 - s0 is never 16. The shifts are found by a seeded search
(``model/gen_code.py``) under the rule that any two check rows share at most
one bit, so the Tanner graph has no 4-cycle. The script writes the table as the
generated package ``rtl/ldec_code_pkg.sv`` and as ``model/ldec_code.json``.

Because every block column has even weight, the rows of H sum to zero and its
rank is at most 255. The measured rank is given in Section 2.3. A row carries
1,792 user bits, and the remaining positions are parity or fixed zero.

2.2 Processing Order
--------------------

Within a layer the engine processes the circulants in slot order. Slots 0 to 7
are the weight-2 circulants in increasing column order, and slots 8 to 23 the
weight-1 circulants in increasing column order. The edges of a check row are
numbered 0 to 31 by slot. Slot k < 8 owns edges 2k (shift s0) and 2k+1
(shift s1), and slot k >= 8 owns edge k + 8.

2.3 Measured Properties
-----------------------

The properties of the generated code are listed below, as printed by
``model/gen_code.py``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - Value
   * - Seed, candidate
     - 1729, the first candidate
   * - Rank of H over GF(2)
     - 255
   * - Free positions
     - 1,793
   * - User bits per row
     - 1,792 (the free position at bit 1856 is held at zero)
   * - Largest overlap of two check rows
     - 1 bit (no 4-cycle)

The encoder takes its 255 pivots from the highest columns (bits 1663 to 2047)
and places the user bits in the lowest free positions.

3 Number Formats
================

The number formats follow the reference document's case study (Section IV: a
7-bit LLR and a 6-bit R value), with the APP held in an 8-bit lane. The Q
message is held to 6 bits so that a check message never exceeds the APP range
by more than the update can restore (Section 3.1), and the APP range holds a
channel value plus four full check messages (Section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Channel LLR
     - 6-bit two's complement
   * - APP LLR L
     - 8-bit saturating (-127 to 127)
   * - Q message
     - 6-bit saturating (-31 to 31), feeding the minima only
   * - Check state
     - min0 and min1 (5 bits each), idx (5-bit edge index of min0), sgn (XOR
       of the row's Q signs)
   * - R message
     - floor(3 m / 4) of the selected minimum m (0 to 23), with the sign
       sgn XOR the edge's own Q sign
   * - Delta D = R' - R
     - 7-bit, -46 to 46, never saturated

3.1 Message Width
-----------------

With 7-bit Q messages, R reached 47 while a confident APP sat at its limit. In
the next iteration Q fell to 63 - 47 = 16, R' to 12, and a weight-2 column took
two deltas of -35, so 63 - 70 = -7 flipped a correct bit. A noiseless codeword
at full scale passed after one iteration and failed after two with early stop
disabled. With Q saturated at 31, R is at most 23, a saturated APP always gives
Q = 31 and R' = 23, and the saturated state is stable. The model test
``test_dr12_saturated_codeword_holds_without_stop`` holds this case.

3.2 APP Range
-------------

A bit lies in four checks, so its APP value is its channel value plus four
messages of at most 23, which reaches -32 - 92 = -124. The 8-bit range of
+-127 holds that sum, so the APP of an unmasked bit never saturates and
Q = L - R_old always subtracts a message that L holds. With a 7-bit APP of
+-63 most values saturated in iteration 0 of a full-scale row, the combined
update of a weight-2 column then took away stored messages that the clipped L
had never held, and one wrong bit at -31 among bits at +31 (bit 997 or 1950,
for example) drove the whole row to the complement codeword, which passes the
syndrome check. The model tests ``test_full_scale_wrong_bit_at_every_position``
and ``test_channel_values_never_saturate`` hold this case, and the ``fullscale``
vector set carries it to the testbenches. A masked lane loads at 63 and can
still reach the limit, which only keeps a pinned bit at full confidence.

3.3 Loading and Decisions
-------------------------

A masked lane of a retry row loads at +63 or -63 with the sign of its channel
LLR, and every other lane loads its LLR sign-extended. Saturation is
sat(x) = min(127, max(-127, x)). The hard decision is 1 when L < 0.

4 Decoding Algorithm
====================

4.1 Layer Update
----------------

A layer is processed in two scans of its 24 circulants, one circulant per
cycle. Scan 1 reads the APP word of the circulant's block column, rotates it by
both shifts, and forms Q = sat31(L - R_old) for each edge in each of the 32
check rows. Each check row keeps a running state T, starting at min0 = min1 = 31,
idx = 0 and sgn = 0. An edge with magnitude m = ``|Q|`` replaces min0 (moving the
old min0 to min1 and setting idx) when m < min0, or replaces min1 when
min0 <= m < min1. The two edges of a weight-2 slot are taken in edge order
within one cycle. The sign of Q is stored for each edge.

Because the APP memories are single-port and scan 2 writes them, scan 1 also
copies each APP word as read into the V2C memory. With the stored check states
and signs this copy is the layer's variable-to-check state, since Q = L - R.
Scan 2 regenerates R_old and R' for both edges, sends D0 = R'0 - R0 and
D1 = R'1 - R1 through the two inverse permuters, and writes
L_new = sat(L + D0 + D1) back to the APP word. This is the combined update of
the reference document, Section II-A, equation (1), with one saturation at the
end. D1 is zero for a weight-1 circulant. The final T of the layer becomes its
stored check state.

In iteration 0 every R_old is zero, and the stored check states and old signs
are not read. A row therefore never depends on the previous row's messages.

4.2 Stop Rule and Pass
----------------------

In scan 1 each check row forms the parity of the hard decisions that it reads.
In scan 2 the write-back compares each new hard decision with the sign of the L
it came from. An iteration in which every layer's parities are zero and no hard
decision changed stops the row when early stop is enabled. Otherwise the row
runs ``max_iter`` iterations, at most 8. Since the hard decisions did not change
during that iteration, every check was evaluated on the same word, so the rule
never stops on a non-codeword.

Pass is decided separately from the syndrome of the final hard decisions. The
unload unit reads the finished slot once before the row is offered, rotates each
word by its block column's shifts and XORs it into 256 row parities. It takes
one block column every other cycle through two 32-bit rotators (one for the
weight-2 circulant's two shifts in turn, one for the weight-1 circulants), so
the pass takes 128 cycles of the unload slot and no decode cycles. A row that
converges in its last iteration therefore passes.

4.3 Reference Model
-------------------

``model/ldec_model.py`` is the bit-exact reference of this section. The vector
sets in ``tests/cases/`` are written by ``model/gen_vectors.py`` from random
codewords through AWGN, and the testbenches compare the RTL with them.

5 Engine
========

5.1 Units
---------

The engine contains the units listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``ldec_eng_ctrl``
     - Slot roles, sequencer (iteration, layer, scan, slot), base-matrix ROM,
       stop decision, memory addresses
   * - ``ldec_permuter`` (2)
     - 32-lane 8-bit rotator, forward in scan 1 and inverse in scan 2
   * - ``ldec_cnu_slice`` (32)
     - R regeneration, Q, running minima, signs, R' and deltas, row parity
   * - ``ldec_writeback``
     - APP sum and saturation, hard-decision change
   * - ``ldec_load``
     - Load slot writes from the ``ld_`` port
   * - ``ldec_unload``
     - Final syndrome pass, then unload slot reads to the ``ul_`` port, weak
       flags (final revision)

5.2 Memories
------------

The memories are listed below. Each macro sits behind a wrapper
(``ldec_sram_1p64x256``, ``ldec_sram_2p128x64``).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instance
     - Macro
     - Content and access
   * - ``u_app0`` to ``u_app3``
     - fakeram7_64x256
     - One row each, a word per block column. The roles load, decode, unload
       and spare rotate among them.
   * - ``u_v2c``
     - fakeram7_64x256
     - APP words of the current layer as scan 1 read them, written in scan 1
       and read in scan 2
   * - ``u_minima``
     - fakeram7_64x256
     - Stored check states, two words per layer at 2 l and 2 l + 1. Byte r of
       the first word is {idx[4:2], R0} and byte r of the second
       {sgn, idx[1:0], R1}, where R0 and R1 are the minima already scaled to
       floor(3 m / 4). Written in cycles 27 and 28 of the layer and read in
       cycles 50 and 51 before the layer's next visit, from iteration 1 on.
   * - ``u_sign0``, ``u_sign1``
     - fakeregfile_128x64
     - One iteration's 8,192 edge signs each, alternating by iteration parity.
       Edge e of check row r of layer l is bit 32 (e mod 2) + r of word
       16 l + e / 2.

5.3 Layer Pipeline
------------------

The pipeline below sets the cycle budget. Cycle numbers count from a layer's
first APP address. Scan 1 handles slot k in cycle k and scan 2 handles slot k
in cycle 26 + k.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Scan 1
     - Scan 2
   * - 0
     - APP address
     - Sign addresses
   * - 1
     - APP data, slot multiplexer, R_old, register
     - R', R_old, D0 and D1, register
   * - 2
     - Rotate, V2C write, L - R_old, register
     - Inverse rotate, V2C read, D0 + D1, register
   * - 3
     - Clip to 6 bits, minima update, sign writes
     - V2C data plus the delta sum, saturate, register
   * - 4
     -
     - APP write

Scan 2 starts 2 cycles after scan 1 ends, since R' needs the final T. V2C
writes fall in cycles 2 to 25 and its reads in cycles 28 to 51, so the
single-port V2C never sees both. The last APP write falls in cycle 53 and the
next layer reads in cycle 54.

5.4 Cycle Budget
----------------

The budget is derived below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Cycles
     - Limit
   * - Layer (24 + 2 + 24 + 4)
     - 54
     - 56 (8 of turnaround)
   * - Iteration (8 layers)
     - 432
     - 448
   * - Row at 8 iterations, with at most 16 between rows
     - 3,472
     - 3,600

An engine thus returns 1,792 user bits every 3,472 ns at 8 iterations, which is
0.516 Gb/s. Eight engines give 4.13 Gb/s, seven 3.61 Gb/s and six 3.10 Gb/s,
against the drive's 2.8 Gb/s.

5.5 Slots and Credits
---------------------

Each engine has four APP slots whose roles rotate: one loads, one decodes, one
is checked and unloaded, and one is spare, so a loaded row can wait while the
previous row decodes. The dispatcher keeps one credit per free slot. A finished
slot first receives the 128-cycle syndrome pass and is then offered to the
collector. Successive rows start decoding 3 cycles apart, so the row period at
8 iterations is 3,459 cycles, within the 3,472 of the budget.

6 Top
=====

The ingress takes 64 beats per row and applies the retry mask. The dispatcher
sends a whole row to the next engine in round-robin order that holds a credit.
The load bus is a 224-bit word with tag and first flag, plus a valid for each
engine, registered along the spine, and needs no ready. The collector grants
one engine with a finished row at a time, round robin, and turns its 32-bit
unload beats into 64-bit output beats. Since the engine registers
``ul_ready``, the collector keeps a skid buffer as deep as the round trip.
The AHB-Lite slave holds the configuration and status registers in the ``hclk``
domain.

The data ports are registered at the pins, because the input paths missed the
500 ps input budget at the slow corner by 15.8 ps in the top's sign-off run,
through about ten levels of logic after ``in_valid``. The ingress takes every
input into a port register through one gate at most, and drives ``in_ready``
from a register whose next value depends on no input port. Row framing, the
retry mask and the credit check act on the registered beat, and the dispatcher
places a row in the same cycle that the ingress claims its slot, so a beat is
on the load bus two cycles after it transfers. A first beat that arrives just
after a row closes while no engine holds a credit waits in the port register.
The ready logic lets that happen only while ``in_ready`` is already low, so no
skid register is needed. In the collector a pop moves the read pointer and the
count one cycle later, so ``out_ready`` reaches only the output register and
two control flags, and every ``out_`` output comes from a register.

7 Clocks, Resets and Modes
==========================

The clocks and modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Core clock port
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``hclk``
     - Fabric clock port, asynchronous to ``clk``
     - 400 MHz in ``func``, 100 MHz in ``shift``
   * - ``func``
     - Mode
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - Mode
     - ``scan_mode`` = 1, ``scan_en`` = 1

``rst_n`` is asserted asynchronously and released through a two-stage
synchroniser in the ``clk`` domain. ``hresetn`` is released synchronously to
``hclk`` by the AHB rules, so it serves directly as the synchronous reset of the
``hclk`` domain. The core reset reaches each engine as a registered synchronous
``rst_n``, and the engines use synchronous resets only, since no ASAP7 scan flop
has an asynchronous reset. The effect of each reset alone is given in the
interface datasheet, Section 6.

Configuration crosses from ``hclk`` to ``clk`` by a request and acknowledge
handshake that loads a core shadow register, and the status counters return by
the same kind of handshake. Every crossing path is bounded to 1.0 ns. In
``shift`` mode the reset synchroniser and the register-bank clock gates are
bypassed by ``scan_mode`` and ``scan_en``. The SRAM clock gates are not
(Section 10.3).

The word that crosses (the configuration and clear bit from the ``hclk`` side,
the counter snapshot from the core) stands in a holding register that neither
reset clears. It is loaded only when no request is outstanding, and the other
side loads it only after its synchronised request or acknowledge, when it has
been stable for two of that side's clock edges. Assertions in both crossing
modules check this in every simulation. ``hresetn`` clears both request
toggles, so that no handshake register is unknown after reset. Because that
can withdraw a request that the core is taking, neither crossing sends for 8
``hclk`` cycles after ``hresetn``, which cover the round trip through both
synchronisers while ``clk`` is at least as fast as ``hclk`` (true in ``func``
and ``shift``). A load in that time takes the complete word held before the
reset. The acknowledge toggles follow their synchronised requests in every
state, the core reset included, so a core reset alone changes no toggle. At
power-on ``rst_n`` must stay asserted for at least 2 ``clk`` cycles after the
first ``hclk`` edge with ``hresetn`` low, so that the core never loads the
uninitialised holding register.

8 Scan
======

Every flip-flop except those of the synchronisers is a scan flop. Each engine
has 4 chains and the shared logic has 4, and all 4 ENGINES + 4 chains reach top
ports. The chains are stitched by location after placement, and no chain ends
on a synchroniser's first stage. ASAP7 scan flops have only an inverted output,
so a chain inverts at every flop. Shift runs at 100 MHz with half the period as
port budget.

9 Floorplan
===========

9.1 Engine
----------

The engine floorplan is judged by a cut count before it is placed. Along every
horizontal and vertical cut through the lane logic, the nets that must cross
(butterfly stages, SRAM buses, load and unload paths) stay below 85% of the
usable tracks on M2 to M6, with straps and the router's layer adjustments taken
off. A tall engine with all four APP SRAMs stacked on one edge fails this at
mid-height, so the engine is lower and wider.

The plan's first candidate, about 150 um wide and 120 um tall with two APP
SRAMs stacked on each of the west and east edges, did not hold the cells, and a
170 x 120 um version overflowed at global route because the lower APP memories'
pin edges faced the backs of V2C and minima 4 um away (``runs/``, record 002).
The chosen floorplan is 152.7 um wide and 144.7 um tall. Three SRAMs stand on
each of the west and east edges (the APP memories above, V2C on the west and
minima on the east below them), all with their pins facing the lanes in the
centre and flipped so that lane 0's bits lie at the north end of every pin
edge. Stacked SRAMs stand 22 and 23 M4 tracks apart, since an abutting
obstruction broke the spacing of the M4 access to the top pin of the SRAM below
it (record 006). The two sign memories stand back to back at the south centre.
All ports lie on the north edge, which faces the top's spine.

The outline was fixed at RTL freeze (Section 13) from the final revision's
estimated cell area, as derived below with areas in um2. The core lies 1.08 um
inside the die on every side.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Source
   * - Base standard-cell area, routed, without taps and fill
     - 5,141
     - run 23
   * - Final revision's estimate, base plus 8% of engine logic
     - 5,552
     - requirement 6
   * - Core less macros at 48%
     - 11,567
     - 5,552 / 0.48
   * - Macro area (six 64x256 and two 128x64 SRAMs)
     - 9,898
     -
   * - Core at 48%
     - 21,465
     -
   * - Core height, three stacked SRAMs and their gaps
     - 142.56 um
     - 528 rows
   * - Core width, rounded up to whole sites
     - 150.55 um
     - 2,788 sites
   * - Die
     - 152.71 x 144.72 = 22,101
     - aspect 1.06

The height cannot shrink, because the three stacked SRAMs and their gaps fill
the 142.56 um core. In this outline the final revision's estimate fills 48.0%
of the core less the macros. As routed, the base fills 46.1% (run 30) and the
final revision 46.3% (run 35): the hold delay cells grew the base by about
190 um2 over the estimate, and the weak-flag logic added only 25 um2. The
8-bit APP of Section 3.2 raised both inside the frozen outline: in release 1.7
the base fills 46.7% (run 137) and the final revision 48.4% (run 139).

The cut count is kept as a figure for arranging the macros and lanes. At
152.7 um its worst cut, across the lanes at mid-height, needs 91.9% of the
usable tracks, against 84.8% at the earlier 157.6 um width and the 85% guide.
The guide is not a reason to widen the outline past the specified utilization,
so global and detailed route decide (record 008).

9.2 Top
-------

The engines are placed in two rows, engine e in column e / 2 from the west,
with the even engines in the upper row, as the spine's register stages assume.
The upper row is mirrored about the x axis, so that every engine's port edge
faces a central spine about 24 um tall that holds the shared logic. The
dispatcher lies at the spine's west end beside the ingress pins, the collector
at its east end beside the output pins, and the AHB block and crossings at its
centre. Plain channels between engine columns and at the die edge are 6.05 um,
within the 10 um allowed. With 8 engines the rows hold four each, with 7 the
lower row holds three and the collector takes the free place at its east end,
and with 6 each row holds three.

The die follows the engine outline. With 6 engines it is
3 x 152.7 + 4 x 6.05 = 482.3 um wide and 2 x 144.7 + 24 + 2 x 6.2 = 325.9 um
tall. The channels between engine columns hold rows 4 um wide, so that nets
from the north edge to the spine get repeaters on their way. In both
revisions' tops, the routed design's ECO spaces repeaters at most 120 um apart
along every long net whose far loads, or whose output port, see more than
250 ps of slew, on a path through the channels and the spine whose repeater
points lie in rows (records 012 and 013). The top's SDC holds every pin to the
320 ps slew limit, the engines' input pins and the ports included, which the
engine's views and the port budgets leave without one.

Every port of the top has a buffer of its own, held at its pin through global
placement and then legalised at the nearest free site, so that the wire that
the external driver or load sees stays short and the buffer drives the wire to
the spine. Placed freely, the buffers of the AHB data ports followed their
loads to the spine, 150 um from their north pins, where the gated register
banks leave each ``hwdata`` bit three loads, and the ports' own wires read up
to 720 ps of slew (run 122).

``clk`` enters at the north edge over the channel nearest its centre, runs down
that channel to the spine, and then along it to each engine's clock pin at the
middle of its port edge. The registers' branch of the tree starts beside the
pin, and the engines' branch at a root buffer in the spine. In the final
revision the port's wire to that root buffer, 243 um, carries two repeaters in
the channel (record 012). Each engine column's scan chain ends stand on the
north edge above that column.

9.3 Spare Cells
---------------

Both levels carry clusters of spare cells, so that a later logic change can be
made in metal and via layers alone. The clusters are placed after global
placement, before the scan chains are stitched, and detailed placement
legalises them with the other cells. Every spare is named with the prefix
``spare_`` and the number of its cluster (``spare_7_nand_0``). Each cluster
contains the cells below, 7.1 um of row or 1.9 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Inputs
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - tied high
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - tied low
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - tied low
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - tied low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - tied high
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - tied low
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - tied low
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - tied high
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``D``, ``SI`` and ``SE`` tied low, ``CLK`` on ``clk``
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - drive 19 and 12 inputs of their own cluster

All outputs are open. The combinational spares, the ties and the two tie nets
are marked dont_touch, so that no repair, buffer removal or ECO of the flow
resizes or removes them. Their supply pins are connected first, since
``global_connect`` passes over a dont_touch cell. The flops are of the chains' scan type but stay off
the chains: the stitch skips the prefix, and the scan shift check passes over
a prefixed flop only while its ``D``, ``SI`` and ``SE`` are tied.

The spare flops' clock pins are joined to ``clk`` before the clock tree is
built, so the tree drives them as any register, and a flop taken by a change is
already clocked and balanced. A flop with its clock pin tied was tried on the
routed base engine first. Sign-off's timing checks (slack, clocks, electrical,
sdc and constrained) passed it and counted no register without a clock, but
``check_setup -no_clock``, which every stage of the flow and the flat timing
check run, reports it as an unclocked register and stops. The flops carry no
dont_touch, because the tree builder stops at a dont_touch flop (ODB-0370).

No point of a row in the logic area may lie farther than 20 um from a cluster.
The grid is planned 2 um closer, at 18 um, which leaves room for legalisation.
A cluster at the centre of each cell of an nx by ny grid over the rows' extent
(w by h) reaches the cell's corners when (w / 2nx)^2 + (h / 2ny)^2 <= 18^2. The
flow takes the smallest such grid whose clusters, moved into the nearest row
where a macro covers a centre, still reach every point sampled at 1 um along
each row. The logic areas follow from the floorplan settings, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Level
     - Logic area
     - Grid
   * - Engine
     - Every row of the core, that is the lanes between the SRAM columns,
       80.0 x 142.6 um less the sign memories
     - 4 x 5 at 20.0 x 28.5 um, 20 clusters (3 x 6 leaves rows beside the
       sign memories out of reach)
   * - Top, spine
     - The rows between the engine rows, 470.2 x 24.0 um
     - 18 x 1 at 26.1 um
   * - Top, channel ends
     - The rows of each channel between engine columns within 20 um of the
       core edge, where the north pins' port logic stands
     - one cluster at each of the 4 ends

The top thus carries 22 clusters (42.4 um2) and each engine 20 (38.5 um2, 0.7%
of the engine's other cells). The channels' middles hold only repeaters and
are left without spares.

A metal-only change takes a spare from the nearest cluster and leaves every
instance where it stands. In a session on the final database it runs
``global_route -start_incremental``, clears dont_touch on the spare and its tie
net (a dont_touch net neither takes nor gives up a pin, ODB-0373 and ODB-0372),
disconnects the spare's
inputs from the tie, connects its inputs and output to the changed nets, runs
``odb::dbWire_destroy`` on each net whose pins changed, and then
``global_route -end_incremental`` and ``detailed_route``. A spare flop that
joins a scan chain takes its ``SI`` from the chain and drives the next ``SI``
from ``QN``.

``make targets`` counts each level's clusters, which must all hold the same
cells, reports the spare area on a line of its own and judges utilization
without it. It measures the spread on a 1 um grid over the rows of the spare
regions and fails a level without spares or with a point farther than 22 um
(20 um and 2 um for legalisation) from a cluster.

10 Power
========

VDD and VSS form one domain. The engine grid uses M1 and M2 rails and M5 and M6
straps, with its pins on M6. The top adds M7 straps that land on the engine
pins and an M8 and M9 mesh fed from bumps on M9 at a 40 um pitch for each rail,
which are given to sign-off as the power sources.

The static drop limit of 3% is shared as 0.5% in the engine and 2.5% at the
top, since the top's mesh carries the whole die's current. The drop is judged
at the typical corner's 0.70 V, so the engine may lose 3.5 mV and the top
17.5 mV. The two drops add, and their sum is held within 3%.

10.1 Engine Grid
----------------

The engine's currents at 0.70 V are listed below. The macro figures are the
specification's, and the logic figure is the placed engine's power at the
typical corner with an activity of 0.1 (the placement of run 25). Sign-off of
run 30 reads 77.5 mW in all at its workload's activity, macros included.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Power
     - Current
     - Area it is drawn over
   * - 64x256 SRAM, each of six
     - 4 mW
     - 5.7 mA
     - 33.3 x 46.8 um, 2.6 W/mm2
   * - 128x64 two-port SRAM, each of two
     - 3 mW
     - 4.3 mA
     - 8.4 x 33.6 um, 10.7 W/mm2
   * - Logic
     - 10.6 mW
     - 15 mA
     - about 11,600 um2, 0.9 W/mm2

A macro's current enters through its M4 supply rails, which run across its
width at a 0.77 um pitch for each net, and reaches them through vias from the
M5 straps above. With the core grid's 0.12 um M5 straps at a 5.4 um pitch, one
or two straps of each net cross a sign memory, so its 4.3 mA flows through few
vias and along up to 4 um of each 0.1 um M4 rail. That grid read 0.854% (VDD)
and 0.902% (VSS) at ``u_sign1`` in sign-off, and the same probe at placement
reads 6.0 mV and 6.3 mV there (record 008).

The grid over the memories is therefore set by their current density. The
sign memories get M5 straps of 0.312 um at a 1.2 um pitch for each net, so
that seven straps of each net cross every rail and no current runs more than
0.6 um along M4. The 64x256 SRAMs, at a quarter of that density, get 0.216 um
straps at a 2.7 um pitch. Both join the 0.288 um M6 straps, the engine's
supply pins, at every crossing. The logic keeps the core grid (M1 and M2 rails,
0.12 um M5 straps at a 2.7 um pitch and 0.288 um M6 straps at 5.4 um), which
reads about 1.3 mV at its worst cells. The placement probe then reads 0.95 mV
(VDD) and 1.14 mV (VSS) at the sign memories and 0.6 mV at the SRAMs, within
the engine's 3.5 mV.

A cell's rails reach an M5 strap within 1.35 um, except where a macro's halo
cuts a row. Such a row can end up to one strap pitch past its last strap, and
its rails then feed that end from one side only. The clock tree's BUFx12 are
the largest steady loads among the cells, and two of them at one such end
beside ``u_sign0`` read 3.79 mV on VSS (0.54%, run 91). Every tree buffer
nearer than 2.7 um to a row end inside the core is therefore moved inward by
that distance before the tree is legalised.

10.2 Top Grid and the Sum
-------------------------

The top carries the whole die's 473 mW (sign-off of run 43, six engines at
77.5 mW and the shared logic), 0.68 A at 0.70 V, from bumps at a 40 um pitch
for each rail through the M9, M8 and M7 mesh to the engines' M6 pins. The two
rails' M8 straps stand 20 um apart, and each rail's bumps lie over crossings
of its own M8 and M9 straps (8 bumps on each VDD strap, 7 on each VSS strap,
``signoff/ldec_top.bumps.toml``). The top's M5 straps repeat every 2.7 um, so
that each channel between engine columns holds both rails.

The engine's abstract gives each M6 supply strap as segments one M7 pitch
long, so that an analysis which draws a block's current at the centres of its
pin shapes spreads it over the engine as the engine's cells draw it; the
metal is the same.

Sign-off of run 43 reads 1.31% (VDD, 9.2 mV) and 1.72% (VSS, 12.0 mV) at the
top, both at the engines' supply nodes, within the top's 2.5%. The engine's
own drop is 0.46% (VDD) and 0.39% (VSS) in its sign-off run, so the two add to
at most 2.18%, within the 3% (record 011).

10.3 Workload Power and Clock Gates
-----------------------------------

The workload keeps every engine decoding at 8 iterations. The kit's SRAM views
charge 1.345 pJ for each rising and each falling clock edge, whether the macro
is enabled or not, so an SRAM clock pin that runs in every cycle costs 2.69 mW
at 1 GHz. The engine's ten clock pins (six single-port macros and two per
two-port macro) cost 26.9 mW that way, and by the schedule of Section 5 they
are used in 12,456 of the 34,590 pin-cycles of a row. Sign-off adds the
specification's fixed allowance of 4 mW for each single-port and 3 mW for each
two-port macro (30 mW an engine), which no design change moves.

Each SRAM wrapper therefore places a clock gate in front of each macro clock
pin, one in the single-port wrapper and one on each port of the two-port
wrapper. The gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Gate
     - Cell
     - Enable
   * - ``u_app0`` to ``u_app3``
     - ICGx8DC
     - decode access of the slot in the next cycle, its unload reads in the
       next cycle (a superset that leaves out the queue's space), or a beat on
       ``ld_valid`` while the slot takes the load role in the next cycle
   * - ``u_v2c``
     - ICGx8DC
     - scan 1 or scan 2 in stage 1
   * - ``u_minima``
     - ICGx8DC
     - the minima write or read steps of the next cycle
   * - ``u_sign0``, ``u_sign1`` read
     - ICGx8DC
     - the sign read of the next cycle
   * - ``u_sign0``, ``u_sign1`` write
     - ICGx8DC
     - scan 1 of the matching parity in stage 2

Each enable is formed a cycle ahead, mostly from the sequencer, and loaded into
a register that stands beside its gate, so that the gate's enable setup (about
120 ps at SS) is met from a short path. The next-cycle enables leave out the
row's finish, so a gate may open for one idle cycle at the end of a row, but
it never misses an access. The macro's own enable pins are unchanged. On the
locked workload the gates are open in 35.1% of the pin-cycles.

The gate is the strong ICGx8DC, placed in the row beside the macro's clock pin
with its enable register next to it, because the 25 fF clock pin must see at
most 60 ps of slew at TT, which an ICGx1 (about 250 ps) or ICGx5 cannot give.
The clock tree hangs each gate on a BUFx12 of its own, two levels above the
nearest leaf, so that each macro clock pin arrives no later after the
registers' mean than in release 1.3, at SS and FF. A later macro clock would
add hold delay on the SRAMs' inputs.

The SRAMs hold no scan state, so the test enable of the SRAM gates is tied
low. In ``shift`` mode their enable registers shift with their chains, and a
gate may then pass random clock edges with random macro enables, which touches
only the macro's contents.

The register banks keep the gates of the same kind (``ldec_clock_gate``
around ICGx1, test enable on ``scan_en``). The datapath gate stops the slices,
permuters and write-back while an engine is idle, and the old-state gate loads
the check node state. Banks of 16 bits or more with one enable are gated
instead of taking a multiplexer on each flop: in the engine the row tags, the
unload queue words and the unload's column registers, and at the top the
collector's half beat, row tag and skid buffer entries, the five status
counters and both sides of the counter snapshot. A bank with a synchronous
reset is enabled by its load condition or the reset, so that a reset with the
load condition low still clears it. The port registers of the engine and of
the top stay on the ungated clocks, since their skew is judged against each
other. The slices' minima and index registers load on a data-dependent
condition of at most 10 bits each and keep their multiplexers. No stage is
added on the write path to the APP memories, so the cycle counts of Section 5
stand.

At the top, the tree builder would take each bank gate, with the subtree
behind it, for a macro whose insertion delay the register tree must meet, and
it added four levels to every ungated register: the registers' mean rose from
700.9 to 842.0 ps at SS, and after the ECO the output port registers stood
154 ps before the mean, 48.7 ps short of setup from ``out_ready`` (run 108,
record 018). The top's clock tree stage therefore takes the bank gates off
their clock before the tree is built, and hangs their registers on the clock
port's net in their place, so that the builder sees the same sinks as in an
ungated design. Once the tree is built, the registers go back behind their
gates and the tree buffers left without a load are taken out. Each gate then
gets a trunk buffer and
a leaf buffer for each group of at most 12 of its registers, and its own tree
buffer, which climbs from the parent of the nearest leaf until the gate's
registers arrive no later than the other registers' mean at SS; the nearer of
the last two levels stays. The hclk tree is two levels deep, so the snapshot's
gate may climb to the hclk port's net, always through its own buffer.

The workload power of each level, with the run that measured it, is in the
README's table and in record 018. Release 1.4 (runs 109 to 112) reads 59.2 mW
for the base engine and 60.1 mW for the final engine against the goal of
62.0 mW, and 363.0 and 368.4 mW for the tops against 380.0 mW; the ten SRAM
clock pins of an engine draw 9.43 mW there, against 26.90 mW ungated.
Sign-off's power leaves the SRAMs' bus inputs out (0.013 pJ for each toggle
of an address, data or mask bit in the kit's views): reckoned from its own
activity they add 4.83 mW to the base engine and 4.87 mW to the final engine
(record 019), which takes both levels over their goals. ``make power-inputs``
holds the sums to the goals. The buses are driven in every cycle, idle or
not. Holding them at zero while the port is idle, by an AND with the port's
enable register, failed in detailed placement and cost the APP write data
95 ps of a path left at +0.3 ps (run 132, record 020), so the buses stay
ungated.

After the ECO a power recovery stage (``recover.tcl``) moves logic cells to
slower threshold flavours where timing allows. The flavours share a layout and
pins, so no wire moves, and in the kit's typical views a slower flavour
switches with less internal power: a BUFx2 takes 0.27 pJ a transition in RVT,
0.33 pJ in LVT and 0.50 pJ in SLVT, averaged over its tables. Each round moves
the cells whose setup slack at SS lies over the round's threshold (200 ps down
to 20 ps) one flavour slower, and takes back every change on a path left under
10 ps of setup at SS or 5 ps of hold at SS or FF, or on a net whose slew passes
94% of the limit. Clock-tree cells and spares keep their flavour. Only the
final engine sets the stage, since the 8-bit APP took it over its goal (62.27
mW in release 1.7); in release 1.8 the stage changed 8,680 of its cells and
sign-off read 61.89 mW (record 023). The base engine meets its goal as built,
and each top's power follows its engines'.

11 Timing Budgets
=================

Setup is closed at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, and hold
at SS and FF with 10 ps. The SRAM views are typical only and carry a 10%
derate, so their 218 ps access is budgeted as 240 ps. Their 50 ps hold on about
1,900 inputs per engine is met with ASAP7 delay cells, and their clock pins hang
on the register tree rather than on a separate macro tree.

The port budgets are listed below. Engine budgets are set by the project from
the spine's registers, which drive and capture every engine port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - Top ``in_``, ``out_``, scan in ``func``
     - ``clk``
     - 500 ps
     - 400 ps
   * - Top AHB-Lite
     - ``hclk``
     - 1,250 ps
     - 1,100 ps
   * - Top, every port in ``shift``
     - all
     - 50% of the period
     - 50% of the period
   * - Engine, every port in ``func``
     - ``clk``
     - 400 ps
     - 400 ps

Flip-flops and the clock tree use RVT, and LVT and SLVT serve critical paths,
with SLVT at most 32% of each level's cells.

11.1 Engine Port Loads and Slew
-------------------------------

Both engine modes hold every pin of the engine to the 320 ps slew limit, as the
top's do. Every input is driven by a BUFx4 in the engine's constraints. The
engine's clock pin is driven at the top by a BUFx12 of the clock tree, which is
stronger than sign-off accepts for a port's stand-in driver, so it keeps the
BUFx4.

Each output is driven by a buffer of its own, which is held at its pin through
global placement and then legalised at the nearest free site. The ``ul_tag``,
``st_busy`` and ``scan_out`` pins lie above the north-east APP memory, so their
buffers stand at the memory's west edge, up to 35 um from their pins (run 91). The
net that the top's budget applies to therefore starts at the engine's edge, and
the register behind it takes the longer wire at a far smaller load.

Each output's load is a budget that the top must keep. It was taken from the
extracted nets of the six engines in the base and final tops of runs 71 and 72
(the flow of release 1.1 with its ECO at 4 threads, whose own parasitics were
not kept), as the worst net of each port group, with a quarter added for the
nets that a later top run changes and the sum rounded up to 5 fF. The budgets
are listed below. ``make engine-loads`` compares each engine output's net in the
top's sign-off parasitics with its budget.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Outputs
     - Worst net (fF)
     - Worst copy
     - Budget (fF)
   * - ``ul_tag``
     - 36.3
     - final, engine 3
     - 50
   * - ``scan_out``
     - 35.3
     - final, engine 5
     - 45
   * - ``ul_data``
     - 24.5
     - base, engine 3
     - 35
   * - ``ul_last``
     - 20.1
     - base, engine 2
     - 30
   * - ``ld_credit``
     - 19.0
     - base, engine 4
     - 25
   * - ``ul_req``
     - 18.2
     - base, engine 5
     - 25
   * - ``st_busy``
     - 14.4
     - base, engine 0
     - 20
   * - ``ul_valid``
     - 14.4
     - final, engine 0
     - 20
   * - ``ul_side``
     - 8.4
     - base, engine 5
     - 15
   * - ``ul_pass``
     - 6.9
     - final, engine 4
     - 10

The top's ECO holds the engine outputs to these budgets. It measures each
engine output's extracted net (wire and pins, at SS) on the routed database,
and a net over 90% of its budget gets a buffer at the engine's pin, which then
drives the rest of the net, where the path keeps 30 ps of setup slack above the
ECO's margin. The base top of release run 96 had no such step, and engine 3's
``ul_pass`` read 11.29 fF there: its first load was a buffer that placement had
set 44 um from the pin.

Hold across an engine's edge reads worse in flat timing than through the
engine's view: a path from the spine into engine 0's ``ld_llr[100]`` read
+2.5 ps at FF through the view and -2.7 ps flat (release run 96). The top's ECO
therefore gives every endpoint whose worst path starts or ends at an engine pin
10 ps of hold margin above its own 5 ps, and ``make flat-timing`` judges the
result. In release run 102 the ECO buffered that one ``ul_pass`` net, every
engine output stood within its budget (the largest share ``st_busy``, 15.44 of
20 fF), and flat timing read +4.9 ps of hold at FF.

12 Final Revision
=================

In the final revision the unload marks every bit whose APP value is weak, that
is at most the row's ``threshold`` in magnitude, as it reads the row's words.
The engine keeps each slot's threshold, latched when the row starts decoding,
so a row leaves with its own threshold while the next one decodes. The APP
value of a bit is that of its last write, and every block column is written in
every iteration, so the flags are those of the last iteration executed. The
unload ORs the eight flags of each byte onto ``ul_side``, the collector carries
them to ``out_side``, and ``FLAGGED_BYTES`` counts the flagged bytes that leave
the top. The base revision already carries these ports, the OR, the counter
and the register, and its unload reads every flag as 0.

The two revisions differ as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Base revision
     - Final revision
   * - Weak flag of a bit
     - 0
     - 1 when ``threshold`` is not 0 and abs(L) <= ``threshold``
   * - ``ul_side``, ``out_side``
     - 0
     - OR of the weak flags of each byte
   * - ``FLAGGED_BYTES``
     - 0
     - Bytes that leave with their ``out_side`` bit set
   * - ``ID`` revision field
     - 0x01
     - 0x02

The comparison includes equality so that threshold 63 reaches the magnitude at
which a masked lane loads, and it excludes threshold 0 so that 0 turns the
flags off instead of flagging every byte that holds a zero APP value. Threshold
0 therefore flags no byte. A bit can end anywhere up to 127, so no threshold
flags every byte by itself. ``threshold`` resets to 12 in both revisions and is
latched with ``max_iter`` and ``early_stop`` when a row starts decoding.

The flags do not depend on the stop rule or on the pass result. A row that
stops early carries the flags of the iteration that stopped it, and a row that
fails at the iteration limit carries those of its last iteration, with
``out_pass`` low. The interface datasheet (Sections 2, 5.2 and 7) gives the
port and register rules, including reads of ``FLAGGED_BYTES`` while it counts.

The RTL change is a patch in ``eco/`` that make applies to a copy of the
sources. The same patch carries the reference model's comparison and its unit
tests, and the vector sets of the final revision are written in the copy by
``model/gen_vectors.py``. With ``+final`` the testbenches check the side bits
and the revision field, and ``+cases`` points them at the copy's vector sets.
The final sign-off configurations hold ports, pins, pin order and outline to
the base revision's final layout.

13 RTL Freeze and Status
========================

The RTL of both levels is frozen at commit 4f2a478. From then on an RTL change
needs a reason from a report, a review or a failing test. The last changes
before the freeze came from the second review of the plan (DR-15, the
crossings' reset) and from the four-state check (``out_pass`` reset). The runs
to the routed engine called for no other change: the engine's setup closes by
threshold swaps on the routed database (record 006), and the broadcast of the
rotation amount into 256 multiplexers per permuter, its worst path, stays as it
is. The engine outline was fixed at the freeze (Section 9.1). The power goals
of release 1.4 changed the RTL once more, for the clock gates of Section 10.3,
with the faults of the design review's fourth round, and the repairs of
DR5-1 and DR5-2 (Section 3.2 and the status crossing) changed it again for
release 1.7.

The RTL matches the reference model bit for bit on every vector set, and
``ENGINES`` is 6 (``runs/``, record 001). The README holds the current table of
targets against measured results, each with its run and commit.
