#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_kinds.py
# Workload power by kind from sign-off run reports
# -----------------------------------------------------------------------------
"""Prints one reStructuredText table of the workload power of each sign-off
run folder given, split by kind, from the power figures of the folder's
report.json. A folder without a report or without one of the figures stops
the script with an error."""

import argparse
import json
import pathlib

KINDS = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]


def figures(folder: pathlib.Path) -> dict[str, float]:
    report = folder / "report.json"
    if not report.is_file():
        raise SystemExit(f"missing report {report}")
    data = json.loads(report.read_text())
    power = data.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise SystemExit(f"{report}: the power check did not pass ({power.get('status')})")
    values = {}
    for kind, key in KINDS:
        entry = power.get("figures", {}).get(key)
        if entry is None or not isinstance(entry.get("value"), (int, float)):
            raise SystemExit(f"{report}: no figure {key}")
        values[kind] = float(entry["value"])
    return values


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="sign-off run folders")
    parser.add_argument("--names", nargs="+", help="column titles, one for each folder")
    args = parser.parse_args()
    names = args.names or [folder.name for folder in args.folders]
    if len(names) != len(args.folders):
        raise SystemExit("give one name for each folder")
    columns = [figures(folder) for folder in args.folders]

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Kind (mW)")
    for name in names:
        print(f"     - {name}")
    for kind, _ in KINDS:
        print(f"   * - {kind}")
        for column in columns:
            print(f"     - {column[kind]:.2f}")


if __name__ == "__main__":
    main()
