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

**The RTL has changed since release 1.6, and no release of the new RTL has
been laid out and signed off yet.** Two faults of both revisions are mended
(design review DR5-1 and DR5-2): the APP value is now 8 bits (-127 to 127),
so one wrong bit at full scale no longer drives a row to the complement
codeword, and a counter clear followed by `hresetn` no longer clears the
counters twice. The final revision's weak flags moved from the write-back to
the unload. The model tests, the benches of all four levels and `make ci`
pass on the new RTL. Every layout figure below comes from release 1.6, whose
RTL had both faults.

**Release 1.6** is the run of `make signoff` from a clean checkout of commit
3459667 (runs 133 to 136, record 021), with signoff 1.6d, and is the last
release. It differs from release 1.5 only in the top's ECO, which now gives
each endpoint whose hold path starts at an input port the distance at FF by
which its clock's budget reference stands after the mean (commit 787b7b1,
design review DR4-10); in release 1.5 the final top failed sign-off's hold at
FF by 10.0 ps on `haddr[8]`.

| Level | Verdict (signoff 1.6d) | Workload power, goal 62.0 / 380.0 mW | Setup SS / hold FF |
|---|---|---|---|
| Base engine (run 133) | SIGNOFF PASS | 59.20 mW | +6.3 / +4.8 ps |
| Final engine (run 135) | SIGNOFF PASS | 60.10 mW | +5.2 / +5.4 ps |
| Base top (run 134) | SIGNOFF OPEN (drc, record) | 361.70 mW | +11.9 / +4.7 ps |
| Final top (run 136) | SIGNOFF OPEN (drc, record) | 367.11 mW | +22.6 / +5.1 ps |

The engines' and the base top's layouts equal release 1.5's (DEFs byte for
byte); the final top's outline, pins, engine places and spares equal it
(`runs/def_compare.py`). The project's checks in the release passed and
rejected their bad cases, besides `targets-final`, `power-inputs` and
`power-inputs-final`, which fail on the figures below: flat timing across the
engines' edges reads +7.4 and +6.1 ps setup and +4.7 and +5.1 ps hold at FF,
all 372 engine outputs of each top lie within their load budgets, every scan
chain shifts, and no control output is unknown after reset. The release ran
from 07:32 to 13:25.

**The design is not signed off as a whole.** Three things keep it open:
- Top DRC (a `tool:` row at both revisions). Every one of the 21,817 and
  21,603 markers of M4.W.3 lies on the M4 landing of an engine grid via
  inside an SRAM outline. The engine's run draws the SRAMs as their LEF pins,
  whose rails lie under the landings; the top's run reads the engine's GDS,
  where the SRAM cells are empty. `make drc-macro-pins` and `make drc-trace`
  stand in and reject their bad cases. The tops' record rows wait on it.
- **Sign-off's power leaves the SRAMs' bus inputs out**, which the kit's
  views charge 0.013 pJ a toggle and the datapath drives in every cycle.
  Reckoned from sign-off's own activity, they take the engines to 64.02 and
  64.97 mW and the tops to 390.66 and 396.33 mW, each over its goal (record
  019, Section 5). Three attempts have missed the goal on this figure: the
  SRAM clock gates and the gated banks, which meet it on sign-off's figure,
  and idle buses held at zero, which failed in placement and cost the APP
  write data 95 ps (run 132, record 020). `make power-inputs` and
  `make power-inputs-final` stand in and fail; the `tool:` rows
  `power-inputs` and `power-inputs-final` in `signoff/pending` give the
  figures.
- The final engine's utilization reads 45.2% against the plan's 48 +- 2%, so
  `make targets-final` fails (design review DR4-7). The outline is frozen and
  the gates shrank the logic; padding is not a fix.

The release's `make signoff` therefore ends failed, on `power-inputs`,
`power-inputs-final` and `targets-final` and on the two tops' OPEN verdicts.

