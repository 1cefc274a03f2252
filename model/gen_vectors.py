#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py
# Deterministic test vector sets for the row decoder
# -----------------------------------------------------------------------------

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import ldec_model as model  # noqa: E402

SEED       = 4157
RATE       = model.USER_BITS / model.ROW_BITS
LLR_LIMIT  = 31
BEATS      = model.ROW_BITS // model.LANES

MODEL_DIR  = pathlib.Path(__file__).resolve().parent
REPO_DIR   = MODEL_DIR.parent
CASES_DIR  = REPO_DIR / "tests" / "cases"
GENERATOR  = "model/gen_vectors.py"

CODE = model.load_code()


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

def noise_sigma(ebn0_db):
    return math.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def channel_scale(ebn0_db):
    return 2.0 / noise_sigma(ebn0_db) ** 2


def random_codeword(rng):
    return CODE.encode(np.array([rng.getrandbits(1) for _ in range(model.USER_BITS)]))


def awgn_llr(rng, word, ebn0_db, scale_factor=1.0):
    sigma = noise_sigma(ebn0_db)
    received = 1.0 - 2.0 * word + np.array([rng.gauss(0.0, sigma) for _ in range(model.ROW_BITS)])
    scale = scale_factor * channel_scale(ebn0_db)
    return np.clip(np.rint(received * scale), -LLR_LIMIT, LLR_LIMIT).astype(np.int64)


def signed(word, magnitude):
    return np.where(word == 1, -magnitude, magnitude).astype(np.int64)


def neighbours(bits):
    checks = np.flatnonzero(CODE.matrix[:, bits].any(axis=1))
    return np.flatnonzero(CODE.matrix[checks].any(axis=0))


# -----------------------------------------------------------------------------
# Iteration history
# -----------------------------------------------------------------------------

def iteration_log(llr, mask=None, retry=False, max_iter=8, early_stop=True):
    """Per iteration: whether a layer write changed a hard decision, and the parities read."""
    app = model.load_row(llr, mask, retry)
    edge_column = np.arange(model.EDGES)[:, None]
    old_state = [None] * model.LAYERS
    old_signs = [None] * model.LAYERS
    log = []
    for iteration in range(model.effective_iterations(max_iter)):
        changed = False
        parity = np.zeros((model.LAYERS, model.LANES), dtype=bool)
        for layer in range(model.LAYERS):
            bits = CODE.edges[layer]
            read_values = app[bits]
            if iteration == 0:
                old_messages = np.zeros_like(read_values)
            else:
                state = old_state[layer]
                old_messages = model.check_message(state["minimum0"], state["minimum1"], state["index"],
                                                   state["sign"], edge_column, old_signs[layer])
            _, signs, state = model.scan_checks(read_values, old_messages)
            parity[layer] = np.bitwise_xor.reduce(read_values < 0, axis=0)
            new_messages = model.check_message(state["minimum0"], state["minimum1"], state["index"],
                                               state["sign"], edge_column, signs)
            updated = model.combined_update(app, bits, new_messages, old_messages)
            touched = CODE.layer_bits[layer]
            changed |= bool(np.any((updated[touched] < 0) != (app[touched] < 0)))
            app = updated
            old_state[layer] = state
            old_signs[layer] = signs
        log.append({"changed": changed, "parity": parity})
        if early_stop and not changed and not parity.any():
            break
    return log


def stalled(step):
    return not step["changed"] and step["parity"].any()


# -----------------------------------------------------------------------------
# Row builders, each returns (llr, mask, retry)
# -----------------------------------------------------------------------------

def build_awgn(ebn0_values, scale_factor=1.0):
    def build(rng, index):
        word = random_codeword(rng)
        return awgn_llr(rng, word, ebn0_values[index % len(ebn0_values)], scale_factor), None, False
    return build


def build_retry(rng, index):
    word = random_codeword(rng)
    llr = awgn_llr(rng, word, RETRY_EBN0)
    flipped = np.array(rng.sample(range(model.ROW_BITS), rng.randint(3, 6)))
    llr[flipped] = signed(1 - word[flipped], np.array([rng.randint(20, LLR_LIMIT) for _ in flipped]))

    # The mask pins correct bits next to the flipped ones, never a flipped bit.
    candidates = np.setdiff1d(neighbours(flipped), flipped)
    candidates = candidates[(llr[candidates] < 0) == (word[candidates] == 1)]
    mask = np.zeros(model.ROW_BITS, dtype=bool)
    mask[[bit for bit in candidates if rng.random() < RETRY_COVER]] = True
    return llr, mask, True


