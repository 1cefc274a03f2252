# Mirpur-LDEC

Mirpur-LDEC is the iterative row decoder of a tape drive controller. It decodes
2,048-bit rows of a rate-7/8 quasi-cyclic LDPC code (8 x 64 circulants of
32 x 32, 192 of them nonzero, of weight 1 or 2) by layered scaled min-sum with
early stop and at most 8 iterations. The top level `ldec_top` holds the shared
logic (ingress, credit dispatcher, collector, AHB-Lite registers and clock
crossings) and 6 copies of the hardened engine `ldec_engine`, each with 32
check-node slices, two 256-bit circulant permuters and 8 SRAM macros. The
target is 1.0 GHz at the ASAP7 SS corner.

![Routed engine](runs/pictures/engine_final.png)

The picture shows the routed engine (152.7 x 144.7 um, drawn by `make figures`):
three SRAMs stand on each of the west and east edges with their pins facing the
32 lanes in the centre, the two sign memories stand at the south, and every
port lies on the north edge, which faces the top's spine. The top
(`runs/pictures/top_final.png`, 482.3 x 325.9 um) holds two rows of three
engines, the upper row mirrored, around a 24 um spine. Two revisions are built:
the base, and the final revision with weak-byte erasure flags, whose RTL,
model and test changes are one patch (`eco/ldec_final.patch`).

## Status

**The design is not signed off.** The base engine (run 30) and the final
revision's engine (run 39) end SIGNOFF PASS and are recorded in
`runs/signoff.csv`. The base top (run 43) passes 29 checks and ends SIGNOFF
OPEN: its only open items are DRC, where the command flags the SRAMs' LEF
supply rails inside the engines at the top although the engine's own run reads
no such marker (a `tool:` row, see below), and the record, which only a passing
run writes. The final revision's top (run 48) also misses slew on long nets
from its north edge. The project's own checks pass on these databases
but the engine's utilization target, which misses the plan's band by 0.1
point. No release is made.

The figures below come from the sign-off runs of 2026-12-20: engine run 30 at
commit 5b4d517, and final engine run 39, base top run 43 and final top run 48,
whose databases the flow of commit 70f157d rebuilds unchanged (`runs/runs.rst`,
record 011), and from the project's checks on the same databases.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | engine sign-off, bench |
| Throughput of the top | at least 2.98 Gb/s | 3.108 Gb/s (6 engines) | top sign-off, bench |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off, coverage |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 30, 17; top 28, 20 | sign-off, mutants |
| Engine setup and hold, SS and FF, both modes | no violation | base +5.7 ps and +4.8 ps; final +8.1 ps and +3.8 ps | engine sign-off, slack |
| Top setup and hold | no violation | setup +13.6 ps, hold +7.3 ps (run 43) | top sign-off, slack |
| Flat timing across the hierarchy | no violation | setup +6.6 ps, hold +1.7 ps (FF), both modes | `make flat-timing` |
| Engine outline | 48% of the core less macros with the final estimate, aspect at most 2:1 | 152.7 x 144.7 um = 22,100 um2 (limit 22,110), aspect 1.06 | engine sign-off, goals |
| Engine utilization | base near 44% | 46.1% (plan band 44 +- 2%, missed by 0.1 point) | `make targets` |
| Placed cells | about 238,000 (6 engines, corrected from 212,000) | 253,260 (6 x 40,466 + 10,464 top, counted by `make targets`) | runs 30 and 43 |
| SLVT share | at most 32% | engine 11.7%, top 1.0% | `make targets` |
| Port register skew | within 50 ps of the mean | engine 33.3 ps; top 35.7 ps (FF) | sign-off, clocks; `make targets` |
| Clock-pin slew at TT | at most 60 ps | top 25.2 ps | top sign-off, clocks |
| Top channels | at most 10 um | 6.05 um | floorplan |
| Layers | engine M1 to M6, top to M7, M8 and M9 power | as specified | sign-off, routing; `make targets` |
| Static IR drop | 0.5% engine, 2.5% top, 3% in all | engine 0.46% VDD, 0.39% VSS; top 1.31% VDD, 1.72% VSS; at most 2.18% in all | sign-off, ir |
| Slew | Liberty limit (320 ps) | engine and base top within it; final top 18 pins over (463 ps, run 48) | sign-off, electrical |
| DRC, LVS, routing | clean | engine: all pass; top: LVS and router checker pass; DRC reads M4.W.3 markers, every one inside an SRAM (`make drc-macro-pins`) | sign-off, drc, lvs, routing |
| Scan shift through every chain | every chain | 4 engine chains, 28 top chains pass | `make scan-shift` |
| Four-state reset | no unknown control output | pass at both levels | `make fourstate` |

## Closed and open

Closed in this round (record 011):
- Top static drop: sign-off draws a hardened block's current at the centre of
  each of its supply pin shapes, so whole M6 straps put each engine's 110 mA on
  one line (6.7% and 9.1% in run 36). The engine abstract gives each strap as
  segments between the top's M7 straps; the two rails' M8 straps stand 20 um
  apart and each rail's bumps lie over its own M8; the top's M5 straps repeat
  every 2.7 um. Drop 1.31% and 1.72%.
- Top timing and clock: the ECO reads the SDC after the routed parasitics as
  sign-off does, swaps the leaf and branch buffers of late port registers to
  faster flavours, and gives hold endpoints under 5 ps delay cells, placed and
  routed. Registers on the tree's branch nets move to leaves (clock-pin slew
  75.9 to 25.2 ps). Setup, hold, port skew, slew and clock checks pass.
- Flat timing: each engine's clock pin gets a buffer of its own (150 ps of
  slew at the pin had cost 17 ps inside the engines); flat timing passes.
- The final engine: slew on 2 pins closed by the ECO; SIGNOFF PASS (run 39).

Open (each with its figure in `signoff/pending`):
- Top DRC (a `tool:` row): 21,777 markers of M4.W.3, every one inside an SRAM
  outline, on the LEF supply rails that the engine's own run does not flag;
  tried again with signoff 1.6d. `make drc-macro-pins` stands in and has a bad
  case. The top's record waits on it.
- The final top: slew on 18 pins up to 463 ps, on nets of 170 um and more
  from the north edge down the channels. The ECO's repeaters (halfway down 21
  channel nets, and at six input ports above engine 2) took the worst pin from
  623 ps; a second repeater on the new wires is not placed.
- Engine utilization 46.1%, 0.1 point over the plan's band, from 2,263 hold
  delay cells (record 008).
- No clean-checkout `make signoff` was run this round, so release 1.0 is not
  made; `make views` and `doc/integration.rst` are in place.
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
clean clone passed in 9 minutes at commit 120eb37.

`make signoff` builds both revisions at both levels from a clean checkout to
GDS (`REVISION=final` selects the final revision in every flow target), runs
`signoff run` on the four configurations, and then the project's checks
(`make fourstate scan-shift flat-timing targets drc-macro-pins` and their
bad cases). `make views` collects GDS, LEF, Liberty, netlists, parasitics, SDC
and the engine pin order of both revisions under `build/handoff/`. Other targets are listed by `make help`. `build/` holds every
output. Each flow stage saves a database and reruns only when the content of
its inputs changes.
