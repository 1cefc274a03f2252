# -----------------------------------------------------------------------------
# test_model.py
# Unit tests of the code tables and reference model
# -----------------------------------------------------------------------------

import json
import pathlib
import random
import sys
import tempfile
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

import gen_code  # noqa: E402
import gen_vectors  # noqa: E402
import ldec_model as model  # noqa: E402

CODE = model.load_code()
CASES_DIR = gen_vectors.CASES_DIR

# Full scale less one full check message (63 - 23)
STRONG_APP = 40


def random_codeword(rng):
    user = np.array([rng.getrandbits(1) for _ in range(model.USER_BITS)])
    return CODE.encode(user)


def clean_llr(word, magnitude=20):
    return np.where(word == 1, -magnitude, magnitude).astype(np.int64)


def decode_literal(llr6, mask, retry, max_iter, early_stop, threshold, log=None):
    """Scalar transcription of the decoding pseudocode, used to cross-check the model.

    log, when given, receives per iteration whether a hard decision changed and the
    failing checks as (layer, check row) pairs.
    """
    layers = CODE.layers
    app = [int(value) for value in llr6]
    if retry and mask is not None:
        app = [(63 if value >= 0 else -63) if pinned else value for value, pinned in zip(app, mask)]
    sat = lambda value: min(127, max(-127, value))  # noqa: E731
    sat_message = lambda value: min(31, max(-31, value))  # noqa: E731

    def message(state, edge, own_sign):
        minimum0, minimum1, index, sign = state
        magnitude = (3 * (minimum1 if edge == index else minimum0)) >> 2
        return -magnitude if sign ^ own_sign else magnitude

    edges = []
    for slots in layers:
        layer_edges = []
        for slot, entry in enumerate(slots):
            for edge, shift in zip(model.slot_edges(slot), entry["shifts"]):
                layer_edges.append((edge, shift, entry["column"]))
        edges.append(sorted(layer_edges))
    old = [None] * 8
    old_sign = [None] * 8
    limit = model.effective_iterations(max_iter)
    iterations = 0
    for iteration in range(limit):
        converged = True
        changed = False
        failing = set()
        for layer in range(8):
            state = [[31, 31, 0, 0] for _ in range(32)]
            new_sign = [[0] * 32 for _ in range(32)]
            parity = [0] * 32
            for edge, shift, column in edges[layer]:
                for row in range(32):
                    bit = 32 * column + (row + shift) % 32
                    old_message = 0 if iteration == 0 else message(old[layer][row], edge, old_sign[layer][row][edge])
                    q = sat_message(app[bit] - old_message)
                    new_sign[row][edge] = int(q < 0)
                    state[row][3] ^= int(q < 0)
                    magnitude = abs(q)
                    if magnitude < state[row][0]:
                        state[row][1] = state[row][0]
                        state[row][0] = magnitude
                        state[row][2] = edge
                    elif magnitude < state[row][1]:
                        state[row][1] = magnitude
                    parity[row] ^= int(app[bit] < 0)
            if any(parity):
                converged = False
            failing |= {(layer, row) for row in range(32) if parity[row]}
            for slot, entry in enumerate(layers[layer]):
                for lane in range(32):
                    bit = 32 * entry["column"] + lane
                    total = 0
                    for edge, shift in zip(model.slot_edges(slot), entry["shifts"]):
                        row = (lane - shift) % 32
                        new_message = message(state[row], edge, new_sign[row][edge])
                        old_message = 0 if iteration == 0 else message(old[layer][row], edge, old_sign[layer][row][edge])
                        total += new_message - old_message
                    updated = sat(app[bit] + total)
                    if (updated < 0) != (app[bit] < 0):
                        converged = False
                        changed = True
                    app[bit] = updated
            old[layer] = state
            old_sign[layer] = new_sign
        iterations = iteration + 1
        if log is not None:
            log.append({"changed": changed, "failing": failing})
        if early_stop and converged:
            break
    hard = np.array([int(value < 0) for value in app], dtype=np.uint8)
    flags = np.array([int(any(abs(value) < threshold for value in app[8 * b:8 * b + 8])) for b in range(256)],
                     dtype=np.uint8)
    return hard, not CODE.syndrome(hard).any(), iterations, flags


