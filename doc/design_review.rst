.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

===============================
Mirpur-LDEC Design Review Table
===============================

1 Scope
=======

The architecture was reviewed before design work by working concrete cases
through it in normal operation, at limits and mode changes, and against its
budgets. Every fault below was shown with a failing case, and the plan was
changed as stated. The last column names the test or run that covers the fix.
Test names are bench runs (``+test=NAME``) of ``tb/ldec_engine_tb.sv`` (engine)
and ``tb/ldec_top_tb.sv`` (top), model tests in ``model/test_model.py``, and
flow runs recorded in ``runs/``.

2 Faults
========

The faults are listed in the order they were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Weight-2 circulant with L = -55, R0 = +30, R'0 = +30, R1 = -21,
       R'1 = +24. The combined update gives -55 + 0 + 45 = -10 (bit 1), but a
       Q0 of -85 stored saturated to -63 gave +12 (bit 0).
     - high
     - The V2C memory keeps the APP word as scan 1 read it, in column order.
       Scan 2 sends D0 and D1 through the inverse permuters and writes
       sat(L + D0 + D1), with one saturation at the end.
     - Model test ``test_dr1_combined_update``; engine runs on the
       ``saturate`` set, bit-exact against the model.
   * - DR-2
     - Q0 + R'0 spans -110 to +110 and fills the 8-bit lane, so the old hard
       decision needed a ninth lane bit or a 7-bit saturation that gave 23
       where the update gives 50.
     - medium
     - The old hard decision is the sign of the L held in the V2C word, which
       is already in column order.
     - Engine runs on rows that stop early, with the iteration count taken
       from the latency window and compared with the model.
   * - DR-3
     - At cfg_max_iter = 8 a row whose last wrong bit flips in iteration 8 is
       a codeword but left with pass low. With early stop disabled no row
       could pass, and at cfg_max_iter = 1 a corrected row failed.
     - medium
     - Pass comes from the syndrome of the final hard decisions, formed by one
       read pass over the unload slot with four 32-bit rotators and 256 row
       parities.
     - Engine and top runs on the ``one_iter`` set (max_iter 1, early stop
       off, every row passes); ``full8`` runs with early stop off.
   * - DR-4
     - The collector takes beat 0 in cycle t; the engine sees ready in t+1 and
       offers beat 0 again, or advances on a stale ready and loses a beat
       when out_ready drops. Rows arrive with 65 or 63 beats.
     - medium
     - ul_ready has a fixed one-cycle latency, the engine sends only after a
       ready seen in the previous cycle, and the collector keeps a skid buffer
       as deep as the round trip.
     - Top run with out_ready toggled at random; engine run with ul_ready
       toggled at random, both counting beats and checking data.
   * - DR-5
     - The first row after reset read three never-written minima words, so
       every Q was unknown, and later rows subtracted the previous row's
       messages where the algorithm starts R at zero.
     - medium
     - In iteration 0 every R_old is zero, and the minima and old signs are
       not read.
     - First row after reset and back-to-back rows compared with the model;
       the four-state simulation after reset.
   * - DR-6
     - rst_n pulses after beat 30 of a row. The source resumes with beat 31,
       the ingress counts 64 beats from there, and every later row is shifted
       and fails, on retry too.
     - high
     - in_first marks beat 0. After a core reset, and after a row cut short by
       an early in_first, beats are dropped until the next in_first, and the
       cut row is counted.
     - Top run with a core reset in mid-row and the source resuming mid-row;
       top run with an early in_first counted in ROWS_CUT.
   * - DR-7
     - hresetn rises after hclk edge E0 and the master issues a NONSEQ write
       at E1. A two-stage reset synchroniser still held the slave in reset,
       hreadyout was 1, and the write completed without effect.
     - high
     - hresetn is released synchronously by the AHB rules and serves directly
       as the synchronous reset of the hclk domain.
     - Top run with a write and read-back in the first cycle after hresetn
       rises.
   * - DR-8
     - cfg_max_iter = 3 is written, then rst_n alone resets the core shadow
       to its default while hrdata still reads 3. In the final revision an
       AHB reset cleared the hclk copy of the flagged-byte count while the
       core kept it.
     - medium
     - After its reset the core requests the configuration again and holds
       in_ready low until it has arrived. Counters live in the core domain and
       are cleared by a core reset or by a clear carried across.
     - Top runs of each reset alone in mid-traffic, checking the iteration
       limit in force and the counters read afterwards.
   * - DR-9
     - At 27,000 cells an engine gave 228,000 cells for 8 engines and 201,000
       for 7, so the rule picked 7 engines, leaving an empty place in the rows
       and four constant scan outputs. It also compared a synthesis count with
       a target given as placed.
     - medium
     - The count is of placed standard cells with the SRAM hold buffers, the
       floorplans for 6 and 7 engines are stated, and the top has
       4 x ENGINES + 4 scan chains.
     - Trial placement cell count and the ENGINES decision in ``runs/``.
   * - DR-10
     - At y = 106 um in a 100 x 190 um engine about 2,430 nets cross about
       2,035 usable M3 and M5 tracks (120%). At 48% utilization the outline
       shrank to 90 um wide, beyond the 2:1 aspect limit.
     - high
     - Every cut through the lane area stays below 85% of the usable tracks.
       The engine is lower and wider (about 150 x 120 um), with two APP SRAMs
       stacked on each of the west and east edges, and candidates are compared
       at global route.
     - Cut count and global-route overflow of the engine candidates in
       ``runs/``.
   * - DR-11
     - SRAMs alone give 1.58 W/mm2 in an engine and about 2.2 W/mm2 with
       logic. The top read about 2.2% of drop against a 2% share while the
       engine used about 0.2% of its 1%.
     - medium
     - The 3% static drop is shared as 0.5% in the engine and 2.5% at the
       top, with each bump given to sign-off as its pad area on the straps.
     - The ``ir`` check of the sign-off run at both levels.

   * - DR-12
     - Found by the reference model after the plan was fixed. A noiseless
       codeword at full scale, early stop disabled: after iteration 0 every
       APP is 63 and every R is 47. In iteration 1, Q = 16, R' = 12, and a
       weight-2 column adds two deltas of -35, so 63 - 70 = -7 flips a correct
       bit. The row passed after one iteration and failed after two.
     - high
     - Q saturates at 6 bits (-31 to 31), as the reference document's 6-bit R
       value implies. R is then at most 23, a saturated APP gives Q = 31 and
       R' = 23, and the state is stable. The minima shrink to 5 bits and the
       deltas to -46 to 46.
     - Model test ``test_dr12_saturated_codeword_holds_without_stop``; engine
       and top runs on the ``full8`` set (early stop off, all 24 rows pass) and
       the ``saturate`` set.

   * - DR-13
     - A second review of the plan. A retry of the all-zero codeword with every
       bit masked to +63 except one wrong bit of LLR -1 in a column outside
       layer 0. With the plan's 7-bit Q, layer 0 in iteration 1 forms Q = 16,
       R' = 12 and D = -35, and the bits of its eight weight-2 circulants fall
       to 63 - 70 = -7.
     - high
     - Already fixed by DR-12. With Q held to 6 bits, R is at most 23, a bit
       at +63 gives Q = 31 and R' = 23 in every later iteration, and D is 0.
     - Model tests ``test_masked_retry_with_weak_wrong_bit_holds`` and
       ``test_masked_rows_keep_correct_bits_strong``; the ``masked`` set in the
       engine run ``saturate`` and the top run ``retry`` (early stop off,
       bit-exact against the model).
   * - DR-14
     - A second review of the plan. A row cut short by an early ``in_first``
       spends an APP slot credit that never returns if its successor takes a
       credit of another engine. Four cuts disable an engine, and 4 x ENGINES
       cuts hold ``in_ready`` low until reset. The plan also left open whether
       the early ``in_first`` beat starts a row.
     - high
     - The early ``in_first`` beat starts the new row, which goes to the cut
       row's engine without a credit, and its ``ld_first`` restarts the partly
       filled slot (interface datasheet, Sections 3 and 7.1).
     - Top run ``registers``: 4 x ENGINES + 8 consecutive cut rows, then full
       rows on every engine, checking ``ROWS_CUT``, every result and that
       ``in_ready`` is never held low longer than a row.
   * - DR-15
     - A second review of the plan. ``cfg_max_iter`` changes from 8 to 7 and
       ``hresetn`` is asserted while the request crosses. If the core samples
       the ``hclk`` registers as the reset returns them to their defaults, the
       shadow can load 0 or 15. A core reset during a status return tears the
       snapshot in the same way. Static timing and zero-delay simulation do
       not show it.
     - high
     - Each crossing sends from a holding register that neither reset clears,
       loaded only when no request is outstanding. ``hresetn`` clears the
       request toggle and then holds off the next send for 8 ``hclk`` cycles,
       which cover the round trip through both synchronisers.
     - Assertions ``held_word_stable`` and ``snapshot_stable`` in every
       simulation; top runs ``ahb_reset`` (``hresetn`` at offsets 0 to 12 of a
       ``CONFIG`` transfer) and ``core_reset`` (``rst_n`` at offsets 0 to 12 of
       a run of counter reads); the four-state check.

