# Mirpur-LDEC

Mirpur-LDEC is the iterative row decoder of a tape drive controller. It decodes
2,048-bit rows of a rate-7/8 quasi-cyclic LDPC code (8 x 64 circulants of
32 x 32, 192 of them nonzero, of weight 1 or 2) by layered scaled min-sum with
early stop and at most 8 iterations. The top level `ldec_top` holds the shared
logic (ingress, credit dispatcher, collector, AHB-Lite registers and clock
crossings) and 6 copies of the hardened engine `ldec_engine`, each with 32
check-node slices, two 256-bit circulant permuters and 8 SRAM macros. The
target is 1.0 GHz at the ASAP7 SS corner.

The routed engine is drawn in `runs/pictures/engine_final.png` (152.7 x 144.7 um, drawn by `make figures`):
three SRAMs stand on each of the west and east edges with their pins facing the
32 lanes in the centre, the two sign memories stand at the south, and every
port lies on the north edge, which faces the top's spine. The top
(`runs/pictures/top_final.png`, 482.3 x 325.9 um) holds two rows of three
engines, the upper row mirrored, around a 24 um spine. Two revisions are built:
the base, and the final revision with weak-byte erasure flags, whose RTL,
model and test changes are one patch (`eco/ldec_final.patch`).

## Status

**Release 1.8** is one `make signoff` of commit 8869564 with signoff 1.6d
(runs 153 to 156, record 023), on a replaced machine, in a build folder where
a `make layout` of commit f55d330 had built both engines through their ECO and
both tops through placement; every later stage and every sign-off run and
check ran in the `make signoff`. Run 157 signed off the final engine's layout
again at commit b195818, which takes the power rows that no longer fail off
the pending list, and recorded its figures (commit 99daaae).

The RTL of both revisions is that of release 1.7, with its two mends (design
review DR5-1 and DR5-2): an 8-bit APP value, so one wrong bit at full scale no
longer drives a row to the complement codeword, and a counter clear that
`hresetn` follows no longer acts twice. This release closes the final
revision:
- The final top lays out and routes clean: its engines' clock pins stand 60
  ps earlier at SS than the tree builder's balance, and global route holds
  their input pins to 35 ps more hold margin (commit cbede3b, DR6-1), so the
  ECO puts no cell at an engine pin.
- The final engine meets its power goal: a power recovery stage after the ECO
  (commit 8869564, DR6-2) moves 8,680 logic cells to slower threshold
  flavours where every path through them keeps 10 ps of setup and 5 ps of
  hold, and sign-off's workload power falls from 62.27 to 61.89 mW.

**Two levels are signed off, and the tops stay open only on their DRC
`tool:` rows.** The base and final engines read SIGNOFF PASS; both tops pass
every check but `drc` and `record`, whose markers all lie on grid via landings
inside the SRAM outlines, where the kit's SRAMs have no layout (`signoff/pending`).

| Level | Verdict (signoff 1.6d) | Workload power, goal 62.0 / 380.0 mW | Setup SS / hold FF |
|---|---|---|---|
| Base engine (run 153) | SIGNOFF PASS, 28 checks | 61.68 mW | +6.2 / +5.6 ps |
| Final engine (run 157) | SIGNOFF PASS, 28 checks | 61.89 mW | +5.9 / +4.9 ps |
| Base top (run 154) | SIGNOFF OPEN (drc, record), 28 checks pass | 376.73 mW | +48.4 / +7.6 ps |
| Final top (run 156) | SIGNOFF OPEN (drc, record), 28 checks pass | 377.91 mW | +32.1 / +6.1 ps |

In the `make signoff` itself the final engine's run (155) ended SIGNOFF FAIL
on one item: the pending row of its power goal, under which nothing failed any
more. The base levels' layouts give the same sign-off figures as release 1.7's
(runs 142 and 143) to the last digit. `make signoff` ended failed on the three
verdicts above and on `targets`, `power-inputs` and `power-inputs-final`. The
project's other checks passed and rejected their bad cases: flat timing across
the engines' edges reads +6.5 ps setup and +4.4 ps hold at FF (base) and +7.0
ps and +6.1 ps (final), all 372 engine outputs of each top lie within their
load budgets, every scan chain shifts (engine 4 chains, top 28), and no
control output is unknown after reset (record 023, Section 7).