![Final top](runs/pictures/top_final_revision.png)

The picture shows the final revision's top from the layout of release 1.6 (run 136)
(482.3 x 325.9 um, `make figures`): the six engines, the spine with its cells
and wiring between the two rows, the ingress pins on the west edge and the
output pins on the east, and the AHB, clock, reset and scan pins on the north
edge, whose nets run down the two channels between the engine columns.

Every figure in the table below comes from release 1.6 (sign-off and the
project's checks in its `make signoff`, runs 133 to 136, commit 3459667),
except where a row names another release.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | 3,459 cycles | engine sign-off, bench |
| Throughput of the top | at least 2.98 Gb/s | 3.108 Gb/s (6 engines) | 3.108 Gb/s | top sign-off, bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% at both levels | sign-off, coverage |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 29, 16; top 27 (1 proved equivalent), 20 | engine 29, 16; top 27 (1 proved equivalent), 20 | sign-off, mutants |
| Engine setup and hold, SS and FF, both modes | no violation | +6.3 ps, +4.8 ps | +5.2 ps, +5.4 ps | engine sign-off, slack |
| Top setup and hold | no violation | +11.9 ps, +4.7 ps | +22.6 ps, +5.1 ps (release 1.5: -10.0 ps) | top sign-off, slack |
| Flat timing across the hierarchy | no violation | setup +7.4 ps, hold +4.7 ps (FF) | setup +6.1 ps, hold +5.1 ps (FF) | `make flat-timing flat-timing-final` |
| Engine outline | 48% of the core less macros with the final estimate, aspect at most 2:1 | 152.7 x 144.7 um = 22,100 um2 (limit 22,110), aspect 1.06 | the same, held to the base by the frozen check | engine sign-off, goals, frozen |
| Engine utilization, without spares | base near 44%, final 48% | 44.1% (plan band 44 +- 2%) | 45.2%, a miss (plan band 48 +- 2%; design review DR4-7) | `make targets targets-final` |
| Spare cells | a cluster within about 20 um of every point of the logic area | engine 20 clusters, 17.5 um at most, 38.5 um2; top 22 clusters, 17.1 um, 42.3 um2 | engine 20 clusters, 17.3 um, 38.5 um2; top 22 clusters, 17.1 um, 42.3 um2 | `make targets targets-final` |
| Placed cells | about 238,000 (6 engines, corrected from 212,000) | 239,332 (6 x 38,223 + 9,994) | 247,552 (6 x 39,525 + 10,402) | sign-off, placement |
| SLVT share | at most 32% | engine 9.2%, top 1.3% | engine 11.2%, top 0.7% | `make targets targets-final` |
| Port register skew | clk within 50 ps of the mean, hclk within 125 ps | engine 22.7 ps; top clk 32.8 ps, hclk 120.0 ps (SS) | engine 22.5 ps; top clk 31.6 ps, hclk 114.1 ps (SS) | sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps | engine 19.8 ps, top 46.6 ps | engine 23.6 ps, top 28.6 ps | sign-off, clocks |
| Top channels | at most 10 um | 6.05 um | 6.05 um | floorplan (outline unchanged since release 1.3) |
| Layers | engine M1 to M6, top to M7, M8 and M9 power | as specified | as specified | sign-off, routing; `make targets` |
| Static IR drop | 0.5% engine, 2.5% top, 3% in all | engine 0.33% / 0.28%; top 1.00% / 1.31% (VDD / VSS); 1.59% in all | engine 0.29% / 0.29%; top 1.02% / 1.33%; 1.62% in all | sign-off, ir; "in all" adds the engine's and the top's worst drop on one rail |
| Slew at SS | 320 ps at every port and pin of both levels (SDC) | engine 291.8 ps, top 301.8 ps at most | engine 301.0 ps, top 276.5 ps at most | sign-off, electrical |
| Engine output loads at the top | within the budgets of the specification, Section 11.1 | 372 of 372 within; `st_busy` 16.64 and `ul_valid` 16.66 of 20 fF | 372 of 372 within; `st_busy` 16.67 of 20 fF | `make engine-loads engine-loads-final` |
| Workload power | engine at most 62.0 mW, top at most 380.0 mW | engine 59.20 mW, top 361.70 mW | engine 60.10 mW, top 367.11 mW | sign-off, power |
| Workload power with the SRAMs' bus inputs | the same | engine 64.02 mW, top 390.66 mW, misses (59.20 + 4.83 mW an engine) | engine 64.97 mW, top 396.33 mW, misses (60.10 + 4.87 mW an engine) | `make power-inputs power-inputs-final` |
| Workload power before the gates (release 1.3) | none set then | engine 77.3 mW, top 471.6 mW | engine 77.9 mW, top 475.5 mW | sign-off, power, record 017 |
| DRC, LVS, routing | clean | engine: all pass; top: LVS and router checks pass, DRC reads 21,817 M4.W.3 markers, every one on a grid via landing inside an SRAM (`make drc-trace`) | engine: all pass; top: as the base, 21,603 markers | sign-off, drc, lvs, routing |
| Scan shift through every chain | every chain | 4 engine chains, 28 top chains pass | 4 and 28 pass | `make scan-shift scan-shift-final` |
| Four-state reset | no unknown control output | pass at both levels | pass at both levels | `make fourstate fourstate-final` |

## Closed and open

Closed in release 1.6 (record 021):
- Hold at the top's input ports. The port budgets count from the register
  nearest the clock's mean over the corners a session has loaded, and the
  ECO, with SS and FF loaded, took an hclk register 29.3 ps later at FF than
  sign-off's FF session. The ECO now adds that distance to the hold margin of
  each endpoint whose worst hold path starts at an input port. The final top
  passes sign-off's slack at +22.6 ps setup and +5.1 ps hold (release 1.5:
  -10.0 ps hold at FF from `haddr[8]`), and the base top is unchanged
  (design review DR4-10).