3 Second Review: Outline and Final Revision
===========================================

The plan's changes after the first routed runs (the engine outline at 48%, the
IR split, the clock entry and the final revision's implementation) were
reviewed in the same way. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR2-1
     - The routed base engine is 157.6 x 144.7 = 22,804 um2, over the
       specification's 22,110 um2 at 48%. A final revision built from it
       fails the outline, and one built at 152.7 um has a different die and
       different north pins (placed by fractions of the width), so the two
       revisions' DEFs differ.
     - high
     - The base is implemented again at 152.7 um at both levels and closed
       before the final revision starts from it.
     - Runs 25 and later at both levels (records 008 and 009), sign-off
       ``die_area_um2``.
   * - DR2-2
     - The final revision cannot reuse the base's floorplan database. It holds
       the base netlist, the fixed macros with their blockages, rows and taps,
       and the final netlist cannot be loaded into it. The supply pins exist
       only after the grid stage.
     - high
     - Floorplan and grid are built again on the final netlist from the
       base's outline, core and pin settings. The final configurations hold
       ports, pins, pin order and outline to the base's final layout in a
       ``[frozen]`` table.
     - The final configurations' ``frozen`` check.
   * - DR2-3
     - The IR split assumed an engine drop near 0.2%. The routed engine read
       0.854% (VDD) and 0.902% (VSS) at the sign memories, and with a top drop
       near 2.2% the sum is 3.1%, over 3%.
     - high
     - The engine grid over the memories is derived from their current
       (Section 10.1 of the specification) and widened in the base. The top's
       drop is recorded beside the engine's and their sum held within 3%.
     - Sign-off ``ir`` at both levels (record 008 for the engine grid; record
       011 for the top: 1.72% at the top, 2.18% with the engine's drop).
   * - DR2-4
     - With three engine columns the middle of the north edge lies over an
       engine, not over a channel, so ``clk`` cannot enter there.
     - low
     - ``clk`` enters over the channel nearest the centre, as built.
     - Top floorplan check (pin sides), sign-off ``clocks``.
   * - DR2-5
     - The evidence for the 152.7 um outline was weaker than it looked. The
       147.6 um candidate had abutted SRAMs and no clock nets and reached only
       global route, and the cut count at 152.7 um is near 88% (91.9% as
       built).
     - low
     - The new outline is taken through detailed routing before closure runs
       build on it.
     - Engine detailed route at 152.7 um (record 008).

4 Third Review: Engine Ports, Spare Cells and DRC Rows
======================================================

The plan's section on later releases (engine port limits, spare cells, power
recovery) and the work built on it after release 1.1 were reviewed by reading
the plan and the scripts. The figures in the failing cases are estimates from
the kit's cell sizes and the scripts, not runs. The faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR3-1
     - Spare flip-flops break the scan stitch or the scan-shift check. Added
       before the stitch, they join the chains, each with a tied clock as a
       domain of its own and a lockup latch. Added after it, they fail the
       scan-shift check, which rejects a scan flip-flop on no chain. A spare
       flip-flop kept from optimization also stopped the clock tree builder in
       an earlier design.
     - high
     - Spares carry one name prefix. The stitch skips them, and the scan-shift
       check passes over them only when their data and scan inputs are tied,
       with a bad case of its own. Only the combinational spares are kept from
       optimization.
     - ``make scan-shift``, ``make scan-shift-final`` and
       ``make test-scan-shift``.
   * - DR3-2
     - A spare budget of 1% fits neither the utilization bands nor the spread.
       The base engine reads 45.8% against 44 +- 2%, and 1% of its cells in
       clusters takes it to about 46.2%. At the top, 1% is about 8 clusters,
       while a 24 x 482 um spine needs at least 16 to keep every point within
       20 um.
     - high
     - Utilization is judged on the logic without the spares, whose area is
       reported on a line of its own, and the count follows a 20 um grid
       (about 20 clusters in the engine, about 16 along the spine and one at
       each channel end).
     - ``make targets`` and ``make targets-final``, with the bad cases of
       ``make test-targets``.
   * - DR3-3
     - The engine's port load and driver cannot simply copy the top. Each
       engine's clock pin is driven at the top by a clock buffer stronger than
       sign-off accepts for a port's stand-in, and in one ``make signoff`` the
       engines are signed off before the tops are rebuilt, so measured loads
       come from the previous top, whose port nets the release changes.
     - high
     - Loads are budgets (the worst measured net plus a margin), the clock pin
       keeps a stand-in driver within the limit with its reason, the port
       entries of the engine configurations are ordered so that the budgets
       bind, and a short check at the top compares each engine output's
       extracted net with its budget.
     - Engine sign-off ``electrical`` and ``sdc``; ``make engine-loads``,
       ``make engine-loads-final`` and ``make test-engine-loads``.
   * - DR3-4
     - A DRC seed loop that runs until every window is drawn does not end. The
       command draws windows weighted by their signal wiring with a small
       floor, so the engine's windows over the SRAM columns are drawn with
       about 1% chance each, and covering all 240 would take hundreds of runs.
     - high
     - A fixed number of further seeds for each level, chosen from the time
       one run takes. The record lists the windows that the runs drew and
       those never drawn, as unchecked.
     - The further ``--only drc`` runs of a release, read by
       ``checks/drc_coverage.py``.
   * - DR3-5
     - Tie cells for the revision field fail the four-state check. The
       revision is an RTL constant that synthesis folds into the read
       multiplexer, so a tie cell for each bit would have to be instantiated
       in the RTL, and the four-state check reads only the SRAM and clock-gate
       models and stops on an unknown module.
     - high
     - The revision field is left as it is. A later metal-only change uses
       the spares.
     - None. The item is dropped.