Open:
- The final engine's power margin is 0.11 mW (61.89 against 62.0 mW), and the
  final top's 2.09 mW. The base engine does not run power recovery, since it
  meets its goal as built.
- The base engine's utilization reads 46.7% against the plan's 44 +- 2%, so
  `make targets` fails (the project's row `targets`): the 8-bit datapath adds
  about 2.6 points inside the frozen outline. The final engine's reads 48.4%,
  inside its band of 48 +- 2% (DR4-7), and `make targets-final` passes.
- Power with the SRAMs' bus inputs, which sign-off leaves out: engines 67.09
  and 67.30 mW, tops 409.18 and 410.36 mW, each over its goal (`make
  power-inputs power-inputs-final`, the `tool:` rows `power-inputs` and
  `power-inputs-final`). Three attempts missed the goal on this figure
  (records 019 and 020).
- Top DRC (a `tool:` row at each top): 21,039 markers of M4.W.3 in the base
  top's sampled windows and 20,399 in the final top's all lie on the M4
  landings of the engine grid's vias inside SRAM outlines (`make drc-trace
  drc-trace-final`, none untraced). The engine's run draws the SRAMs as their
  LEF pins, whose rails lie under the landings; the top's run reads the
  engine's GDS, where the SRAM cells are empty. `make drc-macro-pins` and
  `make drc-trace` stand in. The tops' record rows wait on it.
- DRC coverage: sign-off and the further seeds drew 520 of the base top's
  1,617 windows, 517 of the final top's, and 95 and 94 of the engines' 240
  (`make drc-coverage drc-coverage-final`); the rest are unchecked.
- Mutants that survive the benches: at each top one SRAM clock-gate enable
  held at 1 (`u_app2.enable_q`), which changes power only; in each engine
  five (`u_unload.read_next` and four control mutants), as in release 1.7,
  with the reasoning for each in the verification plan, Section 3.
- The tops' register skew at the tree stage was not traced further; the port
  registers stand within their limits (final top: clk 28.2 ps, hclk 98.9 ps
  from the mean at SS).

![Base top](runs/pictures/top_final.png)

The picture shows the base revision's top from release 1.7 (run 138, 482.3 x
325.9 um, `make figures`): the six engines, the spine with its cells and wiring
between the two rows, the ingress pins on the west edge and the output pins on
the east, and the AHB, clock, reset and scan pins on the north edge, whose nets
run down the two channels between the engine columns.
`runs/pictures/top_final_revision.png` shows the final top of release 1.8 (run
156).

Every figure in the table below comes from release 1.8 (`make signoff` of
commit 8869564, runs 153 to 156 and its checks, and run 157 of the final
engine at commit b195818; record 023), except where a row names another run.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | 3,459 cycles | engine sign-off, bench |
| Throughput of the top | at least 2.98 Gb/s | 3.108 Gb/s (6 engines) | 3.108 Gb/s (6 engines) | top sign-off, bench |
| Coverage, lines and branches | 90% | engine 408 of 408 and 187 of 187; top 768 of 768 and 329 of 329 | engine 409 of 409 and 187 of 187; top 769 of 769 and 329 of 329 | sign-off, coverage |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 29, 16; top 29 (1 more proved equivalent), 20 | the same at both levels | sign-off, mutants |
| Engine setup and hold, SS and FF, both modes | no violation | +6.2 ps, +5.6 ps | +5.9 ps, +4.9 ps | engine sign-off, slack |
| Top setup and hold | no violation | +48.4 ps, +7.6 ps | +32.1 ps, +6.1 ps | top sign-off, slack |
| Flat timing across the hierarchy | no violation | setup +6.5 ps, hold +4.4 ps (FF) | setup +7.0 ps, hold +6.1 ps (FF) | `make flat-timing flat-timing-final` |
| Engine outline | 48% of the core less macros with the final estimate, aspect at most 2:1 | 152.7 x 144.7 um = 22,100 um2 (limit 22,110), aspect 1.06 | the same, held to the base by the frozen check | engine sign-off, goals, frozen |
| Engine utilization, without spares | base near 44%, final 48% | 46.7%, a miss (plan band 44 +- 2%) | 48.4% (plan band 48 +- 2%) | `make targets targets-final` |
| Spare cells | a cluster within about 20 um of every point of the logic area | engine 20 clusters, 17.3 um at most, 38.5 um2; top 22 clusters, 17.2 um, 42.3 um2 | engine 20 clusters, 17.4 um, 38.5 um2; top 22 clusters, 17.1 um, 42.3 um2 | `make targets targets-final` |
| SLVT share | at most 32% | engine 7.1%, top 2.3% | engine 2.8%, top 1.4% | `make targets targets-final` |
| Port register skew | clk within 50 ps of the mean, hclk within 125 ps | engine 36.4 ps; top clk 17.5 ps, hclk 113.1 ps (SS) | engine 34.1 ps; top clk 28.2 ps, hclk 98.9 ps (SS) | sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps | engine 19.8 ps, top 30.2 ps | engine 19.3 ps, top 24.1 ps | sign-off, clocks |
| Static IR drop | 0.5% engine, 2.5% top, 3% in all | engine 0.32% / 0.32%; top 1.04% / 1.37% (VDD / VSS); 1.69% in all | engine 0.26% / 0.28%; top 1.05% / 1.37%; 1.65% in all | sign-off, ir; "in all" adds the engine's and the top's worst drop on one rail |
| Slew at SS | 320 ps at every port and pin of both levels (SDC) | engine 309.1 ps, top 297.2 ps at most | engine 314.8 ps, top 291.8 ps | sign-off, electrical |
| Engine output loads at the top | within the budgets of the specification, Section 11.1 | 372 of 372 within | 372 of 372 within | `make engine-loads engine-loads-final` |
| Workload power | engine at most 62.0 mW, top at most 380.0 mW | engine 61.68 mW, top 376.73 mW | engine 61.89 mW, top 377.91 mW | sign-off, power |
| Workload power with the SRAMs' bus inputs | the same | engine 67.09 mW, top 409.18 mW, misses | engine 67.30 mW, top 410.36 mW, misses | `make power-inputs power-inputs-final` |
| DRC, LVS, routing | clean | engine: all pass; top: LVS and router checks pass, DRC reads 21,039 M4.W.3 markers, every one on a grid via landing inside an SRAM (`make drc-trace`) | engine: all pass; top: LVS and router checks pass, DRC reads 20,399 M4.W.3 markers, every one on a grid via landing inside an SRAM (`make drc-trace-final`) | sign-off, drc, lvs, routing |
| Scan shift through every chain | every chain | 4 engine chains, 28 top chains pass | 4 engine chains, 28 top chains pass | `make scan-shift scan-shift-final` |
| Four-state reset | no unknown control output | pass at both levels | pass at both levels | `make fourstate fourstate-final` |

## Closed and open

Closed in release 1.8 (record 023):
- The final top's layout (DR6-1). Its engines' clock pins stand 60 ps earlier
  at SS than the tree builder's balance, and global route holds their input
  pins to 35 ps more hold margin; the ECO added 38 hold cells, none at an
  engine pin, and routed with no marker (run 156). Sign-off passes every
  check but drc and record (run 156).
- The final engine's power (DR6-2): a power recovery stage after the ECO,
  set for the final engine, moves logic cells off the clock tree to slower
  threshold flavours where timing allows, and the engine reads 61.89 mW
  against 62.0 mW (SIGNOFF PASS, run 157); the final top reads 377.91 mW. An
  earlier attempt, feeding the weak-flag comparators only in the cycle in
  which the unload takes a word, did not lay out (run 146) and was reverted
  (commit 60d7f48).
- A counter clear that a request turning the handshake toggle to 0 would
  swallow: the top bench's `ahb_reset` run now checks eight clears at random
  phases, and the mutant that run 148's draw left alive is caught in runs 154
  and 156.
- Every level of both revisions was built again from committed files on a
  replaced machine, and the base levels give release 1.7's sign-off figures.

Closed in release 1.7 (record 022):
- One wrong bit at full scale left as the complement codeword with
  `out_pass` high (DR5-1). The APP range of +-127 holds a channel value plus
  four messages, and the model, the `fullscale` vector set and both benches
  hold the rows that failed; every level of both revisions is laid out with
  it and the base engine is signed off.
- A counter clear followed by `hresetn` cleared the counters twice (DR5-2). A
  clear rides only on a request that turns the handshake toggle to 1; the
  top's `ahb_reset` run judges 48 trials of it, and both tops are laid out
  with it.
- The interface datasheet's output order, `ID` value, pending-bit bounds,
  top latency and the other ingress, register and reset rules.
- Final engine utilization: 48.4%, inside its band (DR4-7).

Closed in earlier releases: hold at the top's input ports (release 1.6,
DR4-10), gated register banks at the top and AHB data ports over the slew
limit (release 1.5, DR4-6 and DR4-9), hold across the engines' edges and
engine output loads (release 1.3), engine ports, ECO figures, spare cells,
DRC rows and static drop at short rail ends (release 1.2). Their records are
017 to 021.

Open: the items listed under the status above. Each miss stands with its
figure in `signoff/pending`: sign-off's items under their level's name, and the
project's own checks `targets`, `power-inputs` and `power-inputs-final` under
theirs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | self-checking testbenches of both levels |
| `model/` | base-matrix search, reference decoder, vector generator and their tests |
| `tests/cases/` | generated vector sets and the bad cases of the project's checks |
| `checks/` | the project's own checks: four-state reset, scan shift, flat timing, targets, engine output loads, DRC markers on the SRAMs and their trace, DRC window coverage |
| `views/` | the engine's LEF and Liberty, written by the flow, for the top's checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface datasheet, design review and verification plan |
| `eco/` | the final revision's patch and the make rules that apply it to a copy |
| `runs/` | table of flow runs and a record of each run that decided something |

## Building and testing

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with
`read_slang`, OpenROAD, KLayout with its Python module, Python 3 with NumPy,
the ASAP7 platform at `$FLOW_HOME`, and the installed sign-off command
`signoff`, which judges every level and is needed for the checks below. Only
its SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs the model tests of both revisions
(applying the final revision's patch to a copy under `build/final/`), the
sign-off bench, mutant and coverage checks at both levels and the final
revision's bench and mutant checks, the engine flow through global placement
with the floorplan check (which must also reject its bad case), `signoff
--early` on the placed engine and on the top's netlist, and the four-state
check with its bad case. `.ci/run` installs what it needs and calls it; a clean clone of commit 4a057d1,
which holds every change to code, benches and configurations of release 1.8,
passed it in 14 minutes (805 s) with an empty HOME on this machine.

`make signoff` builds both revisions at both levels from a clean checkout to
GDS, the two revisions side by side (`REVISION=final` selects the final
revision in every flow target), runs `signoff run` on each of the four
configurations as soon as its layout is done (a top after its engine's run),
draws two further DRC seeds for each engine and one for each top beside those
runs, and then runs the project's checks (`make fourstate scan-shift
flat-timing targets drc-macro-pins drc-trace drc-coverage engine-loads
power-inputs` with
their bad cases on the base, and the `-final` targets of each on the final
revision). It fails unless every configuration ends SIGNOFF PASS and every
check passes; the verdicts are in `build/signoff_status/`. Release 1.6 ran
from 07:32 to 13:25 (record 021), with the further DRC seeds, on an empty build folder;
release 1.7's ran from 00:17 to about 02:00 on a folder whose layouts earlier make runs had built
(record 022), and release 1.8's from 07:30 to 09:40 on a folder where a `make layout` of
an earlier commit had built the engines through their ECO and the tops through placement
(record 023).
`make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
