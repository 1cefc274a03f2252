.. ----------------------------------------------------------------------------
.. verification.rst
.. Testbench runs, mutant results and known gaps
.. ----------------------------------------------------------------------------

==============================
Mirpur-LDEC Verification Notes
==============================

1 Testbenches
=============

Both testbenches are self-checking and were written from the interface
datasheet, not from the RTL. They compare every row bit for bit with the vector
sets that ``model/gen_vectors.py`` writes from the reference model, and check
every output in every cycle where the datasheet defines it. The sign-off
command runs them in Verilator, once for each entry of ``bench.plusargs`` in
``designs/ldec_engine.json`` and ``designs/ldec_top.json``.

The engine runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - Rows of ``full8`` with loads kept ahead, the row period at 8 iterations
       (``FIGURE row_cycles``, limit 3,600)
   * - ``awgn``
     - ``awgn_mid`` and ``awgn_high``, the first row after reset, idle rows
       against the latency window, configuration changed during a decode,
       back-to-back rows
   * - ``retry``
     - The ``retry`` set with the mask applied by the bench, as the top does
   * - ``one_iter``
     - DR-3: max_iter 1 with early stop off, every row passes; max_iter 0 and
       9 to 15 run 8 iterations. The ``stale`` rows, whose first iteration
       depends on every layer's running minima starting again at 31
   * - ``saturate``
     - DR-1 and DR-12: rows that saturate the Q messages, the ``masked``
       retry rows, in which every lane but the wrong bits loads at full
       scale, and DR5-1: the ``fullscale`` rows, each with one wrong bit at
       full scale, which must leave as their codewords
   * - ``weak``
     - ``weak``, ``limit3``, ``erased`` and ``pairs`` rows, the last with
       both edges of a weight-2 pair often a check row's two smallest
   * - ``flow`` (seeds 2 and 3)
     - Random ``ul_ready``, late grants, load gaps and restarts of a partly
       loaded slot
   * - ``reset``
     - ``rst_n`` while rows load, decode and unload, credits after reset
   * - ``stall``
     - ``stall`` and ``pinned`` rows held to their iteration counts, so the
       parity term of the stop rule is exercised. ``flip`` rows, each with an
       iteration before its last that reads every check satisfied while its
       write-back turns a hard decision, so only the change term keeps the
       row going

The top runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - Sustained ``full8`` traffic: ``FIGURE user_gbps`` (limit 2.8) and
       ``FIGURE engine_row_cycles`` (limit 3,600)
   * - ``out_stall`` (seeds 1 and 2)
     - DR-4: ``out_ready`` held low and toggled at random, 32 beats a row,
       outputs held while stalled
   * - ``core_reset``
     - DR-6: ``rst_n`` at beat 30 with the source resuming mid-row, dropped
       rows never leave, the cut row and the counters. ``rst_n`` 0 to 12
       ``clk`` cycles into a run of counter reads, each of which must show the
       count from before the reset or zero. ``rst_n`` with ``scan_mode``
       high, which bypasses the synchroniser, and ``rst_n`` low for less than a
       ``clk`` period,
       after which ``STATUS.core_ready`` must fall while the core asks for the
       configuration again
   * - ``config_core_reset``
     - DR-8: the limit in force after each reset alone and after both, with
       ``in_ready`` held low until the configuration has arrived
   * - ``ahb_reset``
     - DR-7: ``hresetn`` alone in mid-traffic, a write and read-back in the
       first cycle after it. ``hresetn`` 0 to 12 ``hclk`` cycles after the
       data phase of a ``CONFIG`` write of max_iter 7. A stall row that starts
       decoding meanwhile runs 7 or 8 iterations, and one sent once
       ``config_pending`` has fallen runs 8. DR5-2: ``hresetn`` 1 to 8
       ``hclk`` cycles after a clear, described below
   * - ``one_iter``
     - DR-3 at the top, two quick ``CONFIG`` writes (the last one applies),
       max_iter 0 and 15 run 8 iterations, and the ``stale`` rows on every
       engine
   * - ``retry``
     - Retry rows with ``in_mask``, the mask ignored on other rows, the
       ``masked`` rows spread over the engines, and DR5-1: the ``fullscale``
       rows at the reset configuration
   * - ``registers``
     - ID, reset values, unmapped and read-only accesses, cuts counted in
       ``ROWS_CUT``, ``STATUS`` busy bits, counter clear, the datasheet's
       bounds on ``config_pending`` and ``clear_pending`` (9 and 18 ``hclk``
       cycles, 12 writes of each at random phases). 4 ENGINES + 8 rows
       in a row cut after 1 to 63 beats, after which every slot of every
       engine takes exactly one full row while the output is held, with
       ``in_ready`` never low for more than 3,600 cycles while a row waits
       and the output moves
   * - ``stall``, ``sets``
     - Rows of every other set through every engine, with gaps and stalls.
       ``stall`` holds the ``stall``, ``pinned`` and ``flip`` rows.