5 Fourth Review: Power Recovery
===============================

The plan for release 1.4 (SRAM clock gates and gated register banks, against
workload power goals of 62.0 mW for the engine and 380.0 mW for the top) was
reviewed by reading the plan, the kit's views and release 1.3's reports. The
figures in the failing cases are estimates from the kit's tables, not runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR4-1
     - A register-bank gate cannot drive an SRAM clock pin. With the macro's
       25 fF pin and about 3 fF of wire, ICGx1 gives about 246 ps of output
       slew at TT and 399 ps at SS, against the 60 ps clock-pin limit, so all
       ten gated pins of an engine fail. ICGx5 (55 ps at TT) leaves no room
       for wire.
     - serious
     - Each SRAM wrapper uses ICGx8DC (``ldec_clock_gate`` with ``STRONG``),
       placed by the floorplan beside the macro's clock pin. Its delay counts
       in the tree's arrival target.
     - The clocks and electrical checks of the engine's sign-off at both
       revisions (record 018).
   * - DR4-2
     - The gate's enable has about 120 ps less than the macro's enable had.
       To keep the macro clock no later than in release 1.3, the gate's clock
       pin is reached about 50 ps earlier at SS, and the gate's enable setup
       there is about 122 ps against 50 ps at the macro's ``ce_in``. An APP
       enable decoded in the centre and routed 60 to 70 um to an edge macro
       fails.
     - serious
     - Each gate's enable leaves a register beside the gate, loaded a cycle
       ahead from the sequencer (and, for the load role, from the
       ``ld_valid`` port).
     - The engine's sign-off slack in both modes, with each gate's enable
       slack in record 018.
   * - DR4-3
     - Registers on the APP write path cost a cycle a layer. With a register
       after stage 4, slot 23's write moves from cycle 53 to 54, in which the
       next layer reads the same single-port macro. Keeping that legal takes
       55 cycles a layer and 3,523 cycles a row (3.05 Gb/s against 3.108).
     - serious
     - No stage is added on the write path, and idle SRAM inputs are not held
       still, since all SRAM input pins together draw well under a gate's
       worth of power in sign-off's model.
     - The locked bench's row cycles and throughput at both levels
       (3,459 cycles a row, 3.108 Gb/s).
   * - DR4-4
     - A gated bank with a synchronous reset misses the reset. A 16-bit
       counter at 5 behind a gate enabled by its count enable alone, with the
       core reset held for 4 cycles and no count, is never clocked and reads 5
       after the reset. Equivalence compares against the same new RTL and
       cannot see it.
     - serious
     - A bank with a reset is enabled by its enable or the reset (the top's
       five status counters and the counter snapshot).
     - The locked bench's reset tests and the four-state check at both
       levels.
   * - DR4-5
     - The final revision's patch may not fit the new base. The patch edits
       the engine's unload path and slot control and the top's revision
       field, and the same files may change in this job. With fuzz a hunk could land at an
       offset, and the final revision's equivalence check reads a netlist of
       the same patched copy, so it cannot see a misplaced hunk.
     - serious
     - The patch is applied with ``--fuzz=0``, so that a hunk that does not
       fit stops the build. The final revision's only register banks of its
       own are the four 6-bit slot thresholds of the weak flags, each behind
       its own gate (the flagged-byte counter and its status path are base
       logic and are gated there).
     - The final revision's build and sign-off (record 018).

