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

**Release 1.1** is the run of `make signoff` from a clean checkout of commit
387cacb (runs 73 to 76, record 013), with signoff 1.6d, and is the last
release. **The design is not signed off as a whole.** The engines of both
revisions end SIGNOFF PASS (runs 73 and 75) and are recorded in
`runs/signoff.csv`. Both tops pass every check of the command but DRC and end
SIGNOFF OPEN (base run 74 and final run 76: 29 checks pass each). The DRC
markers all lie on the engine grid's via landings inside the SRAMs, which the
top's run reads without the SRAMs' rails (a `tool:` row, see below), and the
record, which only a passing run writes, waits on that row. The project's own
checks pass on both revisions.

The work for release 1.2 has landed since (records 014 and 015): engine ports
held to the slew limit with load budgets, ECO figures from extraction, spare
cells at both levels, and the DRC rows traced to their shapes. It has been
run as trials in the work tree's build (runs 77 to 89), not yet as a release.
The base engine of run 86 ends SIGNOFF PASS with its ports judged. The final
engine's ECO of run 87 still stops on routing markers (see Open), so the final
revision has no trial layout with every change.

![Final top](runs/pictures/top_final_revision.png)

The picture shows the final revision's top from the layout of release 1.1
(482.3 x 325.9 um, `make figures`): the six engines, the spine with its cells
and wiring between the two rows, the ingress pins on the west edge and the
output pins on the east, and the AHB, clock, reset and scan pins on the north
edge, whose nets run down the two channels between the engine columns.