Closed in release 1.5 (records 019 and 020):
- Gated register banks at the top. The eleven bank gates are kept off the
  tree builder and hung from the built tree where their registers arrive at
  the mean; both tops reach sign-off with them, and the top's own logic draws
  6.52 mW where it drew 7.8 mW (design review DR4-6).
- AHB data ports over the slew limit. The top's port buffers are held at
  their pins through global placement, and no pin of either top is over the
  320 ps limit in release 1.5 (DR4-9).

Closed in release 1.3 (record 017):
- Hold across the engines' edges. The top's ECO gives 10 ps of hold margin
  above its 5 ps to every endpoint whose worst path starts or ends at an
  engine pin (specification, Section 11.1). Flat timing of the base top now
  reads +4.9 ps at FF (release 1.2: -2.7 ps into engine 0's `ld_llr[100]`),
  and the final top +7.9 ps.
- Engine output loads at the top. The ECO reads each engine output's
  extracted net against its budget and buffers a net over 90% of it at the
  engine pin; in release 1.3 that was engine 3's `ul_pass` (11.29 of 10 fF in
  release 1.2), and `make engine-loads` finds all 372 outputs within budget in
  both tops.

Closed in release 1.2 (records 014 to 016):
- Engine ports. Both engine SDCs hold the whole engine to the specification's
  320 ps and give each output a load budget (10 to 50 fF), the worst extracted
  net of the six copies in the tops of runs 71 and 72 plus a quarter. The
  configurations list the budgets ahead of the default entry, so that they
  bind. Each output's buffer is held at its pin through placement, so that
  the boundary net stays short (Section 11.1). Both engines' sign-off judged
  the ports, and the worst slew of each engine now lies inside it (301.5 ps
  and 295.9 ps). `make engine-loads` compares every engine output's net in the
  top's sign-off parasitics with its budget and rejects a bad case.
