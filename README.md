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

The picture shows the engine after detailed placement (170 x 120 um): the APP
memories stand on the west and east edges with their pins facing the lanes,
and the ports lie on the north edge.

## Status

This is the trial netlist: RTL, testbenches, constraints and the flow through
placement at both levels. Nothing is signed off. The design has not been
routed, so no figure below is a sign-off figure. The flow's own figures come
from OpenSTA at SS with ideal clocks and estimated wires.

Targets against measured results are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Engine row period at 8 iterations | at most 3,600 cycles | 3,459 cycles | `signoff --only bench`, engine, commit da97b3a |
| Throughput of the top | at least 2.8 Gb/s | 3.108 Gb/s (6 engines) | `signoff --only bench`, top, commit da97b3a |
| Engine row period at the top | at most 3,600 cycles | 3,459 cycles | same run |
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps | engine placed WNS +0.3 ps; -612 ps at global route | runs 4 and 5, commit 825a160 |
| Placed cells | about 212,000 | about 237,000 with 6 engines (37,921 per engine) | run 4, record 001 |
| SLVT share | at most 32% | 1.5% (engine, placed) | run 4 |
| Engine floorplan cut count | below 85% of tracks | 86.5% | record 002 |
| Engine global-route overflow | none | 31,931 | run 5 |
| Static IR drop | 0.5% engine, 2.5% top | not run | |
| Hold at SS and FF | no violation | not run (no clock tree) | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed in this round: the specification (doc/spec.rst), the interface
datasheet (doc/interface.rst), the design review table with a new finding
(DR-12: Q messages held to 6 bits), the code search and the bit-exact
reference model with its tests, the full RTL of both levels, both testbenches,
`ENGINES` set to 6, constraints for both modes at both levels, and the flow
through placement. `signoff run --only lock,design,bench` passes at both
levels, and the engine's mutants pass.

Open:
- The top's mutant check catches 25 of 30 mutants against 26 required, so it
  stands in `signoff/pending` until the better tests land.
- The engine floorplan overflows at global route and its cut count is 86.5%.
  The outline is not frozen.
- The top level has reached global placement only (8 engines, before the
  engine count was set).
- Clock trees, routing, GDS and every layout sign-off check are not run.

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