The clear across ``hresetn`` is written 1 to 8 ``hclk`` cycles before
``hresetn`` falls, and at each of these offsets its start moves over 6
``hclk`` cycles so that it meets the status request toggle at either value (48
trials). One-beat rows cut the row before them in every ``clk`` cycle across
the write and the reset, so ``ROWS_CUT`` moves in every cycle, while full rows
go in and leave. Once traffic stops, ``ROWS_CUT``, ``ROWS_IN``, ``ROWS_PASS``
and ``ROWS_FAIL`` must each show either no clear or one clear acting between
the write and 3.95 ns after ``hresetn`` falls, against the events the bench
saw at the ports. A clear already sent acts by 2.7 ns after ``hresetn`` falls,
and the repeated clear of the old crossing acted at 4.7 ns or later (measured
in RTL simulation with a probe that is not part of the bench).
``STATUS.clear_pending`` must read 0 after the reset, and the test fails if no
trial had a clear in flight with a count that a repeat would lose. With the
crossing before DR5-2 the run failed 12 of the 48 trials, at offsets 2 to 8,
each with ``ROWS_CUT`` 1 or 2 below the count that must survive.

Every top run also checks that ``in_ready`` stays high within a row, except
at the second beat of a row whose first beat transferred in the cycle after the
previous row's last beat. There it may be low from the next cycle until it
first rises, and only while every slot is held by a row that has not left the
top or left it within the last 8 cycles, the time its credit takes to return.

2 Final Revision
================

The final revision's benches are those of the copy that
``make -f Makefile -f eco/final.mk final-src`` builds in ``build/final``. The
patch carries their changes together with the RTL and the model, and the
patched ``model/gen_vectors.py`` writes the final vector sets in the copy, so
the base benches and vector sets are left as they are. The final
configurations run every base run and one ``flags`` run at each level, all with
``+final``. With ``+final`` the benches expect revision 0x02 in ``ID`` and
compare ``ul_side`` and ``out_side`` with the model's weak-byte flags at the
threshold in force. Threshold 0 flags no byte whatever the row, so rows of
any set can run at it. Any other threshold, 63 included, is checked only on
rows of the set made with it.

The patch adds the vector sets listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Set
     - Threshold
     - Rows
   * - ``zero``
     - 0
     - Row 0 holds LLRs of 0 only and passes after one iteration with every
       APP value at 0. Rows 1 to 5 fail at 4 iterations with APP values of 0
       left. A comparison without its threshold-0 enable flags these bytes.
   * - ``lone``
     - 61
     - Correct bits at 20 to 31 and one wrong bit at 31, which ends at 61
       while every other bit ends above 61. Rows 0 to 7 place that bit under each
       ``out_side`` bit in turn. In rows 8 and 9 it is at 30 and ends at 62,
       so no byte is flagged.
   * - ``last``
     - 20
     - Rows 0 to 3 stop early after 4 to 7 iterations and rows 4 to 7 fail at
       8. The flags of each row's last iteration differ from those of the
       iteration before it and from those of the first.