Five more faults came out of the runs of this work rather than out of the
review. DR4-6, DR4-9 and DR4-10 have fixes in the flow; DR4-7 and DR4-8 are
open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR4-6
     - The tree builder takes a bank gate, with the subtree it builds behind
       it, for a macro whose insertion delay the register tree must meet.
       With the top's eleven bank gates it added four levels to every
       ungated register (mean 842.0 ps at SS against 700.9), and after the
       ECO the output port registers stood 154 ps before the mean, 48.7 ps
       short of setup from ``out_ready`` (run 108).
     - serious
     - The top's tree stage takes the bank gates off their clock before the
       builder runs and hangs their registers on the clock in their place,
       so that the builder sees the ungated design's sinks. It then puts the
       registers back behind their gates, takes out the tree buffers left
       without a load, builds each gate's two-level subtree itself and hangs
       the gate from the built tree where its registers arrive no later than
       the others' mean (specification, Section 10.3). With the registers
       held off as well (commit 1e6705b), the builder left 148 registers of
       the final top 130 to 200 ps late (release run 119).
     - The top's tree stage (``reports/cts_bank_gates.txt``) and the top's
       sign-off at both revisions (record 019).
   * - DR4-7
     - The final engine's utilization band does not survive the gates. The
       outline was fixed at RTL freeze for an estimated 5,552 um2 of cells
       (48%), and release 1.3's final engine read 46.1%, inside 48 +- 2% by
       0.1 point. The gates replace per-flop multiplexers and take hold
       cells out inside the frozen outline, and the final engine reads 45.2%
       (release 1.4, run 111).
     - minor (die cost)
     - None in this work: the outline, pins and SRAM places stay, and
       padding the logic to reach the band would add power for no function.
       ``make targets-final`` keeps the plan's band and fails, and the miss
       is listed in the README and the record.
     - ``make targets-final`` (records 018 and 019).
   * - DR4-8
     - Sign-off's power leaves the SRAMs' bus inputs out. The kit's views
       give each address, data and mask bit 0.013 pJ a toggle, in
       ``internal_power`` groups of the bus, and sign-off's instance table
       charges each macro for its clock and single-bit inputs only. At the
       workload's toggle rates the bus inputs come to about 4.8 mW an engine
       (record 018), which would take the engine over its 62.0 mW goal. DR4-3
       dropped holding idle inputs still on sign-off's figure.
     - serious
     - ``make power-inputs`` adds the bus inputs, reckoned from sign-off's
       activity and the kit's energy, to sign-off's power and holds the sum to
       the goals of both levels; it stands in for the power goal and fails
       while the sum is over. Holding idle SRAM inputs still is the next
       attempt. It was built in run 132 (record 020) with each bus ANDed
       with its port's enable register, and failed in detailed placement:
       the enable registers' new loads put a buffer chain inside the clock
       gates' fixed cells, and the AND gate took 95 ps of a write path left
       at +0.3 ps. The goal stays missed on this figure after three attempts.
     - ``make power-inputs power-inputs-final`` (records 019 and 020).
   * - DR4-9
     - With the top's banks gated, each ``hwdata`` bit drives three gates in
       the spine, and global placement drew its port buffer there, 150 um
       from its north pin. The port's own wire, driven from outside the
       block, read up to 720 ps of slew, and the ECO's repeater planner found
       no path from the pin through the rows (runs 122 and 123).
     - serious
     - Every port buffer of the top is held at its pin through global
       placement, as the engine's outputs are (specification, Section 9.2).
     - The top's sign-off, electrical (runs 124 and 127, release 1.5).
   * - DR4-10
     - The port budgets count from the register nearest the clock's mean
       over the corners loaded. The ECO loads SS and FF, sign-off one corner,
       so at FF sign-off's hclk reference stood 29.3 ps earlier than the
       ECO's, and an input path that the ECO read at +19.6 ps of hold failed
       sign-off by 10.0 ps (run 125).
     - serious
     - The ECO gives each endpoint whose worst hold path starts at an input
       port the distance at FF between its clock's reference and the mean,
       on top of its margin (commit 787b7b1).
     - The top's sign-off, slack (run 127, record 020; release 1.6 run 136,
       record 021).