def build_one_iter(rng, index):
    word = random_codeword(rng)
    llr = signed(word, np.array([rng.randint(10, LLR_LIMIT) for _ in range(model.ROW_BITS)]))
    wrong = rng.randrange(model.ROW_BITS)
    llr[wrong] = signed(1 - word[wrong], rng.randint(1, 4))
    return llr, None, False


def build_saturate(rng, index):
    word = random_codeword(rng)
    magnitude = np.full(model.ROW_BITS, LLR_LIMIT)
    softened = [bit for bit in range(model.ROW_BITS) if rng.random() < 0.15]
    magnitude[softened] = [rng.randint(0, LLR_LIMIT) for _ in softened]
    llr = signed(word, magnitude)
    strong = np.array(rng.sample(range(model.ROW_BITS), rng.randint(4, 16)))
    llr[strong] = signed(1 - word[strong], LLR_LIMIT)
    return llr, None, False


def build_stall(rng, index):
    # Rows are drawn until one stalls before its last iteration.
    while True:
        word = random_codeword(rng)
        llr = awgn_llr(rng, word, STALL_EBN0)
        log = iteration_log(llr, max_iter=STALL_LIMIT)
        if any(stalled(step) for step in log[:-1]):
            return llr, None, False


def build_erased(rng, index):
    word = random_codeword(rng)
    llr = awgn_llr(rng, word, ERASED_EBN0)
    for column in rng.sample(range(model.COLUMNS), ERASED_COLUMNS):
        bits = np.arange(model.LANES * column, model.LANES * (column + 1))
        magnitude = np.array([rng.randint(0, ERASED_MAGNITUDE) for _ in bits])
        llr[bits] = np.where([rng.random() < 0.5 for _ in bits], -magnitude, magnitude)
    return llr, None, False


def layer_columns(layer):
    return {entry["column"] for entry in CODE.layers[layer]}


def build_masked(rng, index):
    # Rows 0 and 1: one wrong bit at -1 in a block column without a circulant
    # in layer 0. Rows 2 to 4: 3 to 5 wrong bits at 1 to 4 in different block
    # columns. Row 5: one wrong bit at full scale in block column 0.
    word = np.zeros(model.ROW_BITS, dtype=np.uint8) if index in (0, 1, 2, 5) else random_codeword(rng)
    magnitude = np.array([rng.randint(0, LLR_LIMIT) for _ in range(model.ROW_BITS)])
    llr = np.where(word == 1, -1 - magnitude, magnitude).astype(np.int64)
    if index < 2:
        free = sorted(set(range(model.COLUMNS)) - layer_columns(0))
        columns, magnitudes = [rng.choice(free)], [1]
    elif index < 5:
        columns = rng.sample(range(model.COLUMNS), index + 1)
        magnitudes = [rng.randint(1, MASKED_WEAK) for _ in columns]
    else:
        columns, magnitudes = [0], [LLR_LIMIT]
    wrong = np.array([model.LANES * column + rng.randrange(model.LANES) for column in columns])
    llr[wrong] = signed(1 - word[wrong], np.array(magnitudes))
    mask = np.ones(model.ROW_BITS, dtype=bool)
    mask[wrong] = False
    return llr, mask, True


def build_fullscale(rng, index):
    # Rows 0 to 3: the all-zero codeword at +31 with bit 997 or 1950 at -31,
    # plain and then as retries with every other lane masked. Rows 4 on: a
    # random codeword at -32 / +31 with one bit at the opposite full scale,
    # in one of the block columns where such a bit once ended the row as the
    # complement codeword.
    if index < 4:
        word = np.zeros(model.ROW_BITS, dtype=np.uint8)
        wrong = FULLSCALE_BITS[index % 2]
    else:
        word = random_codeword(rng)
        column = FULLSCALE_COLUMNS[index % 2]
        wrong = model.LANES * column + rng.randrange(model.LANES)
    llr = np.where(word == 1, -LLR_LIMIT - 1, LLR_LIMIT).astype(np.int64)
    llr[wrong] = -LLR_LIMIT - 1 if word[wrong] == 0 else LLR_LIMIT
    if index < 4:
        llr[wrong] = -LLR_LIMIT
    if index in (2, 3):
        mask = np.ones(model.ROW_BITS, dtype=bool)
        mask[wrong] = False
        return llr, mask, True
    return llr, None, False


