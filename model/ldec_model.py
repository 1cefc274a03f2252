# -----------------------------------------------------------------------------
# ldec_model.py
# Bit-exact reference model of the row decoder
# -----------------------------------------------------------------------------

import json
import os
import pathlib

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "4")

import numpy as np

# -----------------------------------------------------------------------------
# Code dimensions
# -----------------------------------------------------------------------------

LAYERS       = 8
COLUMNS      = 64
LANES        = 32
SLOTS        = 24
HEAVY_SLOTS  = 8
EDGES        = 32
ROW_BITS     = COLUMNS * LANES
CHECKS       = LAYERS * LANES
USER_BITS    = 1792
ROW_BYTES    = ROW_BITS // 8

APP_LIMIT    = 127
PINNED_APP   = 63
MESSAGE_LIMIT = 31
MINIMUM_INIT = MESSAGE_LIMIT
ITERATION_LIMIT = 8

CODE_PATH = pathlib.Path(__file__).resolve().parent / "ldec_code.json"


def saturate(value):
    return np.clip(value, -APP_LIMIT, APP_LIMIT)


def saturate_message(value):
    return np.clip(value, -MESSAGE_LIMIT, MESSAGE_LIMIT)


def slot_edges(slot):
    if slot < HEAVY_SLOTS:
        return (2 * slot, 2 * slot + 1)
    return (slot + 8,)


# -----------------------------------------------------------------------------
# Matrix construction and checks
# -----------------------------------------------------------------------------

def parity_matrix(layers):
    matrix = np.zeros((CHECKS, ROW_BITS), dtype=np.uint8)
    rows = np.arange(LANES)
    for layer, slots in enumerate(layers):
        for entry in slots:
            for shift in entry["shifts"]:
                bits = LANES * entry["column"] + (rows + shift) % LANES
                matrix[LANES * layer + rows, bits] ^= 1
    return matrix


def edge_bits(layers):
    """Bit index per (layer, edge, check row) in slot and edge order."""
    table = np.zeros((LAYERS, EDGES, LANES), dtype=np.int64)
    rows = np.arange(LANES)
    for layer, slots in enumerate(layers):
        for slot, entry in enumerate(slots):
            for edge, shift in zip(slot_edges(slot), entry["shifts"]):
                table[layer, edge] = LANES * entry["column"] + (rows + shift) % LANES
    return table


def row_overlap(matrix):
    """Largest number of bits shared by two different check rows."""
    dense = matrix.astype(np.float32)
    shared = dense @ dense.T
    np.fill_diagonal(shared, 0)
    return int(shared.max())


def four_cycle_free(matrix):
    return row_overlap(matrix) <= 1


def gf2_reduce(matrix, column_order=None):
    """Reduced row echelon form over GF(2); returns (rows, pivot columns)."""
    work = (np.asarray(matrix) & 1).astype(bool)
    if column_order is None:
        column_order = range(work.shape[1])
    pivots = []
    rank = 0
    for column in column_order:
        if rank == work.shape[0]:
            break
        candidates = np.flatnonzero(work[rank:, column])
        if candidates.size == 0:
            continue
        pivot = rank + candidates[0]
        if pivot != rank:
            work[[rank, pivot]] = work[[pivot, rank]]
        hits = np.flatnonzero(work[:, column])
        hits = hits[hits != rank]
        work[hits] ^= work[rank]
        pivots.append(column)
        rank += 1
    return work[:rank], pivots


def gf2_rank(matrix):
    return len(gf2_reduce(matrix)[1])


