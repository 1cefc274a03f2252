#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_macro_pins.py
# Top DRC markers of one rule against the SRAM outlines
# -----------------------------------------------------------------------------
"""Fails unless every marker of the given rule in a sign-off DRC run of the top
lies inside an SRAM of an engine. The markers lie on the M4 landings of the
engine grid's M4-M5 vias over the SRAMs (0.096 um tall). The engine's own run
draws each SRAM as its LEF pins, whose M4 rails merge with the landings, and
the top's run reads the engine's GDS, where the SRAM cells are empty.
"""

import argparse
import re
import sys

SIZES = {"fakeram7_64x256": (33.25, 46.8), "fakeregfile_128x64": (8.36, 33.6)}


def components(path, pattern):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    found = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        name, master, x, y, orient = match.groups()
        if re.search(pattern, master):
            found.append((name, master, int(x) / units, int(y) / units, orient))
    size = (int(die.group(3)) / units, int(die.group(4)) / units)
    return found, size


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    args = parser.parse_args()

    # SRAM outlines in the top's coordinates
    srams, (engine_width, engine_height) = components(args.engine_def, r"^fake")
    engines, _ = components(args.top_def, r"^ldec_engine$")
    if not srams or not engines:
        sys.exit(f"drc_macro_pins: {len(srams)} SRAMs, {len(engines)} engines found: cannot judge")
    boxes = []
    for _, _, engine_x, engine_y, engine_orient in engines:
        for _, master, x, y, _ in srams:
            width, height = SIZES[master]
            low, high = y, y + height
            if engine_orient in ("MX", "FS"):
                low, high = engine_height - high, engine_height - low
            boxes.append((engine_x + x, engine_y + low, engine_x + x + width, engine_y + high))

    # Markers
    inside = 0
    outside = []
    for line in open(args.violations):
        fields = line.split()
        if not fields or fields[0] != args.rule:
            continue
        if len(fields) != 5:
            sys.exit(f"drc_macro_pins: unparsed line: {line.strip()}")
        x, y = float(fields[1]), float(fields[2])
        if any(box[0] - 0.01 <= x <= box[2] + 0.01 and box[1] - 0.01 <= y <= box[3] + 0.01 for box in boxes):
            inside += 1
        else:
            outside.append((x, y))
    print(f"drc_macro_pins: {args.rule}: {inside} markers inside the {len(boxes)} SRAMs, {len(outside)} outside")
    for x, y in outside[:10]:
        print(f"  outside an SRAM at ({x:.3f}, {y:.3f})")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