The runs added or extended are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Run
     - Checks
   * - Engine
     - ``flags``
     - Threshold 0 on ``zero`` rows and ``erased`` rows. Threshold 63 on
       ``saturate`` rows and ``pinned`` rows, which load every bit at 63. The
       ``lone``
       rows, and the ``last`` rows with the configuration inputs changed
       during two of their decodes. ``rst_n`` with ``last`` rows loading,
       decoding and unloading, then ``last`` and ``lone`` rows.
   * - Top
     - ``flags``
     - Through ``CONFIG``: ``zero`` rows on every engine and ``erased`` rows
       at threshold 0 with ``FLAGGED_BYTES`` unchanged. ``saturate`` and
       ``pinned`` rows at threshold 63 with ``FLAGGED_BYTES`` up by their
       flagged bytes. ``lone`` rows on every engine with
       ``FLAGGED_BYTES`` up by one a flagged row. ``last`` rows on every
       engine with ``out_pass`` low on the failed ones, while
       ``FLAGGED_BYTES`` is read back to back. Then a clear, ``rst_n`` alone
       and ``hresetn`` alone, each with rows in flight.

A ``FLAGGED_BYTES`` read in traffic must equal a count that the bench saw
between one snapshot age (88 ``clk`` and 10 ``hclk`` cycles) before the read
and the read, and no read may be lower than the one before it. The clear is
written while rows leave at random ``out_ready``. It may act at any moment
from the ``CONTROL`` write to the ``STATUS`` read that first shows
``clear_pending`` low. The first ``FLAGGED_BYTES`` read after that must show
the count from one such moment to a snapshot taken after it, and once every
row has left, ``ROWS_PASS``, ``ROWS_FAIL`` and ``FLAGGED_BYTES`` must all fit
one moment. ``ROWS_IN`` and ``ROWS_CUT`` must read 0, since every row went in
before the write.

``rst_n`` comes while a ``lone`` row is at beat 30 and at least three flagged
rows are in flight. In the first ``hclk`` cycle after it a ``CONFIG`` write
sets threshold 63, and the ``FLAGGED_BYTES`` read that follows must show 0 or
a count from before the reset. The dropped rows never leave, and the
``saturate`` rows sent afterwards are counted from 0. ``hresetn`` comes
while one ``lone`` row an engine is in the core and the last of them is at
beat 30. A ``CONFIG`` write of max_iter 7 is made in the first cycle after
it, and ``FLAGGED_BYTES`` then reads 0 or a count that the core has had. Every
row keeps threshold 61, a ``lone`` row passes after two iterations under
either limit, and the counters carry on.

Each case was run once on a bad input in the final revision's copy, listed
below, with the RTL of commit d7c6518, and failed. Runs named in parentheses
also fail on the same input.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Failing run and case
   * - Weak comparison enabled at threshold 0
     - Engine and top ``flags``, ``out_side`` ff where 00 is expected at
       threshold 0
   * - Every flag read as 0, as in the base revision
     - Engine ``awgn`` (``saturate``, ``weak``, ``stall``, ``flags``). Top
       ``config_core_reset`` (``one_iter``, ``stall``, ``sets``, ``flags``)
   * - Equality left out of the weak window
     - Engine ``awgn`` (``saturate``, ``weak``, ``stall``, ``flags``). Top
       ``config_core_reset`` (``stall``, ``sets``, ``flags``)
   * - The live threshold instead of the unloading slot's
     - Engine ``awgn`` (``weak``, ``flags``). Top ``flags``, a ``lone`` row
       that leaves after the ``CONFIG`` write of threshold 0 that follows
       ``hresetn`` (the top bench with d7c6518's own ``hresetn`` case, at
       max_iter 7 and threshold 61, passed this input)
   * - The decoding slot's threshold instead of the unloading slot's
     - Engine ``awgn`` (``saturate``, ``weak``, ``stall``, ``flags``). Top
       ``config_core_reset`` (``one_iter``, ``flags``)
   * - ``FLAGGED_BYTES`` not cleared by ``CONTROL``
     - Top ``flags``, clear in traffic
   * - ``FLAGGED_BYTES`` not cleared by ``rst_n``
     - Top ``config_core_reset`` (``flags``)
   * - One count per flagged beat instead of one per flagged byte
     - Top ``config_core_reset`` (``ahb_reset``, ``one_iter``, ``stall``,
       ``sets``, ``flags``)

A snapshot held one exchange late needs a register of its own and was not
run as a bad input.