# -----------------------------------------------------------------------------
# Code structure
# -----------------------------------------------------------------------------

class CodeStructureTest(unittest.TestCase):
    def test_structure_rules(self):
        self.assertEqual(model.structure_problems(CODE.layers), [])

    def test_no_four_cycle(self):
        self.assertTrue(model.four_cycle_free(CODE.matrix))
        self.assertEqual(model.row_overlap(CODE.matrix), 1)

    def test_four_cycle_checker_rejects_cycle(self):
        # Copy one offset between two layers onto a second shared column.
        layers = json.loads(json.dumps(CODE.layers))
        found = None
        for first_layer in range(model.LAYERS):
            for second_layer in range(first_layer + 1, model.LAYERS):
                shared = [(a, b) for a in layers[first_layer] for b in layers[second_layer]
                          if a["column"] == b["column"]]
                light = [pair for pair in shared if len(pair[1]["shifts"]) == 1]
                if len(shared) >= 2 and light:
                    target = light[0]
                    source = next(pair for pair in shared if pair[0]["column"] != target[0]["column"])
                    found = source, target
                    break
            if found:
                break
        (source_a, source_b), (target_a, target_b) = found
        offset = source_b["shifts"][0] - source_a["shifts"][0]
        target_b["shifts"] = [(target_a["shifts"][0] + offset) % 32]
        self.assertEqual(model.structure_problems(layers), [])
        self.assertFalse(model.four_cycle_free(model.parity_matrix(layers)))

    def test_half_spacing_is_a_four_cycle(self):
        layers = json.loads(json.dumps(CODE.layers))
        layers[0][0]["shifts"] = [3, 19]
        self.assertFalse(model.four_cycle_free(model.parity_matrix(layers)))
        self.assertTrue(model.structure_problems(layers))

    def test_structure_checker_rejects_bad_table(self):
        layers = json.loads(json.dumps(CODE.layers))
        layers[2][10]["column"], layers[2][11]["column"] = layers[2][11]["column"], layers[2][10]["column"]
        self.assertTrue(model.structure_problems(layers))
        layers = json.loads(json.dumps(CODE.layers))
        layers[3][0]["shifts"] = [layers[3][0]["shifts"][0]]
        self.assertTrue(model.structure_problems(layers))

    def test_rank(self):
        self.assertEqual(model.gf2_rank(CODE.matrix), 255)
        self.assertEqual(CODE.rank, 255)
        self.assertGreaterEqual(model.ROW_BITS - CODE.rank, model.USER_BITS)

    def test_generator_reproduces_tables(self):
        candidate, layers, rank = gen_code.search()
        self.assertEqual(layers, CODE.layers)
        package = (gen_code.REPO_DIR / "rtl" / "ldec_code_pkg.sv").read_text()
        self.assertEqual(package, gen_code.package_text(layers, candidate))
        self.assertEqual(model.CODE_PATH.read_text(), gen_code.json_text(layers, candidate, rank))

    def test_column_word_fields(self):
        for column in range(model.COLUMNS):
            word = gen_code.column_word(CODE.layers, column)
            placements = [((word >> (7 + 8 * (2 - index))) & 0xFF) for index in range(3)]
            layers = [value >> 5 for value in placements]
            self.assertEqual(layers, sorted(layers))
            which = (word >> 5) & 3
            entry = next(e for e in CODE.layers[layers[which]] if e["column"] == column)
            self.assertEqual(entry["shifts"], [placements[which] & 31, word & 31])


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

