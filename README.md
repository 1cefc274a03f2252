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

**Release 1.7** is the run of `make signoff` from a checkout of commit 8c9351f
(runs 137 to 140, record 022), with signoff 1.6d, on RTL that mends two faults
of both revisions (design review DR5-1 and DR5-2): the APP value is now 8 bits
(-127 to 127), so one wrong bit at full scale no longer drives a row to the
complement codeword, and a counter clear followed by `hresetn` no longer clears
the counters twice. The final revision's weak flags moved from the write-back
to the unload. The build folder already held the engines, the base top and the
final top through its clock tree from earlier make runs of the same sources;
their content stamps matched, so `make signoff` kept them and ran every later
stage, every sign-off run and the project's checks. Sign-off then ran again at
commits a19c53c to b0bee95 (runs 141 to 144), which add two configuration
entries of the base revision and two pending rows of the final engine.

**Release 1.7 is incomplete, and the design is not signed off.** The final
top did not route: the top's ECO added 230 hold cells, 173 of them at the final
engines' `ld_llr` pins, whose hold need at FF rose to 145 ps in the new final
engine's views (114 ps in the base engine's), and its routing kept 21 markers
(9 shorts) through three attempts (run 140, record 022, Section 4). The final
top therefore has no sign-off run and none of its checks.

| Level | Verdict (signoff 1.6d) | Workload power, goal 62.0 / 380.0 mW | Setup SS / hold FF |
|---|---|---|---|
| Base engine (run 142) | SIGNOFF PASS | 61.68 mW | +6.2 / +5.6 ps |
| Final engine (run 144) | SIGNOFF OPEN (goals, record) | 62.27 mW, over the goal | +5.7 / +4.9 ps |
| Base top (run 143) | SIGNOFF OPEN (drc, record) | 376.73 mW | +48.4 / +7.6 ps |
| Final top (run 140) | not routed: the ECO's routing left 21 markers | not run | not run |

The release's `make signoff` itself ended failed, on the layout of the final
top and every check that needs it, on the verdicts of the three other levels,
and on `targets`, `power-inputs` and `power-inputs-final`. Two of its sign-off
failures came from the configurations, not the layouts: the base engine now
drives `ul_side` low, which structure found as four unlisted constant outputs,
and the base top's crossings found the same pins without a clock arc; the
entries of commit a19c53c list them with their reason, and runs 141 to 143
pass both checks. The base top's first run also failed `levels`, because the
base engine's run had failed. The project's checks of the base revision
passed and rejected their bad cases, besides `targets` and `power-inputs`:
flat timing across the engines' edges reads +6.5 ps setup and +4.4 ps hold at
FF, all 372 engine outputs of the base top lie within their load budgets,
every scan chain of both levels shifts (engine 4 chains, top 28), and no
control output is unknown after reset.

Open in release 1.7:
- The final top's layout (above). Candidate fixes, not yet tried: repair the
  engine-pin hold margin in the top's clock-tree and global-route stages, so
  that the cells are placed before detailed routing, or lower the final
  engine's input hold need by placing its port registers earlier on its tree.
- The final engine's power: 62.27 mW on sign-off's figure against 62.0 mW
  (60.10 mW in release 1.6). The 8-bit APP adds about 2.5 mW an engine; the
  base engine reads 61.68 mW. `signoff/pending` lists the goal and the record
  row that waits on it. No attempt at this figure has been made yet.
- The base engine's utilization reads 46.7% against the plan's 44 +- 2%, so
  `make targets` fails: the 8-bit datapath adds about 2.6 points inside the
  frozen outline. The final engine's reads 48.4%, inside its band of 48 +- 2%,
  which had failed at 45.2% in releases 1.4 to 1.6 (DR4-7); `make
  targets-final` still fails, on the missing final top.
- Power with the SRAMs' bus inputs, which sign-off leaves out: the base engine
  61.68 + 5.41 = 67.09 mW and the base top 409.18 mW, each over its goal
  (`make power-inputs`, the `tool:` rows `power-inputs` and
  `power-inputs-final`). Three attempts missed the goal on this figure
  (records 019 and 020).