6 Faults Found in Released RTL
==============================

Two faults were found by probes of the RTL of release 1.6, in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR5-1
     - One wrong bit at full scale among full-scale bits left as the
       complement codeword with ``out_pass`` high. With a 7-bit APP most
       values saturated at 63 in iteration 0 while a channel value plus four
       messages reaches 123, and the combined update then subtracted stored
       messages that the clipped APP never held. Bits 997 and 1950 at -31
       among bits at +31 failed, plain and as masked retries, and so did
       about 3 random full-scale codewords in 100 with one bit at the
       opposite full scale.
     - critical
     - The APP is 8 bits (-127 to 127), which holds a channel value plus four
       messages (specification, Section 3.2). The final revision's weak flags
       move from bit 7 of the lane to the unload.
     - Model tests ``test_full_scale_wrong_bit_at_every_position``,
       ``test_full_scale_wrong_bit_among_saturated_bits`` and
       ``test_channel_values_never_saturate``. The ``fullscale`` set in the
       engine's ``saturate`` run and the top's ``retry`` run.
   * - DR5-2
     - A counter clear followed by ``hresetn`` cleared the counters twice.
       The held clear bit has no reset, ``hresetn`` returns the request
       toggle to 0, and when the clear had gone out on a toggle from 0 to 1
       the core took the withdrawn request as a new one carrying the same
       bit. The counts between the two clears were lost.
     - serious
     - A clear rides only on a request that turns the toggle to 1, and the
       core acts on the bit only then, so a withdrawn request repeats
       nothing.
     - The top's ``ahb_reset`` run, ``hresetn`` 1 to 8 ``hclk`` cycles after
       a clear.

