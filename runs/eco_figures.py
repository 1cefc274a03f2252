#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_figures.py
# ECO closing slack beside sign-off's, for run records
# -----------------------------------------------------------------------------
"""Prints one reStructuredText table with, for each level given as
RUN_DIR:SIGNOFF_DIR, the setup and hold slack of the ECO's last pass (from
the close step's extracted figures in the run's reports/eco*.summary) beside
the sign-off run's (from its report.json), and their difference. The flow
times the func constraints with scan_en free, so its hold is set beside the
lesser of the two modes' hold at the same corner. A difference over the
tolerance is marked. A missing summary, an ECO figure that no extraction
gave, or a missing sign-off figure stops the script with an error."""

import argparse
import json
import pathlib
import re

PAIRS = [
    ("setup SS", "after_wns_ss_ps", ["setup_slack_func_SS_ns"]),
    ("hold SS", "after_whs_ss_ps", ["hold_slack_func_SS_ns", "hold_slack_shift_SS_ns"]),
    ("hold FF", "after_whs_ff_ps", ["hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"]),
]


def eco_figures(run: pathlib.Path) -> tuple[str, dict[str, float]]:
    """The figures of the last pass that has a close step's figures."""
    found = None
    for name in ["eco.summary", "eco_2.summary", "eco_3.summary"]:
        path = run / "reports" / name
        if not path.is_file():
            continue
        values = {}
        for line in path.read_text().splitlines():
            match = re.match(r"^(\S+)\s+(-?[\d.]+)$", line.strip())
            if not match:
                raise SystemExit(f"{path}: unparsed line '{line}'")
            values[match.group(1)] = float(match.group(2))
        if not all(key in values for _, key, _ in PAIRS):
            raise SystemExit(f"{path}: no extracted closing figures (after_*)")
        found = (name, values)
    if found is None:
        raise SystemExit(f"no ECO summary in {run}/reports")
    return found


def signoff_figures(folder: pathlib.Path) -> dict[str, float]:
    report = folder / "report.json"
    if not report.is_file():
        raise SystemExit(f"missing report {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    values = {}
    for _, _, keys in PAIRS:
        for key in keys:
            if not isinstance(figures.get(key), (int, float)):
                raise SystemExit(f"{report}: no figure {key}")
            values[key] = float(figures[key]) * 1000.0
    return values


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="RUN_DIR:SIGNOFF_DIR for each level")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - Level\n     - Slack\n     - ECO (ps)\n     - Sign-off (ps)\n     - Difference (ps)")
    for level in args.levels:
        run, _, folder = level.partition(":")
        if not folder:
            raise SystemExit(f"give RUN_DIR:SIGNOFF_DIR, not {level}")
        summary, eco = eco_figures(pathlib.Path(run))
        signoff = signoff_figures(pathlib.Path(folder))
        for label, eco_key, signoff_keys in PAIRS:
            ours = eco[eco_key]
            theirs = min(signoff[key] for key in signoff_keys)
            difference = ours - theirs
            mark = " (over tolerance)" if abs(difference) > args.tolerance_ps else ""
            print(f"   * - {pathlib.Path(run).name} ({summary})\n     - {label}\n     - {ours:+.1f}"
                  f"\n     - {theirs:+.1f}\n     - {difference:+.1f}{mark}")


if __name__ == "__main__":
    main()