Every figure in the table below comes from release 1.1 (sign-off and the
project's checks on its databases).

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | 3,459 cycles | engine sign-off, bench |
| Throughput of the top | at least 2.98 Gb/s | 3.108 Gb/s (6 engines) | 3.108 Gb/s | top sign-off, bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% at both levels | sign-off, coverage |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 30, 17; top 28, 20 | engine 30, 17; top 28, 20 | sign-off, mutants |
| Engine setup and hold, SS and FF, both modes | no violation | +5.5 ps, +4.8 ps | +8.1 ps, +3.8 ps | engine sign-off, slack |
| Top setup and hold | no violation | +13.1 ps, +9.2 ps | +12.6 ps, +13.4 ps | top sign-off, slack |
| Flat timing across the hierarchy | no violation | setup +6.2 ps, hold +5.8 ps (FF) | setup +12.3 ps, hold +5.0 ps (FF) | `make flat-timing flat-timing-final` |
| Engine outline | 48% of the core less macros with the final estimate, aspect at most 2:1 | 152.7 x 144.7 um = 22,100 um2 (limit 22,110), aspect 1.06 | the same, held to the base by the frozen check | engine sign-off, goals, frozen |
| Engine utilization | base near 44%, final 48% | 45.8% (plan band 44 +- 2%) | 46.3% (band 48 +- 2%) | `make targets targets-final` |
| Placed cells | about 238,000 (6 engines, corrected from 212,000) | 251,548 (6 x 40,118 + 10,840) | 253,347 (6 x 40,479 + 10,473) | sign-off, placement |
| SLVT share | at most 32% | engine 11.8%, top 1.8% | engine 9.7%, top 1.8% | `make targets targets-final` |
| Port register skew | within 50 ps of the mean | engine 32.2 ps; top 45.8 ps (FF) | engine 31.3 ps; top 30.1 ps (SS) | sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps | engine 24.2 ps, top 29.0 ps | engine 37.2 ps, top 30.3 ps | sign-off, clocks |
| Top channels | at most 10 um | 6.05 um | 6.05 um | floorplan |
| Layers | engine M1 to M6, top to M7, M8 and M9 power | as specified | as specified | sign-off, routing; `make targets` |
| Static IR drop | 0.5% engine, 2.5% top, 3% in all | engine 0.46% / 0.39%; top 1.31% / 1.71% (VDD / VSS); 2.17% in all | engine 0.27% / 0.42%; top 1.32% / 1.72%; 2.14% in all | sign-off, ir |
| Slew at SS | 320 ps, at the top's ports and engine pins too (SDC) | engine 294.8 ps, top 265.5 ps at most | engine 293.2 ps, top 303.4 ps at most | sign-off, electrical |
| DRC, LVS, routing | clean | engine: all pass; top: LVS and router checker pass, DRC reads 21,595 M4.W.3 markers, every one inside an SRAM (`make drc-macro-pins`) | engine: all pass; top: as the base, 21,561 markers | sign-off, drc, lvs, routing |
| Scan shift through every chain | every chain | 4 engine chains, 28 top chains pass | 4 and 28 pass | `make scan-shift scan-shift-final` |
| Four-state reset | no unknown control output | pass at both levels | pass at both levels | `make fourstate fourstate-final` |

The trial runs of the release 1.2 work read as follows.

| Figure | Base engine | Base top | Final engine | Source |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 checks (run 86) | SIGNOFF OPEN, 29 checks pass, open: drc (tool row), record (run 88) | ECO stopped on 21 routing markers (run 87) | sign-off |
| Setup, hold (SS, FF) | +5.4 ps, +31.5 / +5.8 ps | +8.9 ps, +36.3 / +5.6 ps; flat timing -1.3 ps hold at FF, +5.8 ps with the block hold margin (run 90, flow parasitics) | not reached | sign-off, slack |
| Slew at SS, ports judged | 318.8 ps at `ul_tag[11]` (limit 320) | 285.0 ps; every engine output within its load budget (`make engine-loads`) | not reached | sign-off, electrical |
| ECO close step against sign-off | within 0.1 ps | within 0.1 ps | not reached | `runs/eco_figures.py` |
| Spares | 20 clusters, spread 17.4 um, 38.5 um2; utilization 45.2% without them | 22 clusters, spread 17.1 um, 42.3 um2 | 20 clusters (run 78) | `make targets` |
| Static IR drop (VDD / VSS) | 0.26% / 0.27% | 1.31% / 1.71% | not reached | sign-off, ir |
| Workload power | 77.3 mW | 471.9 mW | not reached | sign-off, power |

## Closed and open

Closed in the release 1.2 work (records 014 and 015, trial runs):
- Engine ports. Both engine SDCs hold the whole engine to the specification's
  320 ps and give each output a load budget (10 to 50 fF), the worst extracted
  net of the six copies in the tops of runs 71 and 72 plus a quarter. The
  configurations list the budgets ahead of the default entry, so that they
  bind. `make engine-loads` compares every engine output's net in the top's
  sign-off parasitics with its budget and rejects a bad case. Run 86's
  sign-off judged the ports (worst 318.8 ps), which closes the weakness of
  release 1.1 for the base engine.
- ECO figures. Every ECO pass ends with a close step that extracts its routed
  result before it prints a figure, and the next pass decides on that
  extraction. On run 71's top the first pass now reads +12.8 / +37.7 /
  +8.7 ps (setup SS, hold SS and FF) where its estimate had read hold -51.8 ps
  at FF (run 83), and run 86's close figures equal sign-off's to 0.1 ps.
- Spare cells at both levels: clusters of 15 cells with one prefix on a grid
  that keeps every row within 20 um of a cluster, flops off the chains and
  clocked, combinational spares kept from optimization. The stitch, the scan
  shift check and the floorplan check pass over a spare flop only while its
  data and scan inputs are tied, and each rejects an untied one. `make
  targets` counts the spares, measures their spread, reports their area on
  its own line and judges utilization without them (specification, Section
  9.3).
- DRC rows. `make drc-trace` finds every M4.W.3 marker of the top on the M4
  landing of a grid via cell inside an SRAM outline (21,595 of 21,595 on run
  71's top), and the pending rows say why the engine's run does not count
  them. `make signoff` draws two further DRC seeds for each engine and one
  for each top, and `make drc-coverage` lists the windows drawn and never
  drawn.
- Comments and settings that state a measured value name the run that gave
  it.

Open (each with its figure in `signoff/pending` where sign-off judges it):
- Release 1.2 has not been run: one `make signoff` from a clean checkout.
- The final engine's ECO (run 87): the port buffers that the ECO resizes for
  the slew limit at the north edge and a delay cell for a sign memory pin
  leave 21 routing markers (7 shorts, 12 end-of-line keep-outs) on 12 nets,
  and a full reroute from the guides left the same count. The final
  revision's tops wait on it.
- Top DRC at both revisions (a `tool:` row): 21,595 and 21,561 markers of
  M4.W.3, every one on the grid's via landings inside the SRAMs. The engine's
  run draws the SRAMs as their LEF pins, whose rails lie under the landings;
  the top's run reads the engine's GDS, where the SRAM cells are empty. Trial
  run 88 read 21,810, all traced. `make drc-macro-pins` and `make drc-trace`
  stand in and have bad cases. The tops' records wait on it.
- The base engine's worst port, `ul_tag[11]`, stands 1.2 ps under the slew
  limit at its budget (run 86), and the base top's `st_busy` nets reach
  19.46 fF of their 20 fF budget (run 88).
- Flat timing of the base top of run 88 missed hold at FF by 1.3 ps on an
  engine's `ul_req` into the collector, which the top's sign-off read at
  +5.6 ps through the engine's view. The top's ECO now gives paths that start
  in an engine 10 ps more hold margin; run 90 (the ECO again, with the flow's
  parasitics) reads +5.8 ps flat, but no sign-off run has read it yet.
- A probe found that one wrong bit at full scale among saturated bits can
  lead to the complement codeword with pass set (`doc/verification.rst`,
  Section 4). No change of the number formats has been decided.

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
check with its bad case. `.ci/run` installs what it needs and calls it; a
clean clone passed in 11 minutes at commit f0b5c28, with an empty HOME.

`make signoff` builds both revisions at both levels from a clean checkout to
GDS, the two revisions side by side (`REVISION=final` selects the final
revision in every flow target), runs `signoff run` on each of the four
configurations as soon as its layout is done (a top after its engine's run),
draws two further DRC seeds for each engine and one for each top beside those
runs, and then runs the project's checks (`make fourstate scan-shift
flat-timing targets drc-macro-pins drc-trace drc-coverage engine-loads` with
their bad cases on the base, and the `-final` targets of each on the final
revision). It fails unless every configuration ends SIGNOFF PASS and every
check passes; the verdicts are in `build/signoff_status/`. Release 1.1 ran
from 03:53 to 06:17 (record 013), before the further DRC seeds were added.
`make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
