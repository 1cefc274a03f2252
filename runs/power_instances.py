#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_instances.py
# Workload power by macro, register bank and clock tree
# -----------------------------------------------------------------------------
"""Prints reStructuredText tables of the workload power of each sign-off run
folder given: its macros with their allowance, the SRAM clock pins, the
register banks, the instances by kind and the totals.

An SRAM clock pin costs P = D x E x 1 GHz, with D its toggles per cycle from
activity.tcl and E the Liberty energy per edge. A free-running clock has D = 2,
so P = 2 x 1.345 pJ x 1 GHz = 2.69 mW. A clock gate open only in the enabled
cycles would save P x (1 - duty of the pin's enable).

Clock buffers are the instances named clkbuf_* or delaybuf_*, clock gates the
ICG* cells, hold cells the HB* cells and instances named hold* or eco_hold*.
A missing file, column or figure, or instances and allowances more than 0.5 %
off the report's power_mw, stop the script with an error."""

import argparse
import json
import os
import pathlib
import re
import tomllib

from power_kinds import KINDS, figures

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
LIMITS = pathlib.Path(__file__).resolve().parent.parent / "signoff"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
TOLERANCE = 0.005

FLOP = re.compile(r"(S?DFF|SDF|ASYNC_DFF)")
YOSYS = re.compile(r"\$_([A-Z]+)_\w*$")


def instances(folder):
    """Rows of instance, cell and power in mW (internal, switching, leakage, total)."""
    path = folder / "power/instances.tsv"
    if not path.is_file():
        raise SystemExit(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{path}: the columns are not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], *(float(field) * 1e3 for field in fields[2:6])))
        except (IndexError, ValueError):
            raise SystemExit(f"{path} line {number}: not six columns with four numbers")
    return rows


