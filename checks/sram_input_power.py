#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_input_power.py
# Workload power with the SRAM bus inputs that sign-off's power leaves out
# -----------------------------------------------------------------------------
"""Holds a level's workload power, with the energy of the SRAMs' bus inputs
added, to the power goal of its limits.

The kit's SRAM views give each address, data and mask bit 0.013 pJ a toggle,
in internal_power groups of the bus. Sign-off's power charges each macro for
its clock and single-bit input pins only (its instance table, record 018), so
its power_mw leaves the bus inputs out. This check reckons them as
runs/power_instances.py does: the toggle density of each bus bit in sign-off's
activity times the Liberty energy. The engine's figure is its power_mw plus
its bus inputs; a top's is its power_mw plus, for each hardened engine in its
instance table, the engine run's bus inputs.

Writes OUT/report.txt and exits 1 where a figure is over its goal; a missing
folder, file, figure or goal stops it with an error and no report."""

import argparse
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "runs"))
from power_instances import energies, instances, sram_pins  # noqa: E402
from power_kinds import figures  # noqa: E402


def bus_inputs(folder):
    """The bus-input power of the folder's SRAMs in mW, with each instance's share."""
    rows = instances(folder)
    macros = [row for row in rows if "_ASAP7_" not in row[1]]
    liberty = {row[1]: energies(row[1]) for row in macros}
    srams = [row for row in macros if liberty[row[1]]]
    if not srams:
        raise SystemExit(f"{folder}: no SRAM instance in power/instances.tsv")
    _, inputs = sram_pins(folder, srams, liberty)
    return sum(row[2] for row in inputs), [(row[0], row[2]) for row in inputs]


def goal(limits):
    if not limits.is_file():
        raise SystemExit(f"missing limits {limits}")
    for entry in tomllib.loads(limits.read_text()).get("goal", []):
        if entry.get("figure") == "power_mw" and isinstance(entry.get("max"), (int, float)):
            return float(entry["max"])
    raise SystemExit(f"{limits}: no power_mw goal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", type=pathlib.Path, required=True, help="the engine's sign-off run folder")
    parser.add_argument("--top", type=pathlib.Path, help="a top's sign-off run folder")
    parser.add_argument("--engine-limits", type=pathlib.Path, required=True)
    parser.add_argument("--top-limits", type=pathlib.Path)
    parser.add_argument("--engine-cell", default="ldec_engine")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    engine_power = figures(args.engine)["total"]
    engine_bus, shares = bus_inputs(args.engine)
    for name, milliwatts in shares:
        lines.append(f"{args.engine.name} {name} bus inputs {milliwatts:.3f} mW")
    engine_goal = goal(args.engine_limits)
    engine_total = engine_power + engine_bus
    verdict = "PASS" if engine_total <= engine_goal else "FAIL"
    failed |= verdict == "FAIL"
    lines.append(f"{args.engine.name} power {engine_power:.2f} mW + SRAM bus inputs {engine_bus:.2f} mW = "
                 f"{engine_total:.2f} mW, goal {engine_goal:.1f} mW {verdict}")

    if args.top:
        if not args.top_limits:
            raise SystemExit("--top needs --top-limits")
        top_power = figures(args.top)["total"]
        count = sum(1 for row in instances(args.top) if row[1] == args.engine_cell)
        if not count:
            raise SystemExit(f"{args.top}: no {args.engine_cell} instance in power/instances.tsv")
        top_goal = goal(args.top_limits)
        top_total = top_power + count * engine_bus
        verdict = "PASS" if top_total <= top_goal else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{args.top.name} power {top_power:.2f} mW + {count} x {engine_bus:.2f} mW = "
                     f"{top_total:.2f} mW, goal {top_goal:.1f} mW {verdict}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