def stale_minimum_decode(llr, check_row, max_iter, early_stop):
    """Decoder result when one check row's running minimum keeps the second
    minimum of the layer before it wherever every Q of that row is at 31."""
    scan_checks = model.scan_checks
    previous = [model.MINIMUM_INIT]

    def stale_scan(read_values, old_messages):
        q, signs, state = scan_checks(read_values, old_messages)
        if (np.abs(q[:, check_row]) == model.MESSAGE_LIMIT).all():
            state["minimum1"] = state["minimum1"].copy()
            state["minimum1"][check_row] = previous[0]
        previous[0] = int(state["minimum1"][check_row])
        return q, signs, state

    model.scan_checks = stale_scan
    try:
        return model.decode_row(llr, None, False, max_iter, early_stop, 0)
    finally:
        model.scan_checks = scan_checks


def build_stale(rng, index):
    # A full-scale codeword with wrong bits on edge 0 of check row 1 and weak
    # bits in check row 1 of other layers. Rows are drawn until the first
    # iteration's decisions change when that check row's minimum is not
    # started again at 31 in each layer.
    while True:
        word = random_codeword(rng)
        llr = np.where(word == 1, -LLR_LIMIT - 1, LLR_LIMIT).astype(np.int64)
        for _ in range(rng.randint(1, 5)):
            bit = int(CODE.edges[rng.randrange(model.LAYERS)][0, STALE_ROW])
            llr[bit] = LLR_LIMIT if word[bit] else -LLR_LIMIT - 1
        for _ in range(rng.randint(2, 10)):
            layer = rng.randrange(model.LAYERS)
            bit = int(CODE.edges[layer][rng.randrange(model.EDGES), STALE_ROW])
            magnitude = rng.randint(0, ERASED_MAGNITUDE)
            llr[bit] = -1 - magnitude if word[bit] else magnitude
        hard = model.decode_row(llr, None, False, 1, False, 0)[0]
        if (stale_minimum_decode(llr, STALE_ROW, 1, False)[0] != hard).any():
            return llr, None, False


def build_pairs(rng, index):
    word = random_codeword(rng)
    llr = signed(word, np.array([rng.randint(PAIRS_FLOOR, LLR_LIMIT) for _ in range(model.ROW_BITS)]))
    columns = rng.sample(range(model.COLUMNS), 2 * PAIRS_COLUMNS)
    for number, column in enumerate(columns):
        limit = ERASED_MAGNITUDE if number < PAIRS_COLUMNS else LLR_LIMIT
        bits = np.arange(model.LANES * column, model.LANES * (column + 1))
        magnitude = np.array([rng.randint(0, limit) for _ in bits])
        llr[bits] = np.where([rng.random() < 0.5 for _ in bits], -magnitude, magnitude)
    return llr, None, False