def structure_problems(layers):
    """Rule violations of the base matrix, empty when the table is legal."""
    problems = []
    if len(layers) != LAYERS:
        problems.append(f"{len(layers)} layers")
    placements = {column: [] for column in range(COLUMNS)}
    for layer, slots in enumerate(layers):
        if len(slots) != SLOTS:
            problems.append(f"layer {layer}: {len(slots)} circulants")
        weights = [len(entry["shifts"]) for entry in slots]
        if weights != [2] * HEAVY_SLOTS + [1] * (SLOTS - HEAVY_SLOTS):
            problems.append(f"layer {layer}: weights out of slot order")
        for group in (slots[:HEAVY_SLOTS], slots[HEAVY_SLOTS:]):
            columns = [entry["column"] for entry in group]
            if columns != sorted(set(columns)):
                problems.append(f"layer {layer}: columns not increasing")
        for entry in slots:
            shifts = entry["shifts"]
            if not all(0 <= shift < LANES for shift in shifts):
                problems.append(f"layer {layer} column {entry['column']}: shift range")
            if len(shifts) == 2 and not (shifts[0] < shifts[1] and shifts[1] - shifts[0] != LANES // 2):
                problems.append(f"layer {layer} column {entry['column']}: shifts {shifts}")
            placements.setdefault(entry["column"], []).append((layer, len(shifts)))
    for column, found in placements.items():
        if not 0 <= column < COLUMNS:
            problems.append(f"column {column} out of range")
            continue
        layer_set = {layer for layer, _ in found}
        heavy = sum(1 for _, weight in found if weight == 2)
        if len(found) != 3 or len(layer_set) != 3 or heavy != 1:
            problems.append(f"column {column}: placements {found}")
    return problems


# -----------------------------------------------------------------------------
# Code object
# -----------------------------------------------------------------------------

class Code:
    def __init__(self, layers):
        self.layers = layers
        self.matrix = parity_matrix(layers)
        self.edges = edge_bits(layers)
        self.layer_bits = [np.unique(self.edges[layer]) for layer in range(LAYERS)]
        self._encoder = None

    def _build_encoder(self):
        # Pivots are taken from the high columns so that parity sits at the row end.
        reduced, pivots = gf2_reduce(self.matrix, range(ROW_BITS - 1, -1, -1))
        pivots = np.array(pivots, dtype=np.int64)
        free = np.setdiff1d(np.arange(ROW_BITS), pivots)
        if free.size < USER_BITS:
            raise ValueError(f"code carries only {free.size} user bits")
        self._encoder = {
            "rank":      len(pivots),
            "pivots":    pivots,
            "free":      free,
            "user":      free[:USER_BITS],
            "generator": reduced[:, free].astype(np.int64),
        }

    @property
    def encoder(self):
        if self._encoder is None:
            self._build_encoder()
        return self._encoder

    @property
    def rank(self):
        return self.encoder["rank"]

    @property
    def user_positions(self):
        return self.encoder["user"]

    def encode(self, user_bits):
        user_bits = np.asarray(user_bits, dtype=np.int64) & 1
        if user_bits.shape != (USER_BITS,):
            raise ValueError(f"expected {USER_BITS} user bits")
        encoder = self.encoder
        word = np.zeros(ROW_BITS, dtype=np.int64)
        word[encoder["user"]] = user_bits
        word[encoder["pivots"]] = (encoder["generator"] @ word[encoder["free"]]) & 1
        return word.astype(np.uint8)

    def syndrome(self, hard_bits):
        hard_bits = np.asarray(hard_bits, dtype=np.int64) & 1
        return ((self.matrix.astype(np.int64) @ hard_bits) & 1).astype(np.uint8)


_default_code = None


def load_code(path=None):
    global _default_code
    if path is None and _default_code is not None:
        return _default_code
    with open(path or CODE_PATH) as handle:
        table = json.load(handle)
    code = Code(table["layers"])
    if path is None:
        _default_code = code
    return code


def encode(user_bits, code=None):
    return (code or load_code()).encode(user_bits)


def syndrome(hard_bits, code=None):
    return (code or load_code()).syndrome(hard_bits)


# -----------------------------------------------------------------------------
# Decoder arithmetic
# -----------------------------------------------------------------------------

def load_row(llr6, mask=None, retry=False):
    """Channel LLRs (-32..31) to 8-bit APP values, with the retry mask applied."""
    app = np.asarray(llr6, dtype=np.int64).copy()
    if app.shape != (ROW_BITS,) or app.min() < -32 or app.max() > 31:
        raise ValueError("llr6 must hold 2048 values in -32..31")
    if retry and mask is not None:
        pinned = np.asarray(mask, dtype=bool)
        app[pinned] = np.where(app[pinned] >= 0, PINNED_APP, -PINNED_APP)
    return app


def check_message(minimum0, minimum1, index, sign, edge, own_sign):
    """Scaled min-sum message R of a check state for an edge with its stored sign."""
    magnitude = (3 * np.where(edge == index, minimum1, minimum0)) >> 2
    return np.where(np.logical_xor(sign, own_sign), -magnitude, magnitude)


def scan_checks(read_values, old_messages):
    """Scan 1 of a layer: Q values, their signs and the new check states."""
    q = saturate_message(read_values - old_messages)
    signs = q < 0
    magnitude = np.abs(q)
    index = np.argmin(magnitude, axis=0)
    ordered = np.sort(magnitude, axis=0)
    state = {
        "minimum0": np.minimum(ordered[0], MINIMUM_INIT),
        "minimum1": np.minimum(ordered[1], MINIMUM_INIT),
        "index":    np.where(ordered[0] < MINIMUM_INIT, index, 0),
        "sign":     np.bitwise_xor.reduce(signs, axis=0),
    }
    return q, signs, state


def combined_update(app, bits, new_messages, old_messages):
    """Scan 2: add every edge delta of a bit, then saturate once."""
    flat_bits = np.asarray(bits).ravel()
    delta = (np.asarray(new_messages) - np.asarray(old_messages)).ravel()
    total = np.bincount(flat_bits, weights=delta, minlength=app.size).astype(np.int64)
    touched = np.unique(flat_bits)
    updated = np.array(app, dtype=np.int64, copy=True)
    updated[touched] = saturate(updated[touched] + total[touched])
    return updated


def effective_iterations(max_iter):
    max_iter = int(max_iter) & 0xF
    return ITERATION_LIMIT if max_iter == 0 or max_iter > ITERATION_LIMIT else max_iter


def byte_flags(app, threshold):
    weak = np.abs(app) < (int(threshold) & 0x3F)
    return weak.reshape(ROW_BYTES, 8).any(axis=1).astype(np.uint8)


# -----------------------------------------------------------------------------
# Row decoder
# -----------------------------------------------------------------------------

def decode_row(llr6, mask=None, retry=False, max_iter=8, early_stop=True, threshold=0,
               code=None, trace=None):
    """Decode one row; returns (hard_bits, passed, iterations, byte_flags)."""
    code = code or load_code()
    app = load_row(llr6, mask, retry)
    edge_column = np.arange(EDGES)[:, None]
    old_state = [None] * LAYERS
    old_signs = [None] * LAYERS
    iterations = 0

    for iteration in range(effective_iterations(max_iter)):
        converged = True
        for layer in range(LAYERS):
            bits = code.edges[layer]
            read_values = app[bits]

            # scan 1
            if iteration == 0:
                old_messages = np.zeros_like(read_values)
            else:
                state = old_state[layer]
                old_messages = check_message(state["minimum0"], state["minimum1"], state["index"],
                                             state["sign"], edge_column, old_signs[layer])
            _, signs, state = scan_checks(read_values, old_messages)
            parity = np.bitwise_xor.reduce(read_values < 0, axis=0)
            if parity.any():
                converged = False

            # scan 2
            new_messages = check_message(state["minimum0"], state["minimum1"], state["index"],
                                         state["sign"], edge_column, signs)
            updated = combined_update(app, bits, new_messages, old_messages)
            touched = code.layer_bits[layer]
            if np.any((updated[touched] < 0) != (app[touched] < 0)):
                converged = False
            app = updated
            old_state[layer] = state
            old_signs[layer] = signs

        iterations = iteration + 1
        if trace is not None:
            trace.append({"iteration": iterations, "converged": converged, "app": app.copy()})
        if early_stop and converged:
            break

    hard_bits = (app < 0).astype(np.uint8)
    passed = not code.syndrome(hard_bits).any()
    return hard_bits, passed, iterations, byte_flags(app, threshold)