- ECO figures. Every ECO pass ends with a close step that extracts its routed
  result before it prints a figure, and the next pass decides on that
  extraction. In release 1.2 the ECO's last figures equal sign-off's within
  0.1 ps in the engines and 1.2 ps at the tops (`runs/eco_figures.py`; in
  release 1.3 within 0.3 ps in hold and 1.2 ps in setup).
- Spare cells at both levels and revisions: clusters of 15 cells with one
  prefix on a grid that keeps every row within 20 um of a cluster, flops off
  the chains and clocked, combinational spares kept from optimization. The
  stitch, the scan shift check and the floorplan check pass over a spare flop
  only while its data and scan inputs are tied, and each rejects an untied
  one. `make targets` counts the spares, measures their spread, reports their
  area on its own line and judges utilization without them (specification,
  Section 9.3).
- DRC rows. `make drc-trace` finds every M4.W.3 marker of the top on the M4
  landing of a grid via cell inside an SRAM outline, and the pending rows say
  why the engine's run does not count them. `make signoff` draws two further
  DRC seeds for each engine and one for each top, and `make drc-coverage`
  lists the windows drawn and never drawn (record 016).
- Static drop at short rail ends. The clock tree's buffers keep one strap pitch
  from a row end that a macro cuts (specification, Section 10.1).
- Comments and settings that state a measured value name the run that gave
  it.

Open (each with its figure in `signoff/pending` where sign-off judges it):
- Power goals with the SRAMs' bus inputs, which sign-off leaves out: engines
  64.02 and 64.97 mW against 62.0 mW, tops over 380.0 mW (record 019,
  Section 5; `tool:` rows `power-inputs` and `power-inputs-final`). Three
  attempts have missed the goal on this figure: the SRAM clock gates and the
  gated banks, which meet it on sign-off's figure, and idle buses held at
  zero, which failed in placement (record 020, Section 5).
- Final engine utilization (releases 1.4 to 1.6): 45.2% against the plan's
  48 +- 2%, so `make signoff` fails on `targets-final` (record 018). The
  outline is frozen and the gates shrank the logic; padding is not a fix
  (design review DR4-7).
- Top DRC at both revisions (a `tool:` row): 21,817 and 21,603 markers of
  M4.W.3 in release 1.6 (21,860 and 21,888 in release 1.3), every one on the
  grid's via landings inside the SRAMs. The engine's run draws the SRAMs as their LEF pins, whose rails lie
  under the landings; the top's run reads the engine's GDS, where the SRAM
  cells are empty. `make drc-macro-pins` and `make drc-trace` stand in and
  have bad cases. The tops' records wait on it. signoff 1.6d judged the rows
  again in releases 1.3 to 1.6 with the same result.
- DRC coverage: sign-off and the further seeds drew 528 of the base top's
  1,617 windows and 523 of the final top's, and 98 and 99 of the engines'
  240 (release 1.6, `make drc-coverage drc-coverage-final`); the rest are
  unchecked.
- The hclk port registers of the base top stand 120.0 ps before the hclk
  mean at SS, 5.0 ps inside the clocks check's 125 ps (release 1.6, run
  134). The snapshot bank's 166 gated registers arrive late and draw the
  mean away from the AHB block's port registers (record 020, Section 4).
- The base top's register skew at the tree stage is 132.3 ps (96.4 ps before
  the port buffers were held at their pins), mostly from the reset
  synchroniser and spare flops at the north edge (record 020, Section 2).
- Layout and sign-off of the RTL with the 8-bit APP and the mended status
  crossing, at both levels and revisions.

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
clean clone of commit 35c6983 (release 1.6's records) passed it in 14 minutes
with an empty HOME on this machine, and one of commit 3459667, release 1.6's
commit, in 17 minutes.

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
from 07:32 to 13:25 (record 021), with the further DRC seeds.
`make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
