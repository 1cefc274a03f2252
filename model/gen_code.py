#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_code.py
# Seeded base matrix search and code table writer
# -----------------------------------------------------------------------------

import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ldec_model as model  # noqa: E402

SEED           = 1729
SHIFT_TRIES    = 400
CANDIDATES     = 200
TARGET_RANK    = model.CHECKS - 1

MODEL_DIR      = pathlib.Path(__file__).resolve().parent
REPO_DIR       = MODEL_DIR.parent
PACKAGE_PATH   = REPO_DIR / "rtl" / "ldec_code_pkg.sv"
JSON_PATH      = MODEL_DIR / "ldec_code.json"
GENERATOR      = "model/gen_code.py"

LANES = model.LANES
HALF  = LANES // 2


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def assign_layers(rng):
    """Per column: the layer of its weight-2 circulant and its two weight-1 layers."""
    heavy = [layer for layer in range(model.LAYERS) for _ in range(model.HEAVY_SLOTS)]
    rng.shuffle(heavy)
    light_count = model.SLOTS - model.HEAVY_SLOTS
    pool = [layer for layer in range(model.LAYERS) for _ in range(light_count)]
    rng.shuffle(pool)
    light = [pool[2 * column:2 * column + 2] for column in range(model.COLUMNS)]

    def faults(column):
        first, second = light[column]
        return int(first == second) + int(heavy[column] in (first, second))

    total = sum(faults(column) for column in range(model.COLUMNS))
    while total:
        bad = [column for column in range(model.COLUMNS) if faults(column)]
        column = rng.choice(bad)
        other = rng.randrange(model.COLUMNS)
        if other == column:
            continue
        place, other_place = rng.randrange(2), rng.randrange(2)
        before = faults(column) + faults(other)
        light[column][place], light[other][other_place] = light[other][other_place], light[column][place]
        after = faults(column) + faults(other)
        if after > before:
            light[column][place], light[other][other_place] = light[other][other_place], light[column][place]
        else:
            total += after - before
    return heavy, light


def difference_sets(placement):
    """Row offsets r - r' per layer pair at which a column joins two check rows."""
    result = {}
    layers = sorted(placement)
    for first_index, first in enumerate(layers):
        for second in layers[first_index + 1:]:
            result[(first, second)] = {(b - a) % LANES for a in placement[first] for b in placement[second]}
    return result


def assign_shifts(rng, heavy, light):
    """Shifts with no 4-cycle, or None when a column can't be placed."""
    used_offsets = {}
    used_spacing = {layer: set() for layer in range(model.LAYERS)}
    placements = {}
    order = list(range(model.COLUMNS))
    rng.shuffle(order)
    for column in order:
        for _ in range(SHIFT_TRIES):
            first = rng.randrange(LANES)
            second = rng.randrange(LANES)
            spacing = (second - first) % LANES
            if spacing == 0 or spacing == HALF:
                continue
            spacing_class = min(spacing, LANES - spacing)
            if spacing_class in used_spacing[heavy[column]]:
                continue
            placement = {heavy[column]: sorted((first, second))}
            for layer in light[column]:
                placement[layer] = [rng.randrange(LANES)]
            offsets = difference_sets(placement)
            if any(offsets[pair] & used_offsets.get(pair, set()) for pair in offsets):
                continue
            for pair, values in offsets.items():
                used_offsets.setdefault(pair, set()).update(values)
            used_spacing[heavy[column]].add(spacing_class)
            placements[column] = placement
            break
        else:
            return None
    return placements


def build_layers(placements):
    layers = []
    for layer in range(model.LAYERS):
        entries = [(len(placement[layer]), column, placement[layer])
                   for column, placement in placements.items() if layer in placement]
        heavy = sorted((column, shifts) for weight, column, shifts in entries if weight == 2)
        light = sorted((column, shifts) for weight, column, shifts in entries if weight == 1)
        layers.append([{"column": column, "shifts": list(shifts)} for column, shifts in heavy + light])
    return layers


def search():
    rng = random.Random(SEED)
    for candidate in range(1, CANDIDATES + 1):
        heavy, light = assign_layers(rng)
        placements = assign_shifts(rng, heavy, light)
        if placements is None:
            continue
        layers = build_layers(placements)
        problems = model.structure_problems(layers)
        if problems:
            raise RuntimeError("search produced an illegal table: " + "; ".join(problems))
        matrix = model.parity_matrix(layers)
        if not model.four_cycle_free(matrix):
            raise RuntimeError("search produced a 4-cycle")
        rank = model.gf2_rank(matrix)
        if rank == TARGET_RANK:
            return candidate, layers, rank
    raise RuntimeError(f"no table of rank {TARGET_RANK} in {CANDIDATES} candidates")


# -----------------------------------------------------------------------------
# Table encodings
# -----------------------------------------------------------------------------

def slot_word(entry):
    shifts = entry["shifts"]
    heavy = int(len(shifts) == 2)
    second = shifts[1] if heavy else 0
    return (heavy << 16) | (entry["column"] << 10) | (shifts[0] << 5) | second


def column_word(layers, column):
    found = []
    for layer, slots in enumerate(layers):
        for entry in slots:
            if entry["column"] == column:
                found.append((layer, entry["shifts"]))
    found.sort()
    word = 0
    for layer, shifts in found:
        word = (word << 8) | (layer << 5) | shifts[0]
    which = next(index for index, (_, shifts) in enumerate(found) if len(shifts) == 2)
    return (word << 7) | (which << 5) | found[which][1][1]