def activity(folder, prefixes):
    path = folder / "activity/activity.tcl"
    if not path.is_file():
        raise SystemExit(f"missing activity {path}")
    found = {}
    for name, density, duty in re.findall(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', path.read_text(), re.M):
        name = name.replace("\\", "")
        if name.startswith(prefixes):
            found[name] = (float(density), float(duty))
    return found


def energies(cell):
    """{pin: (energy per edge in pJ, clock, bus)} of the input pins with internal power."""
    path = KIT / f"{cell}.lib"
    if not path.is_file():
        return None
    text = path.read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    scale = {"pf": 1.0, "ff": 1e-3}.get(unit[1].lower()) if unit else None
    if scale is None:
        raise SystemExit(f"{path}: no capacitive_load_unit in pF or fF")
    pins = {}
    for group in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth, end = 1, group.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[group.end():end]
        if "direction : input" not in body or "internal_power" not in body:
            continue
        tables = re.findall(r"(?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body)
        values = [float(value) for table in tables for value in re.findall(r"[-\d.eE+]+", table.replace('"', " "))]
        pins[group[2]] = (scale * sum(values) / len(values), "clock : true" in body, group[1] == "bus")
    return pins


def allowances(folder, top, cells):
    limits = LIMITS / f"{top}.limits.toml"
    if not limits.is_file():
        raise SystemExit(f"missing limits {limits}")
    fixed = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    found = {}
    for cell in cells:
        # A hardened block counts with the power of its own run, found beside this one.
        sibling = folder.parent / folder.name.replace(top, cell)
        found[cell] = float(fixed.get(cell, 0.0))
        if cell not in fixed and (sibling / "report.json").is_file():
            found[cell] = figures(sibling)["total"]
    return found


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1\n")
    for row in [header, *rows]:
        print("\n".join(f"   {'*' if index == 0 else ' '} - {value}" for index, value in enumerate(row)))
    print()


def kind(name, cell):
    if name.startswith(("clkbuf_", "delaybuf_")):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if FLOP.match(cell):
        return "flip-flops"
    if cell.startswith("HB") or name.startswith(("hold", "eco_hold")):
        return "hold cells"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and tap"
    return "other logic"


def sram_pins(folder, macros, liberty):
    """The clock pins with their gating saving, and the power of the other inputs, in mW."""
    pins = activity(folder, tuple(row[0] + "." for row in macros if liberty[row[1]]))
    clocks, inputs = [], []
    for name, cell, internal, *_ in macros:
        if not liberty[cell]:
            continue
        charged = internal
        spent = {False: 0.0, True: 0.0}
        for pin, (energy, clock, bus) in liberty[cell].items():
            if not clock:
                # Reckon these from the Liberty too, as the timer's figure leaves out the bus pins.
                pattern = re.escape(f"{name}.{pin}") + (r"\[\d+\]" if bus else "")
                toggles = sum(value for key, (value, _) in pins.items() if re.fullmatch(pattern, key))
                spent[bus] += toggles * energy * 1e-9
                continue
            enable = ENABLES.get(pin)
            if f"{name}.{pin}" not in pins or f"{name}.{enable}" not in pins:
                raise SystemExit(f"{folder}: no activity for {name}.{pin} or {name}.{enable}")
            density, duty = pins[f"{name}.{pin}"][0], pins[f"{name}.{enable}"][1]
            milliwatts = density * energy * 1e-9
            clocks.append((name, pin, density * 1e-9, milliwatts, enable, duty, milliwatts * (1 - duty)))
            charged -= milliwatts
        inputs.append((name, spent[False], spent[True], charged))
    return clocks, inputs


def banks(rows):
    """{register: [Yosys types, bits, mW]} of the flip-flops."""
    found = {}
    for name, cell, *_, milliwatts in rows:
        if not FLOP.match(cell):
            continue
        suffix = YOSYS.search(name)
        key = re.sub(r"\[\d+\]", "", name[:suffix.start()]) if suffix else re.sub(r"\d+", "*", name)
        entry = found.setdefault(key, [set(), 0, 0.0])
        entry[0].add(suffix[1] if suffix else "-")
        entry[1] += 1
        entry[2] += milliwatts
    return found


def breakdown(folder):
    power = figures(folder)
    top = json.loads((folder / "report.json").read_text()).get("top")
    if not top:
        raise SystemExit(f"{folder}/report.json: no top")
    rows = instances(folder)
    macros = [row for row in rows if "_ASAP7_" not in row[1]]
    allowance = allowances(folder, top, sorted({row[1] for row in macros}))
    liberty = {cell: energies(cell) for cell in allowance}

    # totals check
    fixed = sum(allowance[row[1]] for row in macros)
    total = sum(row[5] for row in rows) + fixed
    if abs(total - power["total"]) > TOLERANCE * power["total"]:
        raise SystemExit(f"{folder}: instances with allowances sum to {total:.3f} mW, "
                         f"report.json says {power['total']:.3f} mW")

    # grouping
    clocks, inputs = sram_pins(folder, macros, liberty)
    registers = banks(rows)
    ranked = sorted(registers.items(), key=lambda item: -item[1][2])
    kinds = {}
    for name, cell, *values in rows:
        entry = kinds.setdefault("macros" if "_ASAP7_" not in cell else kind(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate([1, *values]):
            entry[index] += value
    kinds.setdefault("macros", [0, 0.0, 0.0, 0.0, 0.0])[4] += fixed

    # macros
    print(f"{folder.name}\n{'=' * len(folder.name)}\n")
    liberty_sum = sum(row[5] for row in macros)
    table(f"Macros of {folder.name} (mW)",
          ["Instance", "Cell", "Internal", "Switching", "Leakage", "Liberty", "Allowance", "Total"],
          [[name, cell, *(f"{value:.3f}" for value in values), f"{allowance[cell]:.2f}",
            f"{values[3] + allowance[cell]:.3f}"] for name, cell, *values in macros]
          + [["all", "", "", "", "", f"{liberty_sum:.3f}", f"{fixed:.2f}", f"{liberty_sum + fixed:.3f}"],
             ["macro_power_mw of report.json", "", "", "", "", "", "", f"{power['macro']:.3f}"]])

    # SRAM pins
    if clocks:
        table("Liberty energy of the SRAM input pins (pJ per edge)", ["Cell", "Pin", "Clock", "Bus", "Energy"],
              [[cell, pin, "yes" if clock else "", "yes" if bus else "", f"{energy:.3f}"]
               for cell, pins in liberty.items() if pins for pin, (energy, clock, bus) in pins.items()])
        table(f"SRAM clock pins of {folder.name}",
              ["Instance", "Pin", "Toggles/ns", "Power (mW)", "Enable", "Enable duty", "Gating saving (mW)"],
              [[name, pin, f"{toggles:.3f}", f"{milliwatts:.3f}", enable, f"{duty:.3f}", f"{saving:.3f}"]
               for name, pin, toggles, milliwatts, enable, duty, saving in clocks]
              + [["all", f"{len(clocks)} pins", "", f"{sum(row[3] for row in clocks):.3f}", "", "",
                  f"{sum(row[6] for row in clocks):.3f}"]])
        table(f"Other SRAM inputs of {folder.name} (mW)",
              ["Instance", "Scalar inputs", "Bus inputs", "Charged beyond clock pins"],
              [[name, f"{scalar:.4f}", f"{bus:.4f}", f"{charged:.4f}"] for name, scalar, bus, charged in inputs])

    # register banks
    rest = [entry for _, entry in ranked[25:]]
    enabled = [entry for entry in registers.values() if any("E" in flavour for flavour in entry[0])]
    summary = [(f"{len(rest)} other banks", rest)] * bool(rest)
    summary += [("with an enable", enabled), ("all", registers.values())]
    table(f"Register banks of {folder.name}", ["Register", "Type", "Bits", "Power (mW)"],
          [[f"``{key}``", "/".join(sorted(types)), bits, f"{milliwatts:.3f}"]
           for key, (types, bits, milliwatts) in ranked[:25]]
          + [[label, "", sum(entry[1] for entry in group), f"{sum(entry[2] for entry in group):.3f}"]
             for label, group in summary])

    # clock tree and totals
    order = ["clock buffers", "clock gates", "flip-flops", "hold cells", "other logic", "fill, decap and tap", "macros"]
    table(f"Instances of {folder.name} by kind (mW)", ["Kind", "Count", "Internal", "Switching", "Leakage", "Total"],
          [[group, kinds[group][0], *(f"{value:.3f}" for value in kinds[group][1:])]
           for group in order if group in kinds]
          + [["clock_power_mw of report.json", "", "", "", "", f"{power['clock']:.3f}"]])
    summed = {"total": total, "macro": liberty_sum + fixed}
    for index, name in enumerate(["internal", "switching", "leakage"], 2):
        summed[name] = sum(row[index] for row in rows)
    table(f"Totals of {folder.name} (mW)", ["Kind", "report.json", "instances.tsv and allowances"],
          [[name, f"{power[name]:.3f}", f"{summed[name]:.3f}" if name in summed else ""] for name, _ in KINDS]
          + [["total without allowances", "", f"{total - fixed:.3f}"]])


def main() -> None:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="sign-off run folders")
    args = parser.parse_args()
    for folder in args.folders:
        breakdown(folder)


if __name__ == "__main__":
    main()