The final configurations' results from
``signoff run --only lock,design,bench,mutants`` are listed below, from a
clean-clone ``.ci/run`` of commit a465e65 (the RTL of release 1.7).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all modules
     - Mutants, control logic
     - Figures
   * - ``ldec_engine``
     - 14 of 14 bench items
     - 29 of 30
     - 16 of 20
     - ``row_cycles`` 3,459
   * - ``ldec_top``
     - 16 of 16 bench items
     - 28 of 30 (1 more proved equivalent)
     - 20 of 20
     - ``user_gbps`` 3.108, ``engine_row_cycles`` 3,459

The seven survivors (five in the engine's draw, two in the top's) are the
same mutants as those drawn for the base revision at that commit, on the
patched copy's files (Section 3). The
top's draw also holds the change term of engine 0's stop rule stuck at 0,
which the ``flip`` rows of the top ``stall`` run catch as in the base. The
threshold-0 enable is in neither draw, and the first bad input above stands
for it.

3 Mutants and Coverage
======================

The results below are from ``signoff run --only lock,design,bench,mutants,coverage``,
which ``make ci`` repeats at every landing. The figures are those of a
clean-clone ``.ci/run`` of commit a465e65, the RTL of release 1.7.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all modules
     - Mutants, control logic
     - Lines
     - Branches
   * - ``ldec_engine``
     - 29 of 30
     - 16 of 20
     - 408 of 408
     - 187 of 187
   * - ``ldec_top``
     - 28 of 30 (1 more proved equivalent)
     - 20 of 20
     - 768 of 768
     - 329 of 329

Release 1.8's sign-off runs (record 023; runs 153 to 157) drew the same
mutants on the built layouts' RTL: both engines caught 29 of 30 and 16 of 20,
with the five engine survivors below, and both tops 29 of 30 (1 more proved
equivalent) and 20 of 20, the only survivor being the ``u_app2`` gate enable
below; the settle-count mutant and the mutant that holds a clear's request
toggle at 1 are now caught. Lines and branches read 408 of 408 and 187 of 187
(base engine), 409 and 187 (final engine), and 768 or 769 of them and 329 of
329 (base and final tops).

The bars are 26 of 30 and 14 of 20 mutants, and 90% of lines and branches.
One line at each level is excluded from coverage: the restart of a slot that
is neither free nor loading in ``ldec_load``, which a first beat reaches only
without a credit, and the load rules forbid that.