# -----------------------------------------------------------------------------
# Writers
# -----------------------------------------------------------------------------

def package_text(layers, candidate):
    slot_words = [slot_word(entry) for slots in layers for entry in slots]
    column_words = [column_word(layers, column) for column in range(model.COLUMNS)]
    lines = [
        "// -----------------------------------------------------------------------------",
        "// ldec_code_pkg.sv",
        f"// Code tables, generated by {GENERATOR}",
        "// -----------------------------------------------------------------------------",
        f"// Generated file (seed {SEED}, candidate {candidate}). Rerun {GENERATOR} to change it.",
        "",
        "package ldec_code_pkg;",
        "",
        "  localparam int LAYERS       = 8;",
        "  localparam int COLUMNS      = 64;",
        "  localparam int LANES        = 32;",
        "  localparam int SLOTS        = 24;",
        "  localparam int SLOT_BITS    = 17;",
        "  localparam int COLUMN_BITS  = 31;",
        "",
        "  // ---------------------------------------------------------------------------",
        "  // Slot table, entry layer*24 + slot",
        "  // ---------------------------------------------------------------------------",
        "  //   [16]     weight2",
        "  //   [15:10]  column",
        "  //   [9:5]    shift0",
        "  //   [4:0]    shift1 (0 for weight 1)",
        "  // The tables are flat vectors with entry k at bits [k*WIDTH +: WIDTH] because",
        "  // Icarus does not accept array parameters. Read them through the functions.",
        "  localparam logic [192*SLOT_BITS-1:0] SLOT_TABLE = {",
    ]
    for layer in reversed(range(model.LAYERS)):
        lines.append(f"    // layer {layer}")
        for slot in reversed(range(model.SLOTS)):
            index = layer * model.SLOTS + slot
            last = index == 0
            lines.append(f"    17'h{slot_words[index]:05x}{'' if last else ','}  // {index:3d}  slot {slot:2d}")
    lines += [
        "  };",
        "",
        "  // ---------------------------------------------------------------------------",
        "  // Column table, entry column",
        "  // ---------------------------------------------------------------------------",
        "  // Circulants a, b, c of the column in increasing layer order.",
        "  //   [30:28]  layer_a     [27:23]  shift_a",
        "  //   [22:20]  layer_b     [19:15]  shift_b",
        "  //   [14:12]  layer_c     [11:7]   shift_c",
        "  //   [6:5]    heavy       (0 = a, 1 = b, 2 = c is the weight-2 circulant)",
        "  //   [4:0]    shift1      (second shift of the weight-2 circulant)",
        "  // The shift field of the weight-2 circulant holds its shift0.",
        "  localparam logic [64*COLUMN_BITS-1:0] COLUMN_TABLE = {",
    ]
    for column in reversed(range(model.COLUMNS)):
        last = column == 0
        lines.append(f"    31'h{column_words[column]:08x}{'' if last else ','}  // {column:2d}")
    lines += [
        "  };",
        "",
        "  // ---------------------------------------------------------------------------",
        "  // Table access",
        "  // ---------------------------------------------------------------------------",
        "  function automatic logic [SLOT_BITS-1:0] slot_entry(input logic [7:0] index);",
        "    return SLOT_TABLE[SLOT_BITS*index +: SLOT_BITS];",
        "  endfunction",
        "",
        "  function automatic logic [COLUMN_BITS-1:0] column_entry(input logic [5:0] column);",
        "    return COLUMN_TABLE[COLUMN_BITS*column +: COLUMN_BITS];",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def json_text(layers, candidate, rank):
    table = {
        "generated_by": f"{GENERATOR} (seed {SEED}, candidate {candidate}); generated file, do not edit",
        "seed":         SEED,
        "candidate":    candidate,
        "layers_count": model.LAYERS,
        "columns":      model.COLUMNS,
        "lanes":        model.LANES,
        "slots":        model.SLOTS,
        "rank":         rank,
        "layers":       [[{"column": entry["column"], "shifts": entry["shifts"]} for entry in slots]
                         for slots in layers],
    }
    text = json.dumps(table, indent=1)
    # One slot per line keeps the file readable.
    text = text.replace('{\n    "column": ', '{"column": ').replace(',\n    "shifts": [\n     ', ', "shifts": [')
    text = text.replace('\n    ]\n   }', ']}').replace(',\n     ', ', ')
    return text + "\n"


def write_if_changed(path, text):
    path = pathlib.Path(path)
    if path.exists() and path.read_text() == text:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return True


def main():
    candidate, layers, rank = search()
    json_body = json_text(layers, candidate, rank)
    if json.loads(json_body)["layers"] != layers:
        raise RuntimeError("JSON table does not read back")
    print(f"seed {SEED}, candidate {candidate}")
    print(f"GF(2) rank of H     {rank}")
    print(f"user bits possible  {model.ROW_BITS - rank}")
    print(f"user bits used      {model.USER_BITS}")
    for path, text in ((PACKAGE_PATH, package_text(layers, candidate)), (JSON_PATH, json_body)):
        state = "written" if write_if_changed(path, text) else "unchanged"
        print(f"{path.relative_to(REPO_DIR)}  {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