- Top DRC (a `tool:` row): the base top's 21,039 markers of M4.W.3 all lie on
  the M4 landings of the engine grid's vias inside SRAM outlines (`make
  drc-trace`: 19,296 over the 64x256 SRAMs, 1,743 over the sign memories, none
  untraced). The engine's run draws the SRAMs as their LEF pins, whose rails
  lie under the landings; the top's run reads the engine's GDS, where the SRAM
  cells are empty. `make drc-macro-pins` and `make drc-trace` stand in. The
  tops' record rows wait on it.
- DRC coverage: sign-off and the further seeds drew 520 of the base top's
  1,617 windows and 95 and 94 of the engines' 240 (`make drc-coverage`); the
  rest are unchecked.
- The base top's register skew at the tree stage, 132.3 ps in release 1.6,
  was not traced further. Its hclk port registers now stand 113.1 ps from the
  hclk mean at SS, inside the 125 ps limit (120.0 ps in release 1.6).

![Base top](runs/pictures/top_final.png)

The picture shows the base revision's top from release 1.7 (run 138, 482.3 x
325.9 um, `make figures`): the six engines, the spine with its cells and wiring
between the two rows, the ingress pins on the west edge and the output pins on
the east, and the AHB, clock, reset and scan pins on the north edge, whose nets
run down the two channels between the engine columns.
`runs/pictures/top_final_revision.png` still shows the final top of release
1.6, whose RTL had both faults.

Every figure in the table below comes from release 1.7 (runs 137 to 144,
commits 8c9351f to b0bee95), except where a row names another release. The
final top has no figure in release 1.7.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | 3,459 cycles | engine sign-off, bench |
| Throughput of the top | at least 2.98 Gb/s | 3.108 Gb/s (6 engines) | not run | top sign-off, bench |
| Coverage, lines and branches | 90% | engine 408 of 408 and 187 of 187; top 768 of 768 and 329 of 329 (`make ci`, commit a465e65) | engine 409 of 409 and 187 of 187 (run 144) | sign-off, coverage |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 29, 16; top 28 (1 more proved equivalent), 20 | the same at both levels | `make ci`, commit a465e65 |
| Engine setup and hold, SS and FF, both modes | no violation | +6.2 ps, +5.6 ps | +5.7 ps, +4.9 ps | engine sign-off, slack |
| Top setup and hold | no violation | +48.4 ps, +7.6 ps | not routed | top sign-off, slack |
| Flat timing across the hierarchy | no violation | setup +6.5 ps, hold +4.4 ps (FF) | not run | `make flat-timing` |
| Engine outline | 48% of the core less macros with the final estimate, aspect at most 2:1 | 152.7 x 144.7 um = 22,100 um2 (limit 22,110), aspect 1.06 | the same, held to the base by the frozen check | engine sign-off, goals, frozen |
| Engine utilization, without spares | base near 44%, final 48% | 46.7%, a miss (plan band 44 +- 2%) | 48.4% (plan band 48 +- 2%) | `make targets targets-final` |
| Spare cells | a cluster within about 20 um of every point of the logic area | engine 20 clusters, 17.3 um at most, 38.5 um2; top 22 clusters, 17.2 um, 42.3 um2 | engine 20 clusters, 17.4 um, 38.5 um2 | `make targets targets-final` |
| SLVT share | at most 32% | engine 7.1%, top 2.3% | engine 12.4% | `make targets targets-final` |
| Port register skew | clk within 50 ps of the mean, hclk within 125 ps | engine 36.4 ps; top clk 17.5 ps, hclk 113.1 ps (SS) | engine 34.1 ps | sign-off, clocks |
| Clock-pin slew at TT | at most 60 ps | engine 19.8 ps, top 30.2 ps | engine 19.3 ps | sign-off, clocks |
| Static IR drop | 0.5% engine, 2.5% top, 3% in all | engine 0.32% / 0.32%; top 1.04% / 1.37% (VDD / VSS); 1.69% in all | engine 0.26% / 0.28% | sign-off, ir; "in all" adds the engine's and the top's worst drop on one rail |
| Slew at SS | 320 ps at every port and pin of both levels (SDC) | engine 309.1 ps, top 297.2 ps at most | engine 315.2 ps | sign-off, electrical |
| Engine output loads at the top | within the budgets of the specification, Section 11.1 | 372 of 372 within | not run | `make engine-loads` |
| Workload power | engine at most 62.0 mW, top at most 380.0 mW | engine 61.68 mW, top 376.73 mW | engine 62.27 mW, a miss | sign-off, power |
| Workload power with the SRAMs' bus inputs | the same | engine 67.09 mW, top 409.18 mW, misses | not run | `make power-inputs` |
| DRC, LVS, routing | clean | engine: all pass; top: LVS and router checks pass, DRC reads 21,039 M4.W.3 markers, every one on a grid via landing inside an SRAM (`make drc-trace`) | engine: all pass | sign-off, drc, lvs, routing |
| Scan shift through every chain | every chain | 4 engine chains, 28 top chains pass | not run | `make scan-shift` |
| Four-state reset | no unknown control output | pass at both levels | pass at both levels | `make fourstate fourstate-final` |

## Closed and open

Closed in release 1.7 (record 022):
- One wrong bit at full scale left as the complement codeword with
  `out_pass` high (DR5-1). The APP range of +-127 holds a channel value plus
  four messages, and the model, the `fullscale` vector set and both benches
  hold the rows that failed; the engines of both revisions are laid out with
  it and the base engine is signed off.
- A counter clear followed by `hresetn` cleared the counters twice (DR5-2). A
  clear rides only on a request that turns the handshake toggle to 1; the
  top's `ahb_reset` run judges 48 trials of it, and the base top is laid out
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

Open: the items listed under the status above, each with its figure in
`signoff/pending` where sign-off judges it.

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
check with its bad case. `.ci/run` installs what it needs and calls it; a clean clone of commit 62d7556,
release 1.7's records, passed it in 14 minutes with an empty HOME on this
machine, and one of b0bee95, release 1.7's last change to code, benches and
configurations, in 18 minutes.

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
(record 022).
`make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
