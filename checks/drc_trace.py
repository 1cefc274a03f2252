#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_trace.py
# DRC markers traced to the layout cells under them
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db

M4 = (40, 0)
NAME = 1


class Unreadable(Exception):
    pass


def markers(path, rule=None):
    """Markers of a sign-off violations file as (rule, x1, y1, x2, y2) in um."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    found = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            box = tuple(float(field) for field in fields[1:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
        if rule is None or fields[0] == rule:
            found.append((fields[0], *box))
    return found


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            if not size or (origin and (float(origin.group(1)), float(origin.group(2))) != (0, 0)):
                raise Unreadable(f"{path}: {name} has no SIZE or an ORIGIN other than 0 0")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable(f"no MACRO in {' '.join(paths)}")
    return sizes


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise Unreadable(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def sram_outlines(layout, top, sizes):
    """(master, instance path, outline in um) of every placed SRAM below the top."""
    targets = {layout.cell(name).cell_index(): name for name in sizes if layout.has_cell(name)}
    holders = {index for index in top.called_cells() if targets.keys() & set(layout.cell(index).called_cells())}
    found = []

    # SRAM cells are empty, so each outline is the LEF's size under the placement.
    def walk(cell, trans, path):
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in targets and index not in holders:
                continue
            if instance.is_regular_array():
                raise Unreadable(f"{layout.cell(index).name} is placed as an array in {cell.name}")
            name = path + [str(instance.property(NAME) or layout.cell(index).name)]
            placed = trans * instance.dcplx_trans
            if index in targets:
                width, height = sizes[targets[index]]
                found.append((targets[index], "/".join(name), placed * db.DBox(0, 0, width, height)))
            else:
                walk(layout.cell(index), placed, name)

    walk(top, db.DCplxTrans(), [])
    return found


def inside(box, outlines, slack):
    for master, name, outline in outlines:
        if outline.enlarged(slack, slack).contains(box.p1) and outline.enlarged(slack, slack).contains(box.p2):
            return master, name
    return None


def on_boundary(polygon, segment):
    """Whether a straight marker edge lies along an edge of the polygon, to within a database unit."""
    if segment.dx() == 0:
        polygon, segment = polygon.transformed(db.Trans.M45), segment.transformed(db.Trans.M45)
    for edge in polygon.each_edge():
        if edge.dy() == 0 and abs(edge.p1.y - segment.p1.y) <= 1:
            low, high = sorted((edge.p1.x, edge.p2.x))
            if low - 1 <= min(segment.p1.x, segment.p2.x) and max(segment.p1.x, segment.p2.x) <= high + 1:
                return True
    return False


def shapes_under(layout, top, layer, marker):
    """(cell name, instance path, shape box in um) of each shape on the layer that the marker sits on."""
    segment = db.Edge(*(round(value / layout.dbu) for value in marker))
    search = db.Box(segment.p1, segment.p2).enlarged(1, 1)
    is_edge = segment.dx() == 0 or segment.dy() == 0
    found = []
    iterator = db.RecursiveShapeIterator(layout, top, layer, search, False)
    while not iterator.at_end():
        polygon = iterator.shape().polygon.transformed(iterator.trans())
        if (on_boundary(polygon, segment) if is_edge else polygon.touches(search)):
            path = [str(element.inst().property(NAME) or element.inst().cell.name) for element in iterator.path()]
            found.append((iterator.cell().name, "/".join([top.name, *path]),
                          polygon.bbox().to_dtype(layout.dbu)))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description="Traces each DRC marker of a rule to the M4 shape and cell under it.")
    parser.add_argument("--violations", required=True, help="drc/violations.txt of a sign-off run")
    parser.add_argument("--gds", required=True, help="the level's GDS, as the run read it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM macros, for their outlines")
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--cells", default=r"^VIA_", help="cells whose M4 may carry the markers (regular expression)")
    parser.add_argument("--out", help="a table of every marker with its trace")
    args = parser.parse_args()

    try:
        found = markers(args.violations, args.rule)
        sizes = macro_sizes(args.lef)
        layout, top = read_layout(args.gds, args.top)
    except Unreadable as error:
        sys.exit(f"drc_trace: {error}")
    outlines = sram_outlines(layout, top, sizes)
    if not outlines:
        sys.exit(f"drc_trace: no SRAM of {', '.join(sizes)} is placed in {args.gds}: cannot judge")
    layer = layout.find_layer(*M4)
    if layer is None:
        sys.exit(f"drc_trace: {args.gds} has no M4 ({M4[0]}/{M4[1]})")

    # Each marker
    rows, untraced = [], []
    by_cell, by_master, by_sram = collections.Counter(), collections.Counter(), collections.Counter()
    for _, *marker in found:
        under = shapes_under(layout, top, layer, marker)
        under.sort(key=lambda shape: not re.search(args.cells, shape[0]))
        sram = inside(db.DBox(*marker), outlines, layout.dbu)
        if under and re.search(args.cells, under[0][0]) and sram:
            cell, path, shape = under[0]
            by_cell[cell] += 1
            by_master[sram[0]] += 1
            by_sram[sram[1].split("/")[-1]] += 1
        else:
            cell, path, shape = under[0] if under else ("-", "-", None)
            untraced.append((marker, cell, path, sram, bool(under)))
        rows.append((*marker, cell, path, shape, sram))

    if args.out:
        with open(args.out, "w") as table:
            table.write("x1\ty1\tx2\ty2\tcell\tpath\tshape\tsram\n")
            for *marker, cell, path, shape, sram in rows:
                outline = f"{sram[0]} {sram[1]}" if sram else "-"
                extent = f"{shape.width():.3f}x{shape.height():.3f}" if shape else "-"
                table.write("\t".join([*(f"{value:.4f}" for value in marker), cell, path, extent, outline]) + "\n")

    # Summary
    print(f"drc_trace: {args.rule}: {len(found)} markers in {args.violations}, {len(outlines)} SRAMs in {args.gds}")
    for title, counts in (("via cell", by_cell), ("SRAM type", by_master), ("SRAM", by_sram)):
        print(f"  {title:<34} {'markers':>8}")
        for name, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {name:<34} {count:>8}")
    for (x1, y1, x2, y2), cell, path, sram, under in untraced:
        where = f"in {sram[1]}" if sram else "outside every SRAM"
        shape = f"M4 of {cell} ({path})" if under else "no M4 shape"
        print(f"  untraced ({x1:.4f}, {y1:.4f})-({x2:.4f}, {y2:.4f}): on {shape}, {where}")
    print(f"drc_trace: {len(found) - len(untraced)} on via landings inside SRAMs, {len(untraced)} untraced")
    sys.exit(1 if untraced else 0)


if __name__ == "__main__":
    main()
