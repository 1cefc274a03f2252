# Mirpur-LDEC

Mirpur-LDEC is the iterative row decoder of a tape drive controller. It decodes
2,048-bit rows of a rate-7/8 quasi-cyclic LDPC code (8 x 64 circulants of
32 x 32, 192 of them nonzero, of weight 1 or 2) by layered scaled min-sum with
early stop and at most 8 iterations. The top level `ldec_top` holds the shared
logic (ingress, credit dispatcher, collector, AHB-Lite registers and clock
crossings) and 6 copies of the hardened engine `ldec_engine`, each with 32
check-node slices, two 256-bit circulant permuters and 8 SRAM macros. The
target is 1.0 GHz at the ASAP7 SS corner.

![Engine placement](runs/pictures/engine_place.png)

The picture shows the engine after placement (157.6 x 142.6 um, drawn by
`make figures`): three SRAMs stand on each of the west and east edges with
their pins facing the 32 lanes in the centre, the two sign memories stand at
the south, and every port lies on the north edge, which faces the top's spine.
The top (`runs/pictures/top_place.png`) holds two rows of three engines, the
upper row mirrored, around a 24 um spine.

## Status

This is the trial netlist: RTL, testbenches, constraints and the flow through
placement at both levels. Nothing is signed off and nothing is routed, so no
figure below is a sign-off figure. The flow's figures come from OpenSTA at SS
with ideal clocks and placement-estimated wires.

Targets against measured results are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | `signoff --only bench`, engine, commit 7391677 |
| Throughput of the top | at least 2.8 Gb/s | 3.108 Gb/s (6 engines) | `signoff --only bench`, top, commit 7391677 |
| Engine row period at the top | at most 3,600 cycles | 3,459 cycles | same run |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | engine 30, 17; top 28, 20 | `signoff --only mutants`, commit 7391677 |
| Core clock, engine | 1.0 GHz at SS, 5% OCV, 30 ps | placed WNS +4.6 ps; -34.5 ps at global route | runs 8 and 9 (`runs/runs.rst`), commit bab6cb9 |
| Core clock, top | 1.0 GHz at SS | placed WNS -10.8 ps | run 11, commit 8fcf9ea |
| Placed cells | about 212,000 | about 223,000 with 6 engines (35,813 per engine, 8,289 top) | runs 8 and 11 |
| SLVT share | at most 32% | 0% engine, 0.3% top (placed) | runs 8 and 11 |
| Engine cut count | below 85% of tracks | 84.8% | record 002 |
| Engine global-route overflow | none | 0 | run 9 |
| Engine outline | aspect at most 2:1, 48% at RTL freeze | 157.6 x 142.6 um (1.1:1), 41.0% of the free core (base) | run 8; not frozen |
| Top channels | at most 10 um | 6.05 um | run 11 |
| Static IR drop | 0.5% engine, 2.5% top | not run | |
| Engine after clock tree | setup and hold met at SS and FF | setup -1.5 ps (scan_en into a clock gate), hold +25.6 / +9.3 ps, 1,921 hold cells | run 12, record 005 |
| Top hold at SS and FF | no violation | not run (no clock tree) | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed in this round: the specification (`doc/spec.rst`), the interface
datasheet (`doc/interface.rst`), the design review table with a new finding
(DR-12: Q messages held to 6 bits), the code search and the bit-exact
reference model with its tests, the full RTL of both levels, both testbenches
with their mutant bars met, `ENGINES` set to 6, constraints for both modes at
both levels, an engine floorplan that global-routes without overflow, and
both levels placed within 5% of the period. `signoff run --only
lock,design,bench,mutants` passes at both levels, and `signoff run --early`
passes on the placed engine and on the top's netlist.

Open:
- The engine has a first clock tree with hold repair (record 005). The top's
  tree, routing, GDS and every layout sign-off check have not been run, so the
  design is not signed off.
- The engine outline is not frozen. It fills 41% of the free core, below the
  plan's 44% for the base revision, because the 85% cut limit sets its width.
- Known verification gaps are listed in `doc/verification.rst`, among them
  the crossings' toggle registers, which start unknown in a four-state
  simulation.
- The engine's worst paths are broadcasts of one control register into the
  32 slices (record 003), and the top's are the scan inputs of the lower-row
  engines (record 004).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | self-checking testbenches of both levels |
| `model/` | base-matrix search, reference decoder, vector generator and their tests |
| `tests/cases/` | generated vector sets and the floorplan check's bad case |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings per level |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface datasheet and design review |
| `runs/` | table of flow runs and a record of each run that decided something |

## Building and testing

The tools are those of the machine: Verilator, Yosys with `read_slang`,
OpenROAD, KLayout, Python 3 with NumPy, the ASAP7 platform at `$FLOW_HOME`,
and the installed sign-off command `signoff`, which judges every level and is
needed for the checks below.

The test command is `make ci`. It runs the model tests, the sign-off bench and
mutant checks at both levels, the engine flow through global placement with the
floorplan check (which must also reject its bad case), and `signoff --early` on
the placed engine and on the top's netlist. `.ci/run` installs what it needs and
calls it.

Other targets are listed by `make help`, for example `make place LEVEL=ldec_engine`
and `make gplace LEVEL=ldec_top`. `build/` holds every output. Each flow stage
saves a database and reruns only when the content of its inputs changes.