The survivors of that draw and the reasoning for each are given below. None
was proved equivalent by the command, so each stays listed. The draw of the
new RTL first also left the second minimum of check row 1 without its reload
at the start of a layer; the ``stale`` rows catch it (Section 1), and with
them it no longer survives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reasoning
   * - Top: bit 0 of the configuration crossing's settle count stuck at 1 in
       ``settle_q != 0``, the condition of its decrement
     - The settle count then runs on, and a ``CONFIG`` write waits up to 7
       more ``hclk`` cycles for it. The datasheet now bounds that latency,
       and the ``registers`` run checks the bound on 12 ``CONFIG`` writes and
       12 clears at random clock phases. On a copy of the RTL with this
       mutant the run fails (``config_pending`` high 11 cycles after the
       write's data phase), so it is expected to be caught from the next
       draw on; the figures above predate the check.
   * - Engine: ``minima_write_event`` stuck at 1
     - Adds writes of the layer in progress in steps 0 to 26, whose stored
       state was read before the layer and is rewritten in steps 27 and 28
       before any later read.
   * - Engine: ``unload_hit`` of slot 2 stuck at 1
     - Adds reads of that memory, whose data every user takes only in the
       cycle after its own read.
   * - Engine: ``done_q`` inverted for ``ul_tag_q``
     - Changes ``ul_tag`` only while ``ul_req`` is low, where the datasheet
       does not define it.
   * - Engine: ``read_next`` of the unload stuck at 1
     - Opens the clock gate of the unload slot's APP memory in every cycle.
       The macro's own enable is unchanged, so no access changes and only the
       power rises, which no bench measures.
   * - Engine: ``step_q >= SCAN2_FIRST`` stuck at 1 in ``scan2_next``
     - Opens the sign memories' read gates in scan 1 as well. As above, the
       macros' enables are unchanged and only the power rises.
   * - Top: enable register of engine 3's ``u_app2`` gate stuck at 1
     - The gate of that APP memory stays open. As above, only the power
       rises.

The top's draw holds the change term of engine 0's stop rule stuck at 0
(``change_fail_q`` in ``ldec_eng_ctrl``), and only the ``flip`` rows catch it.
No other row has an iteration in which every check passes while a hard
decision turns, so without them the stop rule's second condition is never
needed. The engine's draw does not hold this mutant. Both benches were
therefore also run directly on a copy of the RTL with the term held at 0, in
engine 0 at the top and in the engine alone, with the results listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bench
     - Top, engine 0 held
     - Engine
   * - Without ``flip`` rows
     - 11 of 11 runs pass
     - 10 of 10 runs pass
   * - With ``flip`` rows
     - ``stall`` fails (a ``flip`` row leaves 2,742 cycles after its last
       beat, below 8 iterations), the other 10 runs pass
     - ``stall`` fails (``ul_req`` after 2,729 cycles, below 8 iterations),
       the other 9 runs pass

4 Project Checks
================

The project's own checks, each with a bad case that it must reject, are listed
below. Their results from the sign-off build are in the README.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it does
     - Bad case
   * - ``make fourstate``
     - Icarus run of both levels from a four-state netlist of the RTL (no
       initial values): no control output and no register read is unknown
       after reset, with either reset released first. Runs in CI.
     - ``out_valid`` without its reset
   * - ``make scan-shift``
     - Traces every chain of the routed netlists (length, inversion, lockup
       latches, engine chains inside the top's) and flushes a pattern
       through each in a four-state Icarus run. Also shows that ``scan_in``
       and the lockup latches drive only scan inputs, which the mission
       mode's setup false paths rest on.
     - a chain's enable tied low, a forked link, a functional input fed
       from ``scan_in``
   * - ``make flat-timing``
     - OpenSTA on the top's and the engines' sign-off netlists and
       parasitics together, both modes, SS and FF.
     - an engine's parasitics left out, a clock left out
   * - ``make targets``
     - Utilization of the core less the macros, SLVT share, port register
       skew against the mean at SS and FF, pin sides and routing layers.
     - a port moved to the south edge and M7, SLVT cells added
   * - ``make engine-loads``
     - Each engine output's extracted net in the top's sign-off parasitics
       at SS (wire and pins) against the load budget of the engine's SDC
       (specification, Section 11.1), for every copy of the engine.
     - budgets below every measured load
       (``tests/cases/engine_loads/tight.sdc``)
   * - ``make power-inputs``
     - Sign-off's workload power of the engine and the top, with the SRAMs'
       bus inputs added: each bus bit's toggle density in sign-off's activity
       times the kit's energy per toggle, for each engine at the top. Holds
       the sums to the power goals of the limits. It stands in for the part
       of the power that sign-off leaves out, and fails on release 1.4's
       design (record 019).
     - a 50 mW engine goal (``tests/cases/sram_input_power``)
   * - ``make drc-macro-pins``
     - Every M4.W.3 marker of the top's sign-off DRC lies inside an SRAM
       outline of one of the engines.
     - a marker outside every SRAM
   * - ``make drc-trace``
     - Traces each M4.W.3 marker of the top to the M4 shape under it in the
       top's GDS, which must be the landing of a grid via cell inside an SRAM
       outline, and counts the markers by via cell and SRAM type.
     - a marker on no M4 shape and one outside every SRAM
   * - ``make drc-coverage``
     - Lists the DRC windows that sign-off's own run and the further seed
       runs drew, and those never drawn, and fails on a judged marker
       outside the SRAM outlines.
     - a marker of M4.W.3 on a signal wire; a run folder without a report

5 Known Gaps
============

The following weaknesses are known and not yet closed.

- ``ul_grant`` and ``ul_ready`` reach the engine's unload registers through
  one gate rather than through a port register, since the one-cycle ready
  rule leaves no room for a second register.
- ``cfg_threshold`` and ``ul_side`` have no effect in the base revision, and
  ``scan_out`` is tied low in the RTL, so the benches check them only as
  constants.
- Per-engine row order cannot be seen at the top, so ``engine_row_cycles`` is
  taken from the output window as window x ENGINES / rows.
- Verilator is two-state, so the benches' checks that ``hrdata`` has no
  unknown bit act only in the four-state check.