7 Sixth Review: Closure of the Final Revision in Release 1.7
============================================================

Release 1.7 left the final top unrouted and the final engine over its power
goal. The causes were read from that release's databases and sign-off reports
(runs 140 and 144); the fixes were judged on new layouts and built again in
release 1.8's ``make signoff`` (record 023).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR6-1
     - The final top's ECO added 230 hold cells, 173 of them at engine
       ``ld_llr`` pins in the spine, and its routing left 21 markers. The
       engines' clock branch is mostly wire (240 um unbuffered from the clk
       pin to the tree's root, then about 100 um to each engine's buffer),
       so the balance at SS left the engines' registers about 100 ps after
       the top's at FF, and every path into an engine needed hold delay.
       Detailed routing then put the engines' clock pins 21 to 54 ps later
       at FF than global route's estimate (median 26 ps), so paths repaired
       to 25 ps at global route fell to -23.8 ps.
     - serious
     - In the final top the engines' clock pins stand 60 ps earlier at SS
       than the builder's balance (``cts_block_early_ps``, two register-root
       buffers), and each engine input pin is held to 35 ps more hold at
       global route, by delay cells at the pin's point in the rows
       (``route_hold_block_margin``).
     - The final top's layout and sign-off (record 023).
   * - DR6-2
     - The final engine read 62.27 mW against the 62.0 mW goal. Its weak-flag
       comparators follow ``app_read_data[unload_slot]`` in every cycle, and
       the slot that ``unload_slot`` points at next is usually decoding:
       1,379 cells and 0.339 mW in the fan-in of the unload's side bits.
     - minor
     - A registered select per slot, set in the cycle after an unload read of
       that slot, ANDed the memory's read data into the comparators' input
       (commit edae65b; the final bench passed, and failed with one select
       forced high). Its layout did not close: global route's electrical
       repair put nine buffers in a row on a slice net (-309.3 ps of setup),
       so the change was reverted. A power recovery stage after the ECO
       (commit 8869564) then moved 8,680 of the final engine's logic cells to
       slower threshold flavours where every path through them keeps 10 ps of
       setup and 5 ps of hold, which lowered the figure to 61.89 mW
       (record 023).
     - The final engine's sign-off, goals (release 1.8 runs 155 and 157), and
       the final top's (run 156).

8 Found Sound
=============

The layer pipeline and its 54 cycles, the use of every memory port in every
cycle, the sign file packing, the minima window, the cycle budget (3,472 cycles
a row and 4.13 Gb/s for 8 engines), slots and credits with out_ready held low,
the stop rule (it never passes a non-codeword), stage timing at SS with the
derated SRAM, the die size, the pins per edge and the spine's track demand were
worked through without a failing case.