class EncoderTest(unittest.TestCase):
    def test_codewords(self):
        rng = random.Random(11)
        for _ in range(8):
            user = np.array([rng.getrandbits(1) for _ in range(model.USER_BITS)])
            word = CODE.encode(user)
            self.assertFalse(CODE.syndrome(word).any())
            np.testing.assert_array_equal(word[CODE.user_positions], user)

    def test_syndrome_sees_error(self):
        word = random_codeword(random.Random(12))
        word[777] ^= 1
        self.assertEqual(int(CODE.syndrome(word).sum()), 4)


# -----------------------------------------------------------------------------
# Decoder arithmetic
# -----------------------------------------------------------------------------

class UpdateTest(unittest.TestCase):
    def test_dr1_combined_update(self):
        # Both edges of a weight-2 circulant land on bit 5
        app = np.zeros(model.ROW_BITS, dtype=np.int64)
        app[5] = -55
        bits = np.array([5, 5])
        updated = model.combined_update(app, bits, np.array([30, 24]), np.array([30, -21]))
        self.assertEqual(int(updated[5]), -10)
        self.assertEqual(int(updated[5] < 0), 1)

    def test_update_saturates_once(self):
        app = np.zeros(model.ROW_BITS, dtype=np.int64)
        app[9] = 60
        updated = model.combined_update(app, np.array([9, 9]), np.array([47, -47]), np.array([0, 0]))
        self.assertEqual(int(updated[9]), 60)

    def test_check_message(self):
        self.assertEqual(int(model.check_message(10, 20, 4, 1, 4, 0)), -15)
        self.assertEqual(int(model.check_message(10, 20, 4, 1, 3, 1)), 7)
        self.assertEqual(int(model.check_message(31, 31, 0, 0, 0, 0)), 23)

    def test_retry_mask_loads_pinned_values(self):
        llr = np.array([5, -5, 0, -32, 31, -1] + [3] * (model.ROW_BITS - 6))
        mask = np.zeros(model.ROW_BITS, dtype=bool)
        mask[:5] = True
        loaded = model.load_row(llr, mask, retry=True)
        self.assertEqual(loaded[:6].tolist(), [63, -63, 63, -63, 63, -1])
        self.assertEqual(model.load_row(llr, mask, retry=False)[:6].tolist(), [5, -5, 0, -32, 31, -1])

    def test_iteration_limit_field(self):
        self.assertEqual([model.effective_iterations(value) for value in (0, 1, 8, 9, 15)], [8, 1, 8, 8, 8])


# -----------------------------------------------------------------------------
# Row decoding
# -----------------------------------------------------------------------------

