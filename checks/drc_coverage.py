#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_coverage.py
# Sampled DRC windows drawn across sign-off runs
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

import klayout.db as db
import numpy as np

from drc_trace import Unreadable, inside, macro_sizes, markers, read_layout, sram_outlines

WINDOW_UM = 10
FIT_UM = 1.0
SMALL_UM = 1.0
STRAY_UM = 2.0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


class Grid:
    """The die cut into windows of about 10 um, as the drc note counts them."""

    def __init__(self, outline):
        self.outline = outline
        self.columns = math.ceil(outline.width() / WINDOW_UM)
        self.lines = math.ceil(outline.height() / WINDOW_UM)
        self.width, self.height = outline.width() / self.columns, outline.height() / self.lines

    def square(self, column, line):
        left, bottom = self.outline.left + column * self.width, self.outline.bottom + line * self.height
        return db.DBox(left, bottom, left + self.width, bottom + self.height)

    def near(self, point):
        squares = [(column, line) for column in range(self.columns) for line in range(self.lines)]
        return sorted(squares, key=lambda square: self.square(*square).center().distance(point))


def place(path, grid):
    """The grid square of one window file, which holds every shape near its window, cut whole."""
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise Unreadable(f"{path} holds {len(layout.top_cells())} top cells")
    cell = layout.top_cells()[0]
    boxes = np.array([(box.left, box.bottom, box.right, box.top) for index in layout.layer_indexes()
                      for box in (shape.bbox() for shape in cell.shapes(index).each())]).reshape(-1, 4) * layout.dbu
    small = boxes[(boxes[:, 2] - boxes[:, 0] <= SMALL_UM) & (boxes[:, 3] - boxes[:, 1] <= SMALL_UM)]
    if not len(small):
        raise Unreadable(f"{path} holds no shape under {SMALL_UM} um to place it by")
    center = db.DPoint(np.median(small[:, 0] + small[:, 2]) / 2, np.median(small[:, 1] + small[:, 3]) / 2)

    # A square fits when the file's shapes touch it, enlarged by a little more than the margin. Sign-off also
    # copies the nearest tap cell into each file for the latch-up rule, so one small cluster may lie apart.
    for square in grid.near(center):
        zone = grid.square(*square).enlarged(FIT_UM, FIT_UM)
        apart = boxes[(boxes[:, 2] < zone.left) | (boxes[:, 0] > zone.right) | (boxes[:, 3] < zone.bottom) | (boxes[:, 1] > zone.top)]
        if not len(apart) or max(apart[:, 2].max() - apart[:, 0].min(), apart[:, 3].max() - apart[:, 1].min()) <= STRAY_UM:
            return square
    raise Unreadable(f"{path} fits no window of the {grid.columns} x {grid.lines} grid")


def read_run(folder, grid, gds_digest, outlines, rule):
    """(seed, windows drawn, judged markers, markers outside the SRAMs) of one sign-off run."""
    try:
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{folder}: no drc check in report.json ({error})")
    if gds_digest not in report.get("inputs", {}).values():
        raise Unreadable(f"{folder} ran on another GDS than the one given")
    if drc.get("status") not in ("pass", "fail", "open"):
        raise Unreadable(f"{folder}: drc is {drc.get('status')}")

    # Windows
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    counted = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counted = [match for match in counted if match]
    drawn, total = (int(counted[0].group(1)), int(counted[0].group(2))) if counted else (len(files), len(files))
    if total != grid.columns * grid.lines:
        raise Unreadable(f"{folder}: the run counts {total} windows, the GDS's outline {grid.columns * grid.lines}")
    if len(files) != drawn:
        raise Unreadable(f"{folder}: the run drew {drawn} windows and kept {len(files)} window files")
    windows = [place(path, grid) for path in files]
    if len(set(windows)) != len(windows):
        raise Unreadable(f"{folder}: two window files fit the same window")

    # Judged markers
    judged = {rule} | {item["name"].split("/", 1)[1] for item in drc.get("items", []) if item["name"].startswith("rule/")}
    found = [marker for marker in markers(folder / "drc" / "violations.txt") if marker[0] in judged]
    outside = [marker for marker in found if not inside(db.DBox(*marker[1:]), outlines, 0.001)]
    seed = re.search(r"seed\D*(\d+)", folder.name)
    return (seed.group(1) if seed else "-"), set(windows), found, outside


def labels(squares):
    return " ".join(f"{column}:{line}" for column, line in sorted(squares))


def main():
    parser = argparse.ArgumentParser(description="Windows that the sampled DRC drew in several runs of one level.")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders of one level")
    parser.add_argument("--gds", required=True, help="the level's GDS, as the runs read it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM macros, for their outlines")
    parser.add_argument("--rule", default="M4.W.3", help="held to the SRAM outlines with the rules that the runs judge")
    parser.add_argument("--out", help="a table of every window and the runs that drew it")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        layout, top = read_layout(args.gds, args.top)
        outlines = sram_outlines(layout, top, sizes)
        grid = Grid(top.dbbox())
        gds_digest = digest(args.gds)
        runs = [(folder, *read_run(pathlib.Path(folder), grid, gds_digest, outlines, args.rule)) for folder in args.runs]
    except Unreadable as error:
        sys.exit(f"drc_coverage: {error}")

    # Each run
    print(f"drc_coverage: {args.top}, {grid.columns} x {grid.lines} windows of {grid.width:.3f} x {grid.height:.3f} um, "
          f"{len(outlines)} SRAMs")
    boxes = [outline for _, _, outline in outlines]
    on_srams = {(column, line) for column in range(grid.columns) for line in range(grid.lines)
                if any(grid.square(column, line).overlaps(box) for box in boxes)}
    print(f"  {'run':<36} {'seed':>4} {'windows':>8} {'new':>5} {'on SRAMs':>9} {'markers':>8} {'outside':>8}")
    union = set()
    for folder, seed, windows, found, apart in runs:
        print(f"  {folder:<36} {seed:>4} {len(windows):>8} {len(windows - union):>5} {len(windows & on_srams):>9} "
              f"{len(found):>8} {len(apart):>8}")
        union |= windows
    for folder, _, windows, _, _ in runs:
        print(f"  drawn in {folder}: {labels(windows)}")
    total = grid.columns * grid.lines
    never = {(column, line) for column in range(grid.columns) for line in range(grid.lines)} - union
    print(f"  never drawn (unchecked): {labels(never)}")

    if args.out:
        with open(args.out, "w") as table:
            table.write("column\tline\tleft\tbottom\tright\ttop\truns\n")
            for column in range(grid.columns):
                for line in range(grid.lines):
                    box = grid.square(column, line)
                    drew = ",".join(folder for folder, _, windows, _, _ in runs if (column, line) in windows) or "-"
                    table.write(f"{column}\t{line}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\t{drew}\n")

    # Verdict
    outside = [(folder, marker) for folder, _, _, _, apart in runs for marker in apart]
    for folder, (rule, x1, y1, x2, y2) in outside:
        print(f"  {rule} outside every SRAM at ({x1:.4f}, {y1:.4f})-({x2:.4f}, {y2:.4f}) in {folder}")
    print(f"drc_coverage: {len(union)} of {total} windows drawn ({100 * len(union) / total:.1f}%), "
          f"{len(union & on_srams)} of the {len(on_srams)} on SRAMs, {len(never)} unchecked, "
          f"{len(outside)} judged markers outside the SRAMs")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
