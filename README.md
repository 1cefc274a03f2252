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
387cacb (runs 73 to 76, record 013), with signoff 1.6d; later commits change
documents and records only. **The design is not signed off as a whole.** The
engines of both revisions end SIGNOFF PASS (runs 73 and 75) and are recorded
in `runs/signoff.csv`. Both tops pass every check of the command but DRC and
end SIGNOFF OPEN (base run 74 and final run 76: 29 checks pass each): the
command flags the SRAMs' LEF supply rails inside the engines at the top
although the engine's own run reads no such marker (a `tool:` row, see
below), and the record, which only a passing run writes, waits on that row.
The project's own checks pass on both revisions.

![Final top](runs/pictures/top_final_revision.png)

The picture shows the final revision's top from the layout of release 1.1
(482.3 x 325.9 um, `make figures`): the six engines, the spine with its cells
and wiring between the two rows, the ingress pins on the west edge and the
output pins on the east, and the AHB, clock, reset and scan pins on the north
edge, whose nets run down the two channels between the engine columns.

Every figure below comes from release 1.1 (sign-off and the project's checks
on its databases).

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

## Closed and open

Closed in this round (record 013):
- Slew at every pin. Both modes' SDC hold the whole top to the
  specification's 320 ps, so sign-off now judges the engines' input pins and
  the ports, which the engine's Liberty view and the port budgets left
  without a limit (the base top of release 1.0 read 570 ps at engine 5's
  `scan_in[3]`, unseen). The routed design's ECO gives repeaters to nets that
  run far to an output port as well, in both revisions, clones a largest
  buffer whose far loads still see too much slew, places hold cells for an
  engine pin at that pin, and repairs hold in each pass from that pass's own
  extraction. Both tops pass slew (265.5 ps and 303.4 ps at most).
- The flow's finish stage reads the SDC after the parasitics, as sign-off
  does, so that its figures match sign-off's (base top: flow +12.8 ps setup
  and +8.7 ps hold at FF, sign-off +13.1 ps and +9.2 ps).
- Release 1.1 from a clean checkout carries the base engine's 10 ps hold
  margin at global route: its utilization is within the plan's band (see the
  table), and every project check passes on both revisions.

Open (each with its figure in `signoff/pending`):
- Top DRC at both revisions (a `tool:` row): 21,595 and 21,561 markers of
  M4.W.3, every one inside an SRAM outline, on the LEF supply rails that the
  engine's own run does not flag; tried again in release 1.1 with signoff
  1.6d. `make drc-macro-pins` stands in and has a bad case. The tops' records
  wait on it.
- Weakness found by a probe (record 013): the engine's own SDC sets no slew
  limit at its ports, so the engine's sign-off does not judge them. With one
  added, the final engine's `scan_out[0]` read 335.7 ps at the port load that
  its SDC assumes (release 1.0 database). The top's SDC judges the engines'
  output pins at their real loads, and both tops pass.
- Weakness of the flow (record 013): the ECO's first pass ends with figures
  in which the nets that it changed carry no extracted parasitics. In run 70
  the final top's first pass read hold -60.4 ps at FF where the next
  extraction read +13.7 ps (run 72). The second pass's figures and the finish
  stage's are extracted.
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
| `checks/` | the project's own checks: four-state reset, scan shift, flat timing, targets, DRC markers on the SRAM pins |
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
clean clone passed in 13 minutes at commit d033f4b.

`make signoff` builds both revisions at both levels from a clean checkout to
GDS, the two revisions side by side (`REVISION=final` selects the final
revision in every flow target), runs `signoff run` on each of the four
configurations as soon as its layout is done (a top after its engine's run),
and then the project's checks (`make fourstate scan-shift flat-timing targets
drc-macro-pins` with their bad cases on the base, and `make scan-shift-final
flat-timing-final targets-final drc-macro-pins-final fourstate-final` on the
final revision). It
fails unless every configuration ends SIGNOFF PASS and every check passes; the
verdicts are in `build/signoff_status/`. Release 1.1 took about 110 minutes.
`make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