class DecodeTest(unittest.TestCase):
    def test_noiseless_codeword_stops_in_first_iteration(self):
        word = random_codeword(random.Random(21))
        hard, passed, iterations, flags = model.decode_row(clean_llr(word), None, False, 8, True, 12)
        self.assertTrue(passed)
        self.assertEqual(iterations, 1)
        np.testing.assert_array_equal(hard, word)
        self.assertFalse(flags.any())

    def test_dr3_last_iteration_correction(self):
        word = random_codeword(random.Random(22))
        llr = clean_llr(word)
        llr[1234] = 2 if word[1234] else -2
        for early_stop in (False, True):
            hard, passed, iterations, _ = model.decode_row(llr, None, False, 1, early_stop, 0)
            self.assertTrue(passed)
            self.assertEqual(iterations, 1)
            np.testing.assert_array_equal(hard, word)
        _, passed, iterations, _ = model.decode_row(llr, None, False, 8, True, 0)
        self.assertEqual((passed, iterations), (True, 2))

    def test_stop_rule_only_on_codewords(self):
        rng = random.Random(23)
        stops = runs = 0
        for _ in range(24):
            word = random_codeword(rng)
            spread = rng.choice((6, 10, 14))
            noise = np.array([rng.randint(-spread, spread) for _ in range(model.ROW_BITS)])
            llr = np.clip(clean_llr(word, rng.choice((4, 6, 8))) + noise, -31, 31)
            trace = []
            model.decode_row(llr, None, False, 8, False, 0, trace=trace)
            for step in trace:
                runs += 1
                if step["converged"]:
                    stops += 1
                    self.assertFalse(CODE.syndrome((step["app"] < 0).astype(np.uint8)).any())
            hard, passed, iterations, _ = model.decode_row(llr, None, False, 8, True, 0)
            if iterations < 8:
                self.assertTrue(passed)
        self.assertGreater(stops, 0)
        self.assertGreater(runs - stops, 0)

    def test_dr12_saturated_codeword_holds_without_stop(self):
        # With 7-bit Q messages this row failed from iteration 2 (DR-12).
        word = random_codeword(random.Random(25))
        llr = clean_llr(word, 31)
        for max_iter in (1, 2, 8):
            result = model.decode_row(llr, None, False, max_iter, False, 0)
            self.assertTrue(result[1])
            np.testing.assert_array_equal(result[0], word)
        expected = decode_literal(llr, None, False, 2, False, 0)
        np.testing.assert_array_equal(model.decode_row(llr, None, False, 2, False, 0)[0], expected[0])

    def test_masked_retry_with_weak_wrong_bit_holds(self):
        # All-zero codeword, every lane masked but one wrong bit at -1 in a block
        # column that layer 0 does not use. Q at 31 keeps R at 23, so no correct
        # bit may fall below one full message from full scale.
        free = sorted(set(range(model.COLUMNS)) - gen_vectors.layer_columns(0))
        self.assertTrue(free)
        for column, lane in ((free[0], 0), (free[len(free) // 2], 17), (free[-1], 31)):
            wrong = model.LANES * column + lane
            llr = np.full(model.ROW_BITS, 31, dtype=np.int64)
            llr[::5] = 0
            llr[wrong] = -1
            mask = np.ones(model.ROW_BITS, dtype=bool)
            mask[wrong] = False
            trace = []
            hard, passed, iterations, _ = model.decode_row(llr, mask, True, 8, False, 0, trace=trace)
            self.assertEqual((passed, iterations, len(trace)), (True, 8, 8))
            self.assertFalse(hard.any())
            for step in trace:
                correct = np.delete(step["app"], wrong)
                self.assertGreaterEqual(int(correct.min()), STRONG_APP, (column, lane, step["iteration"]))

    def test_masked_rows_keep_correct_bits_strong(self):
        config, rows = gen_vectors.read_set(CASES_DIR, "masked")
        self.assertEqual((config["max_iter"], config["early_stop"]), (8, 0))
        for row in rows[:5]:
            self.assertTrue(row["retry"])
            word = (row["llr"] < 0) ^ ~row["mask"]
            trace = []
            hard, passed, _, _ = model.decode_row(row["llr"], row["mask"], True, 8, False, 0, trace=trace)
            self.assertTrue(passed, row["tag"])
            np.testing.assert_array_equal(hard, word)
            for step in trace:
                strength = np.where(word, -step["app"], step["app"])[row["mask"]]
                self.assertGreaterEqual(int(strength.min()), STRONG_APP, (row["tag"], step["iteration"]))

    def test_full_scale_wrong_bit_matches_literal_pseudocode(self):
        _, rows = gen_vectors.read_set(CASES_DIR, "masked")
        row = rows[5]
        expected = decode_literal(row["llr"], row["mask"], True, 8, False, 32)
        result = model.decode_row(row["llr"], row["mask"], True, 8, False, 32)
        np.testing.assert_array_equal(result[0], expected[0])
        self.assertEqual(result[1:3], expected[1:3])

    # One wrong bit at -31 in block column 0 among correct bits at +31, or masked
    # at +63, with early stop off. With a 7-bit APP this row left as the
    # complement codeword, which passes the syndrome check.
    def test_full_scale_wrong_bit_among_saturated_bits(self):
        wrong = 9
        llr = np.full(model.ROW_BITS, 31, dtype=np.int64)
        llr[wrong] = -31
        mask = np.ones(model.ROW_BITS, dtype=bool)
        mask[wrong] = False
        for retry in (False, True):
            hard, _, _, _ = model.decode_row(llr, mask, retry, 8, False, 0)
            self.assertEqual(int(hard.sum()), 0, f"retry {retry}")

    def test_full_scale_wrong_bit_at_every_position(self):
        for wrong in range(model.ROW_BITS):
            llr = np.full(model.ROW_BITS, 31, dtype=np.int64)
            llr[wrong] = -31
            mask = np.ones(model.ROW_BITS, dtype=bool)
            mask[wrong] = False
            for retry in (False, True):
                hard, passed, _, _ = model.decode_row(llr, mask, retry, 8, True, 12)
                self.assertEqual((int(hard.sum()), passed), (0, True), (wrong, retry))

    def test_fullscale_rows_leave_as_codewords(self):
        config, rows = gen_vectors.read_set(CASES_DIR, "fullscale")
        self.assertEqual((config["max_iter"], config["early_stop"], config["threshold"]), (8, 1, 12))
        wrong_bits = []
        for row in rows:
            word = CODE.encode(np.zeros(model.USER_BITS, dtype=np.uint8)) if row["tag"] % 256 < 4 else None
            received = (row["llr"] < 0).astype(np.uint8)
            hard, passed, _, _ = model.decode_row(row["llr"], row["mask"], row["retry"], 8, True, 12)
            self.assertTrue(passed, row["tag"])
            self.assertFalse(CODE.syndrome(hard).any(), row["tag"])
            if word is not None:
                np.testing.assert_array_equal(hard, word)
            wrong_bits.append(np.flatnonzero(hard != received).tolist())
        self.assertEqual(wrong_bits[:4], [[997], [1950], [997], [1950]])
        self.assertTrue(all(len(bits) == 1 and bits[0] // model.LANES in (31, 60) for bits in wrong_bits[4:]))

    def test_channel_values_never_saturate(self):
        # -32 plus four messages of -23 stays inside the APP range
        for name in ("awgn_mid", "saturate", "pairs", "fullscale"):
            _, rows = gen_vectors.read_set(CASES_DIR, name)
            for row in rows:
                if row["retry"]:
                    continue
                trace = []
                model.decode_row(row["llr"], None, False, 8, False, 0, trace=trace)
                self.assertLessEqual(max(int(np.abs(step["app"]).max()) for step in trace), 124, row["tag"])

    def test_message_saturates_at_31(self):
        _, signs, state = model.scan_checks(np.array([[63], [-63], [40]]), np.array([[0], [0], [0]]))
        self.assertEqual(signs[:, 0].tolist(), [False, True, False])
        self.assertEqual((int(state["minimum0"][0]), int(state["minimum1"][0])), (31, 31))

    def test_stall_rows_stall_before_their_last_iteration(self):
        config, rows = gen_vectors.read_set(CASES_DIR, "stall")
        self.assertEqual((config["max_iter"], config["early_stop"]), (8, 1))
        for row in rows:
            log = []
            result = decode_literal(row["llr"], row["mask"], row["retry"], config["max_iter"],
                                    config["early_stop"], config["threshold"], log=log)
            self.assertEqual(result[2], row["iterations"], row["tag"])
            stalls = [number for number, step in enumerate(log[:-1], 1) if not step["changed"] and step["failing"]]
            self.assertTrue(stalls, f"row {row['tag']:04x} has no stalled iteration before its last")
            hard = model.decode_row(row["llr"], None, False, stalls[0], False, 0)[0]
            self.assertTrue(CODE.syndrome(hard).any())

    def test_pinned_rows_stall_on_one_offset(self):
        config, rows = gen_vectors.read_set(CASES_DIR, "pinned")
        self.assertEqual(len(rows), 32)
        self.assertEqual((config["max_iter"], config["early_stop"]), (2, 1))
        offsets = set()
        for index, row in enumerate(rows):
            self.assertTrue(row["retry"] and row["mask"].all())
            check_row, first, second = gen_vectors.pinned_checks(index)
            log = []
            result = decode_literal(row["llr"], row["mask"], True, config["max_iter"], config["early_stop"],
                                    config["threshold"], log=log)
            self.assertEqual((result[1], result[2]), (False, 2), row["tag"])
            self.assertFalse(log[0]["changed"], row["tag"])
            self.assertEqual(log[0]["failing"], {(first, check_row), (second, check_row)}, row["tag"])
            offsets.add(check_row)
        self.assertEqual(offsets, set(range(32)))

    def test_model_matches_literal_pseudocode(self):
        rng = random.Random(24)
        word = random_codeword(rng)
        sigma = 0.45
        received = 1 - 2 * word + np.array([rng.gauss(0, sigma) for _ in range(model.ROW_BITS)])
        llr = np.clip(np.rint(received * 9), -31, 31).astype(np.int64)
        llr[100:110] = -llr[100:110]
        mask = np.zeros(model.ROW_BITS, dtype=bool)
        mask[::7] = True
        for retry, max_iter, early_stop, threshold in ((False, 3, False, 30), (True, 2, True, 63)):
            expected = decode_literal(llr, mask, retry, max_iter, early_stop, threshold)
            result = model.decode_row(llr, mask, retry, max_iter, early_stop, threshold)
            np.testing.assert_array_equal(result[0], expected[0])
            self.assertEqual(result[1:3], expected[1:3])
            np.testing.assert_array_equal(result[3], expected[3])


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

class VectorTest(unittest.TestCase):
    def test_regenerated_files_match(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.write_sets(pathlib.Path(folder), quiet=True)
            names = sorted(path.name for path in pathlib.Path(folder).iterdir())
            self.assertEqual(names, sorted(path.name for path in CASES_DIR.iterdir() if path.is_file()))
            for name in names:
                self.assertEqual((pathlib.Path(folder) / name).read_text(), (CASES_DIR / name).read_text(), name)

    def test_files_match_model(self):
        for name in gen_vectors.SET_NAMES:
            config, rows = gen_vectors.read_set(CASES_DIR, name)
            self.assertEqual(config["rows"], len(rows))
            for row in rows:
                hard, passed, iterations, flags = model.decode_row(
                    row["llr"], row["mask"], row["retry"], config["max_iter"], config["early_stop"],
                    config["threshold"])
                self.assertEqual((row["pass"], row["iterations"]), (passed, iterations), row["tag"])
                np.testing.assert_array_equal(row["hard"], hard)
                np.testing.assert_array_equal(row["flags"], flags)

    def test_input_word_packing(self):
        llr = np.zeros(model.ROW_BITS, dtype=np.int64)
        llr[32 + 1] = -32
        llr[32 + 31] = 31
        mask = np.zeros(model.ROW_BITS, dtype=bool)
        mask[32 + 31] = True
        word = gen_vectors.input_words(llr, mask)[1]
        self.assertEqual(word, (0x20 << 6) | (0x1F << 186) | (1 << 223))

    def test_reader_rejects_bad_line(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_vectors.write_sets(pathlib.Path(folder), quiet=True, names=["one_iter"])
            path = pathlib.Path(folder) / "one_iter.out.hex"
            lines = path.read_text().splitlines()
            lines[3] = "zz" + lines[3][2:]
            path.write_text("\n".join(lines) + "\n")
            with self.assertRaises(ValueError):
                gen_vectors.read_set(pathlib.Path(folder), "one_iter")


if __name__ == "__main__":
    unittest.main()