def pinned_checks(index):
    """Check-row offset and the two layers whose checks fail in pinned row index."""
    first = index % model.LAYERS
    second = (first + 1 + (index // model.LAYERS) % (model.LAYERS - 1)) % model.LAYERS
    return index % model.LANES, first, second


_pinned_errors = None


def pinned_error(index):
    """A word whose syndrome is exactly the two checks of pinned_checks(index)."""
    global _pinned_errors
    if _pinned_errors is None:
        targets = np.zeros((model.CHECKS, model.LANES), dtype=np.uint8)
        for number in range(model.LANES):
            row, first, second = pinned_checks(number)
            targets[model.LANES * first + row, number] = 1
            targets[model.LANES * second + row, number] = 1
        reduced, pivots = model.gf2_reduce(np.hstack([CODE.matrix, targets]), range(model.ROW_BITS))
        _pinned_errors = np.zeros((model.LANES, model.ROW_BITS), dtype=np.uint8)
        _pinned_errors[:, pivots] = reduced[:, model.ROW_BITS:].T
    return _pinned_errors[index % model.LANES]


def build_pinned(rng, index):
    word = random_codeword(rng) ^ pinned_error(index)
    magnitude = np.array([rng.randint(1, LLR_LIMIT) for _ in range(model.ROW_BITS)])
    return signed(word, magnitude), np.ones(model.ROW_BITS, dtype=bool), True


def build_flip(rng, index):
    # Rows are drawn until an iteration before the last reads every check
    # satisfied while its write-back still turns a hard decision.
    while True:
        llr = build_saturate(rng, index)[0]
        log = iteration_log(llr, max_iter=FLIP_LIMIT)
        if any(step["changed"] and not step["parity"].any() for step in log[:-1]):
            return llr, None, False


# -----------------------------------------------------------------------------
# Set definitions
# -----------------------------------------------------------------------------

STALE_ROW         = 1
FULLSCALE_BITS    = (997, 1950)
FULLSCALE_COLUMNS = (31, 60)
HIGH_EBN0        = (6.0, 7.0, 8.0, 9.0)
MID_EBN0         = 4.0
FULL_EBN0        = 5.0
FULL_SCALE       = 0.75
RETRY_EBN0       = 5.5
RETRY_COVER      = 0.8
WEAK_EBN0        = 5.0
WEAK_SCALE       = 0.75
STALL_EBN0       = 3.0
STALL_LIMIT      = 8
ERASED_EBN0      = 6.0
ERASED_COLUMNS   = 4
ERASED_MAGNITUDE = 4
MASKED_WEAK      = 4
PAIRS_FLOOR      = 20
PAIRS_COLUMNS    = 2
FLIP_LIMIT       = 8

SETS = [
    {"name": "awgn_high", "number": 1, "rows": 16, "max_iter": 8, "early_stop": 1, "threshold": 12,
     "build": build_awgn(HIGH_EBN0),
     "content": "AWGN, rows cycle through 6, 7, 8 and 9 dB"},
    {"name": "awgn_mid", "number": 2, "rows": 16, "max_iter": 8, "early_stop": 1, "threshold": 20,
     "build": build_awgn((MID_EBN0,)),
     "content": f"AWGN at {MID_EBN0} dB"},
    {"name": "full8", "number": 3, "rows": 24, "max_iter": 8, "early_stop": 0, "threshold": 12,
     "build": build_awgn((FULL_EBN0,), FULL_SCALE),
     "content": f"AWGN at {FULL_EBN0} dB, scale x {FULL_SCALE}"},
    {"name": "retry", "number": 4, "rows": 12, "max_iter": 8, "early_stop": 1, "threshold": 12,
     "build": build_retry,
     "content": f"AWGN at {RETRY_EBN0} dB, 3 to 6 flipped strong bits, retry mask"},
    {"name": "one_iter", "number": 5, "rows": 12, "max_iter": 1, "early_stop": 0, "threshold": 16,
     "build": build_one_iter,
     "content": "clean codeword, one weak wrong bit"},
    {"name": "saturate", "number": 6, "rows": 12, "max_iter": 8, "early_stop": 1, "threshold": 63,
     "build": build_saturate,
     "content": "mostly +-31, 4 to 16 bits flipped at full scale"},
    {"name": "weak", "number": 7, "rows": 8, "max_iter": 4, "early_stop": 1, "threshold": 40,
     "build": build_awgn((WEAK_EBN0,), WEAK_SCALE),
     "content": f"AWGN at {WEAK_EBN0} dB, scale x {WEAK_SCALE}"},
    {"name": "limit3", "number": 8, "rows": 8, "max_iter": 3, "early_stop": 1, "threshold": 12,
     "build": build_awgn((MID_EBN0,)),
     "content": f"AWGN at {MID_EBN0} dB, iteration limit 3"},
    {"name": "stall", "number": 9, "rows": 6, "max_iter": STALL_LIMIT, "early_stop": 1, "threshold": 24,
     "build": build_stall,
     "content": f"AWGN at {STALL_EBN0} dB, a stalled iteration before the last"},
    {"name": "pinned", "number": 10, "rows": 32, "max_iter": 2, "early_stop": 1, "threshold": 63,
     "build": build_pinned,
     "content": "every lane masked, one check-row offset fails in two layers"},
    {"name": "erased", "number": 11, "rows": 8, "max_iter": 4, "early_stop": 1, "threshold": 20,
     "build": build_erased,
     "content": f"AWGN at {ERASED_EBN0} dB, {ERASED_COLUMNS} block columns at 0 to {ERASED_MAGNITUDE}, random signs"},
    {"name": "masked", "number": 12, "rows": 6, "max_iter": 8, "early_stop": 0, "threshold": 32,
     "build": build_masked,
     "content": "every lane masked but 1 to 5 wrong bits"},
    {"name": "pairs", "number": 13, "rows": 6, "max_iter": 8, "early_stop": 0, "threshold": 20,
     "build": build_pairs,
     "content": f"{PAIRS_FLOOR} to {LLR_LIMIT}, {PAIRS_COLUMNS} block columns at 0 to {ERASED_MAGNITUDE} "
                f"and {PAIRS_COLUMNS} at 0 to {LLR_LIMIT}, random signs"},
    {"name": "flip", "number": 17, "rows": 4, "max_iter": FLIP_LIMIT, "early_stop": 1, "threshold": 12,
     "build": build_flip,
     "content": "as saturate, every parity zero in an iteration that turns a hard decision"},
    {"name": "fullscale", "number": 18, "rows": 10, "max_iter": 8, "early_stop": 1, "threshold": 12,
     "build": build_fullscale,
     "content": "full-scale codeword, one wrong bit at the opposite full scale"},
    {"name": "stale", "number": 19, "rows": 4, "max_iter": 1, "early_stop": 0, "threshold": 12,
     "build": build_stale,
     "content": f"full-scale codeword, wrong and weak bits in check row {STALE_ROW}"},
]
SET_NAMES = [entry["name"] for entry in SETS]


# -----------------------------------------------------------------------------
# File formats
# -----------------------------------------------------------------------------

def config_word(max_iter, early_stop, threshold, rows):
    return (max_iter & 0xF) | ((early_stop & 1) << 4) | ((threshold & 0x3F) << 8) | ((rows & 0xFFFF) << 16)


def row_word(tag, retry, passed, iterations):
    return (tag & 0xFFFF) | (int(retry) << 16) | (int(passed) << 17) | ((iterations & 0xF) << 18)


def input_words(llr, mask):
    mask = np.zeros(model.ROW_BITS, dtype=bool) if mask is None else np.asarray(mask, dtype=bool)
    words = []
    for beat in range(BEATS):
        word = 0
        for lane in range(model.LANES):
            bit = model.LANES * beat + lane
            word |= (int(llr[bit]) & 0x3F) << (6 * lane)
            word |= int(mask[bit]) << (192 + lane)
        words.append(word)
    return words


def output_words(hard, flags):
    words = []
    for beat in range(BEATS):
        word = 0
        for lane in range(model.LANES):
            word |= int(hard[model.LANES * beat + lane]) << lane
        for byte in range(4):
            word |= int(flags[4 * beat + byte]) << (32 + byte)
        words.append(word)
    return words


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def parse_hex(path, digits, count):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) != count:
        raise ValueError(f"{path}: {len(lines)} lines, expected {count}")
    words = []
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(char not in "0123456789abcdefABCDEF" for char in line):
            raise ValueError(f"{path}:{number}: not a {digits}-digit hex word: {line!r}")
        words.append(int(line, 16))
    return words


def read_set(folder, name):
    folder = pathlib.Path(folder)
    config_value = parse_hex(folder / f"{name}.cfg.hex", 8, 1)[0]
    config = {
        "max_iter":   config_value & 0xF,
        "early_stop": (config_value >> 4) & 1,
        "threshold":  (config_value >> 8) & 0x3F,
        "rows":       config_value >> 16,
    }
    if config_value & 0xC0E0:
        raise ValueError(f"{name}.cfg.hex: reserved bits set")
    count = config["rows"]
    row_values = parse_hex(folder / f"{name}.row.hex", 10, count)
    inputs = parse_hex(folder / f"{name}.in.hex", 56, count * BEATS)
    outputs = parse_hex(folder / f"{name}.out.hex", 9, count * BEATS)
    rows = []
    for index, value in enumerate(row_values):
        if value >> 22:
            raise ValueError(f"{name}.row.hex:{index + 1}: reserved bits set")
        llr = np.zeros(model.ROW_BITS, dtype=np.int64)
        mask = np.zeros(model.ROW_BITS, dtype=bool)
        hard = np.zeros(model.ROW_BITS, dtype=np.uint8)
        flags = np.zeros(model.ROW_BYTES, dtype=np.uint8)
        for beat in range(BEATS):
            word_in = inputs[index * BEATS + beat]
            word_out = outputs[index * BEATS + beat]
            for lane in range(model.LANES):
                bit = model.LANES * beat + lane
                field = (word_in >> (6 * lane)) & 0x3F
                llr[bit] = field - 64 if field & 0x20 else field
                mask[bit] = (word_in >> (192 + lane)) & 1
                hard[bit] = (word_out >> lane) & 1
            for byte in range(4):
                flags[4 * beat + byte] = (word_out >> (32 + byte)) & 1
        rows.append({
            "tag":        value & 0xFFFF,
            "retry":      bool((value >> 16) & 1),
            "pass":       bool((value >> 17) & 1),
            "iterations": (value >> 18) & 0xF,
            "llr":        llr,
            "mask":       mask,
            "hard":       hard,
            "flags":      flags,
        })
    return config, rows


def write_if_changed(path, text):
    path = pathlib.Path(path)
    if path.exists() and path.read_text() == text:
        return False
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return True


# -----------------------------------------------------------------------------
# Generation
# -----------------------------------------------------------------------------

def make_set(entry):
    rng = random.Random(SEED * 16 + entry["number"])
    rows = []
    for index in range(entry["rows"]):
        llr, mask, retry = entry["build"](rng, index)
        hard, passed, iterations, flags = model.decode_row(
            llr, mask, retry, entry["max_iter"], entry["early_stop"], entry["threshold"])
        rows.append({
            "tag":        entry["number"] * 256 + index,
            "llr":        llr,
            "mask":       mask,
            "retry":      retry,
            "hard":       hard,
            "pass":       passed,
            "iterations": iterations,
            "flags":      flags,
        })
    if entry["name"] == "one_iter" and not all(row["pass"] and row["iterations"] == 1 for row in rows):
        raise RuntimeError("one_iter: a row is not corrected in one iteration")
    if entry["name"] == "flip":
        for row in rows:
            log = iteration_log(row["llr"], row["mask"], row["retry"], entry["max_iter"], entry["early_stop"])
            if not any(step["changed"] and not step["parity"].any() for step in log[:-1]):
                raise RuntimeError(f"flip: row {row['tag']:04x} has no iteration with a turn and every parity zero")
    if entry["name"] == "pinned":
        for row in rows:
            log = iteration_log(row["llr"], row["mask"], True, entry["max_iter"], entry["early_stop"])
            if row["pass"] or row["iterations"] != entry["max_iter"] or not stalled(log[0]):
                raise RuntimeError(f"pinned: row {row['tag']:04x} does not stall in its first iteration")
    if entry["name"] == "fullscale":
        for row in rows:
            word = (row["llr"] < 0).astype(np.uint8)
            wrong = np.flatnonzero(CODE.syndrome(word)).size
            if not row["pass"] or CODE.syndrome(row["hard"]).any() or wrong == 0:
                raise RuntimeError(f"fullscale: row {row['tag']:04x} is not corrected")
            if int(np.sum(row["hard"] != word)) != 1:
                raise RuntimeError(f"fullscale: row {row['tag']:04x} does not leave as its codeword")
    return rows


def set_files(entry, rows):
    name = entry["name"]
    inputs, outputs = [], []
    for row in rows:
        inputs += input_words(row["llr"], row["mask"])
        outputs += output_words(row["hard"], row["flags"])
    config = config_word(entry["max_iter"], entry["early_stop"], entry["threshold"], entry["rows"])
    return {
        f"{name}.cfg.hex": hex_lines([config], 8),
        f"{name}.row.hex": hex_lines([row_word(row["tag"], row["retry"], row["pass"], row["iterations"])
                                      for row in rows], 10),
        f"{name}.in.hex":  hex_lines(inputs, 56),
        f"{name}.out.hex": hex_lines(outputs, 9),
    }


def summarize(entry, rows):
    histogram = [0] * 8
    for row in rows:
        histogram[row["iterations"] - 1] += 1
    unmasked = None
    if any(row["retry"] for row in rows):
        unmasked = sum(model.decode_row(row["llr"], None, False, entry["max_iter"], entry["early_stop"],
                                        entry["threshold"])[1] for row in rows)
    # The unmasked bits of a masked row are its wrong bits, which gives back the codeword.
    wrong = None
    if entry["name"] == "masked":
        wrong = [int(np.sum(row["hard"] != ((row["llr"] < 0) ^ ~row["mask"]))) for row in rows]
    return {
        "name":      entry["name"],
        "pass":      [row["pass"] for row in rows],
        "wrong":     wrong,
        "rows":      len(rows),
        "passes":    sum(row["pass"] for row in rows),
        "histogram": histogram,
        "flagged":   int(sum(row["flags"].sum() for row in rows)),
        "unmasked":  unmasked,
    }


def rst_table(header, body):
    cells = [header] + [[str(value) for value in row] for row in body]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def summary_table(summaries):
    header = ["Set", "Rows", "Passes"] + [f"It {count}" for count in range(1, 9)] + ["Flagged bytes"]
    body = [[item["name"], item["rows"], item["passes"]] + item["histogram"] + [item["flagged"]]
            for item in summaries]
    return rst_table(header, body)


def readme_text(summaries):
    sets = rst_table(
        ["Set", "Number", "Rows", "max_iter", "early_stop", "threshold", "Rows built from"],
        [[entry["name"], entry["number"], entry["rows"], entry["max_iter"], entry["early_stop"],
          entry["threshold"], entry["content"]] for entry in SETS])
    formats = rst_table(
        ["File", "Lines", "Word (MSB first)"],
        [
            ["NAME.cfg.hex", "1", "32 bits: [3:0] max_iter, [4] early_stop, [13:8] threshold, [31:16] rows"],
            ["NAME.row.hex", "1 per row", "40 bits: [15:0] tag, [16] retry, [17] expected pass, "
                                          "[21:18] expected iterations, [39:22] zero"],
            ["NAME.in.hex", "64 per row", "224 bits: {mask[31:0], llr[191:0]}, llr lane i in [6i+5:6i]"],
            ["NAME.out.hex", "64 per row", "36 bits: {side[3:0], hd[31:0]}, side bit b flags lanes 8b..8b+7"],
        ])
    retry = next(item for item in summaries if item["name"] == "retry")
    masked = next(item for item in summaries if item["name"] == "masked")
    return "\n".join([
        "Decoder test vectors",
        "====================",
        "",
        f"The files in this folder are generated by ``{GENERATOR}`` and must not be edited.",
        "Run ``python3 model/gen_vectors.py`` from the repository root to rebuild them.",
        "The script uses fixed seeds, so the output is identical on every run, and it rewrites",
        "a file only when its content changes. The expected outputs come from the reference",
        "model (``model/ldec_model.py``) with the code tables of ``model/ldec_code.json``.",
        "",
        "Rows",
        "----",
        "",
        "Every row starts from a random codeword carrying 1,792 random user bits. Bit 0 is",
        "sent as +1 and bit 1 as -1 over an AWGN channel with noise variance 1/(2 R Eb/N0) at",
        "R = 7/8. The channel LLR is clip(round(y * scale), -31, 31). The scale is the exact",
        f"channel LLR factor 2/sigma^2 ({channel_scale(4.0):.1f} at 4 dB, {channel_scale(8.0):.1f} at 8 dB) "
        "unless the table gives a",
        "factor, which is applied on top of it.",
        "",
        "In the retry set 3 to 6 bits per row are flipped to a magnitude of 20 to 31. The mask",
        "pins 80 % of the correct bits that share a check with a flipped bit, chosen at random.",
        "A masked bit loads as +-63 in the sign of its own channel LLR, so the mask never covers",
        f"a flipped bit. Without the mask {retry['unmasked']} of the {retry['rows']} rows pass.",
        "",
        "Every lane of a masked row is masked except its wrong bits, so every correct bit loads",
        "at +-63. Rows 0 and 1 hold one wrong bit at -1 in a block column without a circulant in",
        "layer 0, and rows 2 to 4 hold 3 to 5 wrong bits of magnitude 1 to 4 in different block",
        "columns. Row 5 holds one wrong bit at full scale in block column 0, so every Q message",
        "of its checks starts at the clip of 31. The model ends row 5 with "
        f"{masked['wrong'][-1]:,} wrong",
        f"bits and pass = {int(masked['pass'][-1])}, and rows 0 to 4 with "
        f"{sum(masked['wrong'][:-1])} wrong bits.",
        "",
        "A stall row is kept only when some iteration before its last changes no hard decision",
        "while checks still fail. The stop rule must not end the row in that iteration.",
        "",
        "Every lane of a pinned row is masked, so every bit loads at +-63. The hard decisions are",
        "a random codeword plus a word whose syndrome holds exactly two checks, both in check row",
        "k mod 32 of two different layers, where k is the row index. The first iteration changes",
        "no decision and is therefore a stall on the checks of one check-row offset, and the 32",
        "rows place it at every offset.",
        "",
        "In an erased row every bit of four random block columns has a magnitude of 0 to 4 and a",
        "random sign. Each block column is weight 2 in one layer, so in that layer the two weakest",
        "edges of every check row belong to one slot and update the minima in the same cycle, in",
        "either order.",
        "",
        "A pairs row places the same kind of block columns in a row whose other bits are correct",
        f"with magnitudes of {PAIRS_FLOOR} to {LLR_LIMIT}, two at 0 to {ERASED_MAGNITUDE} and two at 0 to "
        f"{LLR_LIMIT}.",
        "In the heavy layer of such a column both edges of a check row's pair are often its two",
        "smallest. Where the second edge is the smaller one, the first edge becomes the second",
        "minimum, and its magnitude takes every value from 1 to 30 over the rows. Early stop is",
        "off, so every row runs 8 iterations.",
        "",
        "A flip row is built as a saturate row and kept only when some iteration before its last",
        "reads every check satisfied while its write-back still turns a hard decision. The stop",
        "rule must not end the row in that iteration, whose word is no longer a codeword.",
        "",
        "A fullscale row holds a codeword at full scale (-32 and +31) with one bit at the opposite",
        "full scale. Rows 0 and 1 hold the all-zero codeword at +31 with bit 997 or bit 1950 at",
        "-31, rows 2 and 3 send the same rows as retries with every other lane masked, and the",
        "random codewords of the other rows place the wrong bit in block column 31 or 60. Every",
        "row must leave as its codeword with pass = 1.",
        "",
        "A stale row holds a codeword at full scale with wrong bits on edge 0 of check row",
        f"{STALE_ROW} and weak correct bits elsewhere in that check row. Rows are kept only when "
        "the",
        "hard decisions after one iteration change if the check row's running minimum keeps",
        "the second minimum of the layer before it wherever every Q of the row is at 31,",
        "instead of starting again at 31.",
        "",
        "A row's tag is the set number times 256 plus the row index.",
        "",
        sets,
        "",
        "Formats",
        "-------",
        "",
        "All files hold one hex word per line, with no comments and no address markers, for",
        "``$readmemh``. Row k takes lines 64k to 64k+63 of the ``in`` and ``out`` files, and beat",
        "j carries bits 32j to 32j+31 of the row. The side bits hold the final revision's",
        "weak-byte flags.",
        "",
        formats,
        "",
        "Summary",
        "-------",
        "",
        "The iteration columns count the rows that ended after that many iterations.",
        "",
        summary_table(summaries),
        "",
    ])


def write_sets(folder, quiet=False, names=None):
    folder = pathlib.Path(folder)
    summaries = []
    for entry in SETS:
        if names is not None and entry["name"] not in names:
            continue
        rows = make_set(entry)
        for file_name, text in set_files(entry, rows).items():
            changed = write_if_changed(folder / file_name, text)
            if not quiet and changed:
                print(f"{file_name}  written")
        summaries.append(summarize(entry, rows))
    if names is None:
        changed = write_if_changed(folder / "README.rst", readme_text(summaries))
        if not quiet and changed:
            print("README.rst  written")
    return summaries


def main():
    summaries = write_sets(CASES_DIR)
    print(summary_table(summaries))
    return 0


if __name__ == "__main__":
    sys.exit(main())
