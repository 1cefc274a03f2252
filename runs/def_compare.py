#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_compare.py
# Outline, pins, macros and spares of two DEFs
# -----------------------------------------------------------------------------
"""Compares a level's DEF from one release with another's: the die area, the
PINS section (names, layers, shapes and places), the places of the blocks
(SRAMs or engines) and the spare cells' names, with how far each spare moved.
Prints one line for each and exits 1 when the die, a pin or a block differs,
when the spares differ in name, or when a file lacks one of the sections."""

import argparse
import pathlib
import re
import sys

PLACED = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def sections(path: pathlib.Path) -> dict:
    if not path.is_file():
        raise SystemExit(f"missing DEF {path}")
    text = path.read_text()
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (die and pins and components):
        raise SystemExit(f"{path}: no DIEAREA, PINS or COMPONENTS section")
    blocks, spares = {}, {}
    for line in components.group(1).splitlines():
        match = PLACED.match(line)
        if not match:
            continue
        name, cell, x, y, orient = match.groups()
        if cell.startswith(("fakeram", "fakeregfile", "ldec_")):
            blocks[name] = (cell, int(x), int(y), orient)
        elif name.startswith("spare_"):
            spares[name] = (int(x), int(y))
    # Net names of pins may follow the netlist's escapes; the shapes and places are what count.
    pin_text = re.sub(r"\+ NET \S+", "", pins.group(1))
    return {"die": die.group(0), "pins": pin_text, "blocks": blocks, "spares": spares}


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    args = parser.parse_args()
    old, new = sections(args.old), sections(args.new)
    failed = False

    same = old["die"] == new["die"]
    failed |= not same
    print(f"die area     {'equal' if same else 'differs'}: {new['die']}")

    count = len(re.findall(r"^\s*- ", new["pins"], re.M))
    same = old["pins"] == new["pins"]
    failed |= not same
    print(f"pins         {'equal' if same else 'differ'}: {count} pins")

    same = old["blocks"] == new["blocks"]
    failed |= not same
    print(f"blocks       {'equal' if same else 'differ'}: {len(new['blocks'])} placed")

    if set(old["spares"]) != set(new["spares"]):
        failed = True
        print(f"spares       differ in name: {len(old['spares'])} and {len(new['spares'])}")
    else:
        moved = max((abs(old["spares"][name][0] - place[0]) + abs(old["spares"][name][1] - place[1])
                     for name, place in new["spares"].items()), default=0)
        print(f"spares       {len(new['spares'])} with equal names, moved {moved / 1000:.2f} um at most")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
