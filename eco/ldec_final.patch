# ------------------------------------------------------------------------------
# ldec_final.patch
# Final revision: weak-bit erasure flags
# ------------------------------------------------------------------------------

--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -302,6 +302,53 @@
     return signed(word, magnitude), np.ones(model.ROW_BITS, dtype=bool), True
 
 
+def app_history(llr, max_iter, early_stop=True):
+    """Decoder result and the APP values after each iteration."""
+    trace = []
+    result = model.decode_row(llr, None, False, max_iter, early_stop, 0, trace=trace)
+    return result, [step["app"] for step in trace]
+
+
+def build_zero(rng, index):
+    # Row 0 is all zero, so every APP value stays 0. The others fail with APP
+    # values of 0 left after their last iteration.
+    if index == 0:
+        return np.zeros(model.ROW_BITS, dtype=np.int64), None, False
+    while True:
+        word = random_codeword(rng)
+        if index < 4:
+            llr = awgn_llr(rng, word, ERASED_EBN0)
+            for column in rng.sample(range(model.COLUMNS), ZERO_COLUMNS):
+                bits = np.arange(model.LANES * column, model.LANES * (column + 1))
+                magnitude = np.array([rng.randint(0, ERASED_MAGNITUDE) for _ in bits])
+                llr[bits] = np.where([rng.random() < 0.5 for _ in bits], -magnitude, magnitude)
+        else:
+            llr = awgn_llr(rng, word, ZERO_EBN0)
+        _, apps = app_history(llr, ZERO_LIMIT)
+        if (apps[-1] == 0).any():
+            return llr, None, False
+
+
+def build_lone(rng, index):
+    # Strong bits and one wrong bit near full scale. Rows are drawn until two
+    # iterations bring the wrong bit back to 61 (or 62 from 30) and every other
+    # bit above 61. Row k places it in byte k mod 4 of an even or odd block
+    # column.
+    magnitude = LLR_LIMIT if index < LONE_FLAGGED else LLR_LIMIT - 1
+    while True:
+        word = random_codeword(rng)
+        llr = signed(word, np.array([rng.randint(PAIRS_FLOOR, LLR_LIMIT) for _ in range(model.ROW_BITS)]))
+        column = 2 * rng.randrange(model.COLUMNS // 2) + (index // 4) % 2
+        bit = model.LANES * column + 8 * (index % 4) + rng.randrange(8)
+        llr[bit] = signed(1 - word[bit:bit + 1], magnitude)[0]
+        (hard, passed, _, _), apps = app_history(llr, LONE_LIMIT)
+        strength = np.abs(apps[-1])
+        if (passed and np.array_equal(hard, word)
+                and strength[bit] == LONE_THRESHOLD + LLR_LIMIT - magnitude
+                and np.delete(strength, bit).min() > LONE_THRESHOLD):
+            return llr, None, False
+
+
 def build_flip(rng, index):
     # Rows are drawn until an iteration before the last reads every check
     # satisfied while its write-back still turns a hard decision.
@@ -312,6 +359,24 @@
             return llr, None, False
 
 
+def build_last(rng, index):
+    # Rows 0 to 3 stop after 4 to 7 iterations and rows 4 to 7 fail at the
+    # limit. The flags of each row's last iteration differ from those of the
+    # iteration before it and from those of the first.
+    while True:
+        if index < 4:
+            llr = awgn_llr(rng, random_codeword(rng), MID_EBN0)
+        else:
+            llr = build_pairs(rng, index)[0]
+        (_, passed, iterations, _), apps = app_history(llr, LAST_LIMIT)
+        if (passed, iterations) != ((True, 4 + index) if index < 4 else (False, LAST_LIMIT)):
+            continue
+        flags = [model.byte_flags(app, LAST_THRESHOLD) for app in apps]
+        if (0 < flags[-1].sum() < model.ROW_BYTES and (flags[-1] != flags[-2]).any()
+                and (flags[-1] != flags[0]).any()):
+            return llr, None, False
+
+
 # -----------------------------------------------------------------------------
 # Set definitions
 # -----------------------------------------------------------------------------
@@ -335,6 +400,14 @@
 MASKED_WEAK      = 4
 PAIRS_FLOOR      = 20
 PAIRS_COLUMNS    = 2
+ZERO_EBN0        = 3.5
+ZERO_COLUMNS     = 8
+ZERO_LIMIT       = 4
+LONE_THRESHOLD   = 61
+LONE_LIMIT       = 8
+LONE_FLAGGED     = 8
+LAST_THRESHOLD   = 20
+LAST_LIMIT       = 8
 FLIP_LIMIT       = 8
 
 SETS = [
@@ -378,6 +451,15 @@
      "build": build_pairs,
      "content": f"{PAIRS_FLOOR} to {LLR_LIMIT}, {PAIRS_COLUMNS} block columns at 0 to {ERASED_MAGNITUDE} "
                 f"and {PAIRS_COLUMNS} at 0 to {LLR_LIMIT}, random signs"},
+    {"name": "zero", "number": 14, "rows": 6, "max_iter": ZERO_LIMIT, "early_stop": 1, "threshold": 0,
+     "build": build_zero,
+     "content": "all zero, then rows that fail with APP values of 0"},
+    {"name": "lone", "number": 15, "rows": 10, "max_iter": LONE_LIMIT, "early_stop": 1,
+     "threshold": LONE_THRESHOLD, "build": build_lone,
+     "content": f"{PAIRS_FLOOR} to {LLR_LIMIT}, one wrong bit at {LLR_LIMIT} (rows 0 to 7) or {LLR_LIMIT - 1}"},
+    {"name": "last", "number": 16, "rows": 8, "max_iter": LAST_LIMIT, "early_stop": 1,
+     "threshold": LAST_THRESHOLD, "build": build_last,
+     "content": f"AWGN at {MID_EBN0} dB stopping after 4 to 7 iterations, then pairs rows failing at 8"},
     {"name": "flip", "number": 17, "rows": 4, "max_iter": FLIP_LIMIT, "early_stop": 1, "threshold": 12,
      "build": build_flip,
      "content": "as saturate, every parity zero in an iteration that turns a hard decision"},
@@ -523,6 +605,13 @@
         })
     if entry["name"] == "one_iter" and not all(row["pass"] and row["iterations"] == 1 for row in rows):
         raise RuntimeError("one_iter: a row is not corrected in one iteration")
+    if entry["name"] == "zero":
+        if any(row["flags"].any() for row in rows) or rows[0]["iterations"] != 1 or not rows[0]["pass"]:
+            raise RuntimeError("zero: a row is flagged at threshold 0, or the zero row does not stop at once")
+    if entry["name"] == "lone":
+        for index, row in enumerate(rows):
+            if row["flags"].sum() != int(index < LONE_FLAGGED):
+                raise RuntimeError(f"lone: row {row['tag']:04x} does not flag exactly {int(index < LONE_FLAGGED)} byte")
     if entry["name"] == "flip":
         for row in rows:
             log = iteration_log(row["llr"], row["mask"], row["retry"], entry["max_iter"], entry["early_stop"])
@@ -674,6 +763,23 @@
         "minimum, and its magnitude takes every value from 1 to 30 over the rows. Early stop is",
         "off, so every row runs 8 iterations.",
         "",
+        "The zero row holds LLRs of 0 only, so every APP value stays 0 and the row passes after",
+        "one iteration. The other rows of that set fail with APP values of 0 left after their last",
+        f"iteration, rows 1 to 3 with {ZERO_COLUMNS} erased block columns and rows 4 and 5 at {ZERO_EBN0} dB.",
+        "Threshold 0 flags none of them.",
+        "",
+        f"A lone row holds correct bits at {PAIRS_FLOOR} to {LLR_LIMIT} and one wrong bit at {LLR_LIMIT}, "
+        "in byte k mod 4 of",
+        "an even (rows 0 to 3) or odd (rows 4 to 7) block column. The row passes after two",
+        f"iterations with every other bit above {LONE_THRESHOLD} and the wrong bit at {LONE_THRESHOLD}, so threshold "
+        f"{LONE_THRESHOLD} flags exactly",
+        f"its byte. In rows 8 and 9 the wrong bit is at {LLR_LIMIT - 1} and ends at {LONE_THRESHOLD + 1}, "
+        "so no byte is flagged.",
+        "",
+        "The rows of the last set stop after 4, 5, 6 and 7 iterations (rows 0 to 3) or fail at 8",
+        "(rows 4 to 7, built as pairs rows). The flags of each row's last iteration differ from",
+        "those of the iteration before it and from those of the first.",
+        "",
         "A flip row is built as a saturate row and kept only when some iteration before its last",
         "reads every check satisfied while its write-back still turns a hard decision. The stop",
         "rule must not end the row in that iteration, whose word is no longer a codeword.",
--- a/model/ldec_model.py
+++ b/model/ldec_model.py
@@ -283,7 +283,9 @@
 
 
 def byte_flags(app, threshold):
-    weak = np.abs(app) < (int(threshold) & 0x3F)
+    # Threshold 0 turns the flags off, and 63 flags every byte.
+    threshold = int(threshold) & 0x3F
+    weak = (np.abs(app) <= threshold) & (threshold != 0)
     return weak.reshape(ROW_BYTES, 8).any(axis=1).astype(np.uint8)
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -111,8 +111,8 @@
         if early_stop and converged:
             break
     hard = np.array([int(value < 0) for value in app], dtype=np.uint8)
-    flags = np.array([int(any(abs(value) < threshold for value in app[8 * b:8 * b + 8])) for b in range(256)],
-                     dtype=np.uint8)
+    flags = np.array([int(threshold != 0 and any(abs(value) <= threshold for value in app[8 * b:8 * b + 8]))
+                      for b in range(256)], dtype=np.uint8)
     return hard, not CODE.syndrome(hard).any(), iterations, flags
 
 
@@ -411,6 +411,15 @@
             hard = model.decode_row(row["llr"], None, False, stalls[0], False, 0)[0]
             self.assertTrue(CODE.syndrome(hard).any())
 
+    def test_flip_rows_turn_a_decision_with_every_parity_zero(self):
+        config, rows = gen_vectors.read_set(CASES_DIR, "flip")
+        for row in rows:
+            log = gen_vectors.iteration_log(row["llr"], row["mask"], row["retry"], config["max_iter"],
+                                            config["early_stop"])
+            turns = [number for number, step in enumerate(log, 1)
+                     if step["changed"] and not step["parity"].any()]
+            self.assertTrue(turns and turns[0] < row["iterations"], row["tag"])
+
     def test_pinned_rows_stall_on_one_offset(self):
         config, rows = gen_vectors.read_set(CASES_DIR, "pinned")
         self.assertEqual(len(rows), 32)
@@ -446,6 +455,136 @@
 
 
 # -----------------------------------------------------------------------------
+# Weak-byte flags
+# -----------------------------------------------------------------------------
+
+class WeakFlagTest(unittest.TestCase):
+    def test_threshold_zero_flags_nothing(self):
+        app = np.zeros(model.ROW_BITS, dtype=np.int64)
+        app[1::2] = -1
+        self.assertFalse(model.byte_flags(app, 0).any())
+        _, rows = gen_vectors.read_set(CASES_DIR, "erased")
+        for row in rows:
+            flags = model.decode_row(row["llr"], row["mask"], row["retry"], 4, True, 0)[3]
+            self.assertFalse(flags.any(), row["tag"])
+
+    def test_threshold_63_flags_bits_up_to_63(self):
+        app = np.full(model.ROW_BITS, 63, dtype=np.int64)
+        app[::3] = -63
+        self.assertTrue(model.byte_flags(app, 63).all())
+        self.assertFalse(model.byte_flags(app, 62).any())
+        app[:] = 64
+        app[1::4] = -127
+        self.assertFalse(model.byte_flags(app, 63).any())
+        # Masked bits load at 63 and grow with their messages
+        word = random_codeword(random.Random(31))
+        mask = np.ones(model.ROW_BITS, dtype=bool)
+        trace = []
+        hard, passed, _, flags = model.decode_row(clean_llr(word, 31), mask, True, 8, True, 63, trace=trace)
+        self.assertTrue(passed)
+        np.testing.assert_array_equal(hard, word)
+        np.testing.assert_array_equal(flags, model.byte_flags(trace[-1]["app"], 63))
+        self.assertGreater(int(np.abs(trace[-1]["app"]).min()), 63)
+        self.assertFalse(flags.any())
+
+    def test_bit_at_threshold_is_weak(self):
+        for threshold in (1, 12, 40, 62):
+            for value in (threshold, -threshold):
+                app = np.full(model.ROW_BITS, 63, dtype=np.int64)
+                app[8 * 77 + 5] = value
+                flags = model.byte_flags(app, threshold)
+                self.assertEqual(np.flatnonzero(flags).tolist(), [77], (threshold, value))
+            app[8 * 77 + 5] = threshold + 1
+            self.assertFalse(model.byte_flags(app, threshold).any(), threshold)
+
+    def test_threshold_field_is_six_bits(self):
+        app = np.arange(model.ROW_BITS, dtype=np.int64) % 64 - 32
+        np.testing.assert_array_equal(model.byte_flags(app, 64 + 20), model.byte_flags(app, 20))
+        self.assertFalse(model.byte_flags(app, 64).any())
+
+    def test_flags_follow_last_iteration(self):
+        # One row stopped early, one failed at the iteration limit
+        word = random_codeword(random.Random(32))
+        llr = clean_llr(word, 6)
+        llr[300:340] = -llr[300:340] // 3
+        _, rows = gen_vectors.read_set(CASES_DIR, "stall")
+        cases = [(llr, None, False, 8, True), (rows[0]["llr"], rows[0]["mask"], rows[0]["retry"], 8, True)]
+        results = []
+        for case_llr, mask, retry, max_iter, early_stop in cases:
+            trace = []
+            result = model.decode_row(case_llr, mask, retry, max_iter, early_stop, 24, trace=trace)
+            np.testing.assert_array_equal(result[3], model.byte_flags(trace[-1]["app"], 24))
+            self.assertEqual(len(trace), result[2])
+            results.append(result)
+        self.assertTrue(results[0][1])
+        self.assertLess(results[0][2], 8)
+        self.assertEqual((results[1][1], results[1][2]), (False, 8))
+        self.assertTrue(results[1][3].any())
+
+    def test_full_threshold_sets_flag_weak_bits_only(self):
+        for name in gen_vectors.SET_NAMES:
+            config, rows = gen_vectors.read_set(CASES_DIR, name)
+            if config["threshold"] == 63:
+                for row in rows:
+                    trace = []
+                    model.decode_row(row["llr"], row["mask"], row["retry"], config["max_iter"],
+                                     config["early_stop"], 63, trace=trace)
+                    np.testing.assert_array_equal(row["flags"], model.byte_flags(trace[-1]["app"], 63))
+                self.assertFalse(all(row["flags"].all() for row in rows), name)
+
+    def test_zero_rows_end_with_zero_app(self):
+        config, rows = gen_vectors.read_set(CASES_DIR, "zero")
+        self.assertEqual(config["threshold"], 0)
+        for row in rows:
+            trace = []
+            model.decode_row(row["llr"], row["mask"], row["retry"], config["max_iter"], config["early_stop"], 0,
+                             trace=trace)
+            self.assertTrue((trace[-1]["app"] == 0).any(), row["tag"])
+            self.assertFalse(row["flags"].any(), row["tag"])
+        self.assertFalse(rows[0]["llr"].any())
+        self.assertEqual((rows[0]["pass"], rows[0]["iterations"]), (True, 1))
+
+    def test_lone_rows_flag_one_byte(self):
+        config, rows = gen_vectors.read_set(CASES_DIR, "lone")
+        threshold = config["threshold"]
+        places = set()
+        for index, row in enumerate(rows):
+            trace = []
+            model.decode_row(row["llr"], row["mask"], row["retry"], config["max_iter"], config["early_stop"],
+                             threshold, trace=trace)
+            strength = np.abs(trace[-1]["app"])
+            weak = np.flatnonzero(strength < 63)
+            self.assertEqual(len(weak), 1, row["tag"])
+            self.assertTrue(row["pass"], row["tag"])
+            if index < gen_vectors.LONE_FLAGGED:
+                self.assertEqual(strength[weak[0]], threshold)
+                self.assertEqual(np.flatnonzero(row["flags"]).tolist(), [weak[0] // 8])
+                places.add(int(weak[0] // 8 % 8))
+            else:
+                self.assertEqual(strength[weak[0]], threshold + 1)
+                self.assertFalse(row["flags"].any(), row["tag"])
+        # Every bit of an output beat's side byte
+        self.assertEqual(places, set(range(8)))
+
+    def test_last_rows_change_flags_in_last_iteration(self):
+        config, rows = gen_vectors.read_set(CASES_DIR, "last")
+        stopped = []
+        for row in rows:
+            trace = []
+            model.decode_row(row["llr"], row["mask"], row["retry"], config["max_iter"], config["early_stop"],
+                             config["threshold"], trace=trace)
+            flags = [model.byte_flags(step["app"], config["threshold"]) for step in trace]
+            np.testing.assert_array_equal(row["flags"], flags[-1])
+            self.assertTrue((flags[-1] != flags[-2]).any(), row["tag"])
+            self.assertTrue((flags[-1] != flags[0]).any(), row["tag"])
+            if row["pass"]:
+                stopped.append(row["iterations"])
+            else:
+                self.assertEqual(row["iterations"], 8)
+        self.assertEqual(sorted(stopped), [4, 5, 6, 7])
+
+
+# -----------------------------------------------------------------------------
 # Vector files
 # -----------------------------------------------------------------------------
 
--- a/rtl/ldec_eng_ctrl.sv
+++ b/rtl/ldec_eng_ctrl.sv
@@ -254,7 +254,6 @@
   logic [7:0] next_table_index;
   logic [3:0] iteration_limit_q;
   logic       early_stop_q;
-  logic [5:0] threshold_q;
   logic       last_step;
 
   assign last_step = (step_q == LAST_STEP);
@@ -290,7 +289,6 @@
       table_index_q     <= 8'd0;
       iteration_limit_q <= ((cfg_max_iter == 4'd0) || (cfg_max_iter > ITERATION_LIMIT)) ? ITERATION_LIMIT : cfg_max_iter;
       early_stop_q      <= cfg_early_stop;
-      threshold_q       <= cfg_threshold;
     end else if (running_q) begin
       step_q        <= last_step ? 6'd0 : step_q + 6'd1;
       table_index_q <= next_table_index;
@@ -303,7 +301,28 @@
     end
   end
 
-  assign threshold       = threshold_q;
+  // thresholds of the rows in the slots, for the unload's weak flags
+  logic [5:0] row_threshold [0:3];
+
+  for (genvar slot = 0; slot < 4; slot++) begin : g_threshold
+    logic       threshold_clk;
+    logic [5:0] slot_threshold_q;
+
+    ldec_clock_gate u_threshold_gate (
+      .clk         (clk),
+      .enable      (decode_start & (decode_slot_q == 2'(slot))),
+      .test_enable (scan_en),
+      .gated_clk   (threshold_clk)
+    );
+
+    always_ff @(posedge threshold_clk) begin
+      slot_threshold_q <= cfg_threshold;
+    end
+
+    assign row_threshold[slot] = slot_threshold_q;
+  end
+
+  assign threshold       = row_threshold[unload_slot_q];
   assign datapath_enable = running_q;
 
   // ===========================================================================
--- a/rtl/ldec_engine.sv
+++ b/rtl/ldec_engine.sv
@@ -92,9 +92,7 @@
   logic [3:0]  load_role;
   logic [3:0]  decode_role;
   logic        datapath_enable;
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [5:0]  threshold;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic        decode_app_enable;
   logic        decode_app_write;
@@ -339,19 +337,22 @@
     .read_data   (app_read_data[3])
   );
 
-  logic [31:0]  app_hard [0:3];
-  logic [31:0]  app_weak [0:3];
+  logic [255:0] unload_word;
 
-  // hard decisions and weak flags for the unload, no flags in the base revision
-  for (genvar slot = 0; slot < 4; slot++) begin : g_app_flags
-    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
-      assign app_hard[slot][lane] = app_read_data[slot][8*lane+7];
-      assign app_weak[slot][lane] = 1'b0;
-    end
-  end
+  assign unload_word = app_read_data[unload_slot];
+
+  // Hard decisions and weak flags for the unload. A bit is weak when |L| is
+  // at most the row's threshold, and threshold 0 flags nothing.
+  for (genvar lane = 0; lane < 32; lane++) begin : g_unload_lane
+    logic signed [7:0] value;
+    logic signed [7:0] limit;
 
-  assign unload_hard = app_hard[unload_slot];
-  assign unload_weak = app_weak[unload_slot];
+    assign value = unload_word[8*lane +: 8];
+    assign limit = {2'b00, threshold};
+
+    assign unload_hard[lane] = value[7];
+    assign unload_weak[lane] = (|threshold) & (value[7] ? (value >= -limit) : (value <= limit));
+  end
 
   // ===========================================================================
   // Stage 1 words and permuters
--- a/rtl/ldec_top.sv
+++ b/rtl/ldec_top.sv
@@ -46,7 +46,7 @@
   output logic [31:0]            hrdata
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   // ---------------------------------------------------------------------------
   // Core reset
--- a/tb/ldec_engine_tb.sv
+++ b/tb/ldec_engine_tb.sv
@@ -86,6 +86,7 @@
     logic [15:0] tag;
     longint      load_end;
     bit          measure;
+    int          threshold;
   } row_entry_t;
 
   longint      cycle;
@@ -266,9 +267,11 @@
         if (ul_data !== hard_bits(entry.row, unload_beat))
           fail($sformatf("row %0h beat %0d: ul_data %h, expected %h", entry.tag, unload_beat, ul_data,
                          hard_bits(entry.row, unload_beat)));
-        if (ul_side !== side_bits(entry.row, unload_beat))
-          fail($sformatf("row %0h beat %0d: ul_side %h, expected %h", entry.tag, unload_beat, ul_side,
-                         side_bits(entry.row, unload_beat)));
+        if (!side_known(entry.row, entry.threshold))
+          fail($sformatf("row %0h: no side bits known at threshold %0d", entry.tag, entry.threshold));
+        else if (ul_side !== side_at(entry.row, unload_beat, entry.threshold))
+          fail($sformatf("row %0h beat %0d at threshold %0d: ul_side %h, expected %h", entry.tag, unload_beat,
+                         entry.threshold, ul_side, side_at(entry.row, unload_beat, entry.threshold)));
         if (ul_last !== (unload_beat == BEATS - 1))
           fail($sformatf("row %0h beat %0d: ul_last %b", entry.tag, unload_beat, ul_last));
         unload_beat++;
@@ -399,7 +402,8 @@
       end else if (load_beat == BEATS) begin
         loading = 1'b0;
         rows_loaded++;
-        expect_queue.push_back('{row: job.row, tag: job.tag, load_end: cycle, measure: job.measure});
+        expect_queue.push_back('{row: job.row, tag: job.tag, load_end: cycle, measure: job.measure,
+                                 threshold: int'(config_threshold)});
       end
     end
   endtask
@@ -617,6 +621,63 @@
     if (rows_done == done) fail("reset test: no row after the last reset");
   endtask
 
+  // Final revision weak-byte flags. A row is judged at the threshold driven
+  // when its load ends. The bench changes it only while the engine is idle,
+  // or while one row decodes alone and has already latched its own.
+  task automatic test_flags();
+    int done;
+
+    if (set_threshold(ZERO) != 0 || set_threshold(LONE) == 0 || set_threshold(LONE) == 63)
+      fail("zero and lone vectors are not made with thresholds 0 and between 1 and 62");
+    if (row_iterations(set_row(ZERO, 0)) != 1 || !row_pass(set_row(ZERO, 0)))
+      fail("zero vector row 0 does not pass after one iteration");
+    for (int index = 0; index < set_rows[LONE]; index++)
+      if (row_flagged(set_row(LONE, index), int'(set_threshold(LONE))) > 1)
+        fail($sformatf("lone vector row %0d flags more than one byte", index));
+    for (int index = 0; index < set_rows[LAST]; index++)
+      if (row_pass(set_row(LAST, index)) == (row_iterations(set_row(LAST, index)) == 8))
+        fail($sformatf("last vector row %0d neither stops early nor fails at 8 iterations", index));
+
+    // Threshold 0 flags nothing, rows whose APP values end at 0 included
+    test_sets(ZERO, 2, 2);
+    use_config(ERASED);
+    config_threshold = 6'd0;
+    run_back_to_back(ERASED, 0, 4);
+
+    // Threshold 63 flags the bytes of bits with |L| up to 63. Pinned rows load
+    // every bit at 63 and fail after two iterations.
+    if (set_threshold(SATURATE) != 63 || set_threshold(PINNED) != 63)
+      fail("saturate and pinned vectors are not made with threshold 63");
+    test_sets(SATURATE, 1, 0);
+    use_config(PINNED);
+    run_back_to_back(PINNED, 0, 6);
+
+    // One weak bit, in each byte of a beat in turn
+    test_sets(LONE, 2, 2);
+
+    // Rows that stop early and rows that fail at the limit
+    test_sets(LAST, 2, 2);
+    run_measured(set_row(LAST, 5), 1'b1);
+
+    // Reset with flagged rows loading, decoding and unloading
+    ready_percent   = 40;
+    grant_delay_max = 10;
+    for (int index = 4; index < 7; index++) queue_row(set_row(LAST, index));
+    while (!(granted && unload_beat >= 5)) @(posedge clk);
+    load_gap_percent = 50;
+    queue_row(set_row(LAST, 7));
+    while (!(loading && load_beat >= 20)) @(posedge clk);
+    if (expect_queue.size() < 3) fail("flags test: fewer rows in the engine than planned at the reset");
+    reset_engine(3 + random_below(5));
+    done             = rows_done;
+    ready_percent    = 100;
+    load_gap_percent = 0;
+    run_back_to_back(LAST, 4, 4);
+    use_config(LONE);
+    run_back_to_back(LONE, 0, 4);
+    if (rows_done != done + 8) fail("flags test: rows missing after the reset");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
@@ -689,6 +750,7 @@
       "stall":    watchdog_cycles = 90000;
       "flow":     watchdog_cycles = 40000;
       "reset":    watchdog_cycles = 40000;
+      "flags":    watchdog_cycles = 160000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run(test_name);
@@ -720,6 +782,7 @@
       "stall":    test_stall();
       "flow":     test_flow();
       "reset":    test_reset();
+      "flags":    test_flags();
       default: ;
     endcase
 
--- a/tb/ldec_tb_pkg.sv
+++ b/tb/ldec_tb_pkg.sv
@@ -17,8 +17,8 @@
   localparam int WINDOW_CYCLES    = 200;
   localparam int ROW_CYCLE_LIMIT  = 3600;
   localparam int USER_BITS        = 1792;
-  localparam int SETS             = 16;
-  localparam int MAX_ROWS         = 192;
+  localparam int SETS             = 19;
+  localparam int MAX_ROWS         = 224;
   localparam int MAX_FAILURES     = 20;
 
   // ---------------------------------------------------------------------------
@@ -37,9 +37,12 @@
   localparam int ERASED    = 10;
   localparam int MASKED    = 11;
   localparam int PAIRS     = 12;
-  localparam int FLIP      = 13;
-  localparam int FULLSCALE = 14;
-  localparam int STALE     = 15;
+  localparam int ZERO      = 13;
+  localparam int LONE      = 14;
+  localparam int LAST      = 15;
+  localparam int FLIP      = 16;
+  localparam int FULLSCALE = 17;
+  localparam int STALE     = 18;
 
   function automatic string set_name(int set);
     case (set)
@@ -56,6 +59,9 @@
       ERASED:    return "erased";
       MASKED:    return "masked";
       PAIRS:     return "pairs";
+      ZERO:      return "zero";
+      LONE:      return "lone";
+      LAST:      return "last";
       FLIP:      return "flip";
       FULLSCALE: return "fullscale";
       default:   return "stale";
@@ -102,12 +108,15 @@
   // ---------------------------------------------------------------------------
   // A missing file only draws a warning from the simulator, so every word is
   // preset to a value that a complete file overwrites, and the presets are
-  // looked for afterwards.
+  // looked for afterwards. +cases=FOLDER reads a revision's own sets in place
+  // of tests/cases.
   task automatic load_vectors();
-    int first = 0;
+    int    first = 0;
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
     for (int index = 0; index < MAX_ROWS; index++) row_words[index] = '1;
     for (int set = 0; set < SETS; set++) begin
-      string base = {"tests/cases/", set_name(set)};
+      string base = {folder, "/", set_name(set)};
       int    rows;
 
       cfg_buffer[0] = '1;
@@ -227,6 +236,23 @@
     return final_revision ? out_words[row * BEATS + column][35:32] : 4'h0;
   endfunction
 
+  // Threshold 0 flags no byte and 63 every byte, whatever the row. Any other
+  // threshold has side bits only in the row's own set.
+  function automatic bit side_known(int row, int threshold);
+    return !final_revision || threshold == 0 || threshold == int'(set_threshold(row_set(row)));
+  endfunction
+
+  function automatic logic [3:0] side_at(int row, int column, int threshold);
+    if (!final_revision || threshold == 0) return 4'h0;
+    return side_bits(row, column);
+  endfunction
+
+  function automatic int row_flagged(int row, int threshold);
+    int count = 0;
+    for (int column = 0; column < BEATS; column++) count += $countones(side_at(row, column, threshold));
+    return count;
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Random numbers
   // ---------------------------------------------------------------------------
--- a/tb/ldec_top_tb.sv
+++ b/tb/ldec_top_tb.sv
@@ -144,6 +144,8 @@
     int          alt_iterations;
     bit          check_data;
     bit          check_side;
+    int          side_threshold;
+    int          alt_threshold;
   } source_job_t;
 
   typedef struct {
@@ -155,6 +157,8 @@
     int          alt_iterations;
     bit          check_data;
     bit          check_side;
+    int          side_threshold;
+    int          alt_threshold;
   } flight_t;
 
   typedef struct {
@@ -203,6 +207,8 @@
   logic         held_pass;
   logic         held_last;
   logic         row_pass_seen;
+  bit           side_match;
+  bit           alt_match;
   int           ready_percent;
   bit           ready_bursts;
   int           burst_left;
@@ -220,6 +226,9 @@
   real          in_end_ns[$];
   real          pass_start_ns[$];
   real          pass_end_ns[$];
+  real          fail_end_ns[$];
+  real          flagged_ns[$];
+  int           flagged_total[$];
 
   // Core reset
   bit           core_reset;
@@ -315,8 +324,17 @@
     in_end_ns.delete();
     pass_start_ns.delete();
     pass_end_ns.delete();
+    fail_end_ns.delete();
+    flagged_ns.delete();
+    flagged_total.delete();
   endtask
 
+  // Side bits of an output beat at a threshold, -1 for the set's own
+  function automatic logic [7:0] beat_side(int row, int beat, int threshold);
+    if (threshold < 0) return {side_bits(row, 2 * beat + 1), side_bits(row, 2 * beat)};
+    return {side_at(row, 2 * beat + 1, threshold), side_at(row, 2 * beat, threshold)};
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Output monitor
   // ---------------------------------------------------------------------------
@@ -342,7 +360,8 @@
       if (!flight.exists(out_tag)) begin
         fail($sformatf("row with tag %h leaves the core, but no such row is in flight", out_tag));
         out_row = '{row: set_row(AWGN_HIGH, 0), tag: out_tag, load_end: cycle, measure: 1'b0, iterations: 0,
-                    alt_iterations: 0, check_data: 1'b0, check_side: 1'b0};
+                    alt_iterations: 0, check_data: 1'b0, check_side: 1'b0, side_threshold: -1,
+                    alt_threshold: -1};
       end else begin
         int latency;
         out_row = flight[out_tag];
@@ -406,14 +425,31 @@
         if (out_data !== data)
           fail($sformatf("row %h beat %0d: out_data %h, expected %h", out_row.tag, out_beat, out_data, data));
       end
+      // A row decoded at one of two thresholds must match one of them over
+      // all its beats.
       if (out_row.check_side || !final_revision) begin
-        logic [7:0] side = {side_bits(out_row.row, 2 * out_beat + 1), side_bits(out_row.row, 2 * out_beat)};
-        if (out_side !== side)
-          fail($sformatf("row %h beat %0d: out_side %h, expected %h", out_row.tag, out_beat, out_side, side));
+        logic [7:0] side  = beat_side(out_row.row, out_beat, out_row.side_threshold);
+        logic [7:0] other = beat_side(out_row.row, out_beat, out_row.alt_threshold);
+        if (out_beat == 0) begin
+          side_match = 1'b1;
+          alt_match  = out_row.alt_threshold >= 0;
+        end
+        side_match = side_match && out_side === side;
+        alt_match  = alt_match && out_side === other;
+        if (!side_match && !alt_match) begin
+          fail($sformatf("row %h beat %0d: out_side %h, expected %h%s", out_row.tag, out_beat, out_side, side,
+                         out_row.alt_threshold >= 0 ? $sformatf(" or %h at threshold %0d", other,
+                                                                out_row.alt_threshold) : ""));
+          side_match = 1'b1;
+        end
       end
       if (out_beat == 0) row_pass_seen = out_pass;
       else if (out_pass !== row_pass_seen) fail($sformatf("row %h: out_pass changes within the row", out_row.tag));
       count_flagged += $countones(out_side);
+      if (out_side != 8'h00) begin
+        flagged_ns.push_back($realtime);
+        flagged_total.push_back(count_flagged);
+      end
       out_beat++;
       if (out_beat == OUT_BEATS) begin
         out_beat = 0;
@@ -426,6 +462,7 @@
           pass_end_ns.push_back($realtime);
         end else begin
           count_fail++;
+          fail_end_ns.push_back($realtime);
         end
       end
     end
@@ -524,7 +561,8 @@
           in_end_ns.push_back($realtime);
           flight[job.tag] = '{row: job.row, tag: job.tag, load_end: cycle, measure: job.measure,
                               iterations: job.iterations, alt_iterations: job.alt_iterations,
-                              check_data: job.check_data, check_side: job.check_side};
+                              check_data: job.check_data, check_side: job.check_side,
+                              side_threshold: job.side_threshold, alt_threshold: job.alt_threshold};
         end
       end
     end
@@ -657,6 +695,8 @@
     entry.alt_iterations = 0;
     entry.check_data     = 1'b1;
     entry.check_side     = threshold < 0 || threshold == int'(set_threshold(row_set(row)));
+    entry.side_threshold = -1;
+    entry.alt_threshold  = -1;
     source_queue.push_back(entry);
     rows_sent++;
     if (cut_beats == 0) rows_queued++;
@@ -1646,6 +1686,300 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Final revision flags
+  // ---------------------------------------------------------------------------
+  // Side bits are judged at threshold (-1 for the set's own, 0 and 63 for any
+  // row), or at either of two for a row that may start decoding on either
+  // side of a configuration change.
+  task automatic queue_flag_row(int row, int threshold, int alt_threshold = -1);
+    if (threshold >= 0 && !side_known(row, threshold))
+      fail($sformatf("row %0d: no side bits known at threshold %0d", row, threshold));
+    if (alt_threshold >= 0 && !side_known(row, alt_threshold))
+      fail($sformatf("row %0d: no side bits known at threshold %0d", row, alt_threshold));
+    queue_row(row);
+    source_queue[$].check_side     = 1'b1;
+    source_queue[$].side_threshold = threshold;
+    source_queue[$].alt_threshold  = alt_threshold;
+  endtask
+
+  function automatic int flagged_at(real limit_ns);
+    int value = 0;
+    foreach (flagged_ns[index]) if (flagged_ns[index] <= limit_ns) value = flagged_total[index];
+    return value;
+  endfunction
+
+  // A snapshot taken between from_ns and to_ns holds the count of one moment
+  function automatic bit flagged_in_window(longint value, real from_ns, real to_ns);
+    if (value == flagged_at(from_ns)) return 1'b1;
+    foreach (flagged_ns[index])
+      if (flagged_ns[index] > from_ns && flagged_ns[index] <= to_ns && value == flagged_total[index]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int set_flagged(int set, int count);
+    int total = 0;
+    for (int index = 0; index < count; index++)
+      total += row_flagged(set_row(set, index % set_rows[set]), int'(set_threshold(set)));
+    return total;
+  endfunction
+
+  task automatic check_live_flagged(inout longint last_value);
+    logic [31:0] value;
+    real         start_ns = $realtime;
+    real         lag_ns   = COUNT_LAG_CLK * period_ns + 10 * HCLK_NS;
+    ahb_read(FLAGGED_ADDR, value);
+    if (!flagged_in_window(value, start_ns - lag_ns, $realtime))
+      fail($sformatf("FLAGGED_BYTES reads %0d in traffic, a count the bench saw at no moment from %0d to %0d",
+                     value, flagged_at(start_ns - lag_ns), count_flagged));
+    if (value < last_value) fail($sformatf("FLAGGED_BYTES reads %0d after %0d", value, last_value));
+    last_value = value;
+  endtask
+
+  task automatic test_flags();
+    int          base;
+    longint      last_value = 0;
+
+    if (set_threshold(ZERO) != 0 || set_max_iter(ZERO) != set_max_iter(ERASED)
+        || set_early_stop(ZERO) != set_early_stop(ERASED))
+      fail("zero vectors are not made with threshold 0 and the iteration limit of the erased rows");
+
+    // Threshold 0 flags no byte, and FLAGGED_BYTES stands still
+    write_config(cfg_register(ZERO));
+    check_counters("before threshold 0");
+    base = count_flagged;
+    queue_every_engine(ZERO, 0, set_rows[ZERO]);
+    for (int index = 0; index < set_rows[ERASED]; index++) queue_flag_row(set_row(ERASED, index), 0);
+    wait_done();
+    check_counters("threshold 0");
+    expect_register(FLAGGED_ADDR, 32'(base), "FLAGGED_BYTES after rows at threshold 0");
+
+    // Threshold 63 flags the bytes of bits with |L| up to 63
+    if (set_threshold(SATURATE) != 63 || set_threshold(PINNED) != 63)
+      fail("saturate and pinned vectors are not made with threshold 63");
+    base = count_flagged;
+    write_config(cfg_register(SATURATE));
+    for (int index = 0; index < set_rows[SATURATE]; index++) queue_flag_row(set_row(SATURATE, index), 63);
+    wait_done();
+    write_config(cfg_register(PINNED));
+    for (int index = 0; index < 2 * engines; index++) queue_flag_row(set_row(PINNED, index), 63);
+    wait_done();
+    check_counters("threshold 63");
+    expect_register(FLAGGED_ADDR,
+                    32'(base + set_flagged(SATURATE, set_rows[SATURATE]) + set_flagged(PINNED, 2 * engines)),
+                    "FLAGGED_BYTES after rows at threshold 63");
+
+    // One weak bit flags one byte, on each out_side bit in turn
+    base = count_flagged;
+    write_config(cfg_register(LONE));
+    queue_every_engine(LONE, 0, set_rows[LONE]);
+    wait_done();
+    check_counters("one weak bit");
+    expect_register(FLAGGED_ADDR, 32'(base + engines * set_flagged(LONE, set_rows[LONE])),
+                    "FLAGGED_BYTES after the lone rows");
+
+    // Rows that stop early or fail at the limit, with FLAGGED_BYTES read as
+    // they leave
+    write_config(cfg_register(LAST));
+    run_measured(set_row(LAST, 3));
+    run_measured(set_row(LAST, 4));
+    base          = count_flagged;
+    ready_percent = 60;
+    queue_every_engine(LAST, 0, set_rows[LAST]);
+    while (rows_done < rows_queued) begin
+      check_live_flagged(last_value);
+      repeat (random_below(40)) @(posedge hclk);
+    end
+    wait_done();
+    ready_percent = 100;
+    check_counters("rows that stop early or fail at the limit");
+    expect_register(FLAGGED_ADDR, 32'(base + engines * set_flagged(LAST, set_rows[LAST])),
+                    "FLAGGED_BYTES after the last rows");
+
+    test_flag_clear();
+    test_flag_core_reset();
+    test_flag_ahb_reset();
+  endtask
+
+  // Moments at which a clear between write_ns and fall_ns could act, one for
+  // each count the bench saw in that window
+  function automatic void clear_moments(real write_ns, real fall_ns, ref real moments[$]);
+    moments.delete();
+    moments.push_back(write_ns);
+    foreach (flagged_ns[index])
+      if (flagged_ns[index] > write_ns && flagged_ns[index] <= fall_ns) moments.push_back(flagged_ns[index]);
+    foreach (pass_end_ns[index])
+      if (pass_end_ns[index] > write_ns && pass_end_ns[index] <= fall_ns) moments.push_back(pass_end_ns[index]);
+    foreach (fail_end_ns[index])
+      if (fail_end_ns[index] > write_ns && fail_end_ns[index] <= fall_ns) moments.push_back(fail_end_ns[index]);
+  endfunction
+
+  // CONTROL.clear_counters while flagged rows leave. A beat that leaves
+  // before the write is cleared and one after clear_pending has fallen is
+  // counted. Every counter clears in the same cycle, so one moment between
+  // the two must explain all of them.
+  task automatic test_flag_clear();
+    ahb_op_t     ops[$];
+    logic [31:0] reads[$];
+    logic [31:0] status;
+    logic [31:0] value;
+    real         moments[$];
+    real         write_ns;
+    real         fall_ns;
+    real         read_ns;
+    real         lag_ns = COUNT_LAG_CLK * period_ns + 10 * HCLK_NS;
+    int          done   = rows_done;
+    bit          found;
+
+    ready_percent = 50;
+    queue_every_engine(LAST, 2, 4);
+    while (source_queue.size() > 0 || sending) @(posedge clk);
+    wait_cycles(40);
+    while (rows_done < done + engines) @(posedge clk);
+    while (!(out_beat >= 2 && out_beat < 8)) @(posedge clk);
+    if (rows_done >= rows_queued) fail("clear test: every row has left before the clear");
+
+    write_ns = $realtime;
+    ops.push_back(word_op(1'b1, CONTROL_ADDR, 32'h0000_0001));
+    ops.push_back(word_op(1'b0, STATUS_ADDR));
+    ahb_run(ops, reads);
+    if (!reads[0][1]) fail("STATUS.clear_pending low right after a clear in traffic");
+    do read_status(status); while (status[1] && $realtime < write_ns + 20000.0);
+    fall_ns = $realtime;
+    if (status[1]) fail("STATUS.clear_pending does not fall after a clear in traffic");
+    clear_moments(write_ns, fall_ns, moments);
+
+    // A read once clear_pending has fallen counts from the clear
+    read_ns = $realtime;
+    ahb_read(FLAGGED_ADDR, value);
+    found = 1'b0;
+    foreach (moments[index])
+      if (flagged_in_window(longint'(value) + flagged_at(moments[index]),
+                            read_ns - lag_ns > moments[index] ? read_ns - lag_ns : moments[index], $realtime))
+        found = 1'b1;
+    if (!found)
+      fail($sformatf("FLAGGED_BYTES reads %0d after a clear in traffic, which no moment of the clear explains",
+                     value));
+
+    // Once every row has left
+    wait_quiet();
+    wait_cycles(COUNT_LAG_CLK + 16);
+    repeat (10) @(posedge hclk);
+    ops.delete();
+    ops.push_back(word_op(1'b0, PASS_ADDR));
+    ops.push_back(word_op(1'b0, FAIL_ADDR));
+    ops.push_back(word_op(1'b0, FLAGGED_ADDR));
+    ops.push_back(word_op(1'b0, IN_ADDR));
+    ops.push_back(word_op(1'b0, CUT_ADDR));
+    ahb_run(ops, reads);
+    if (reads[3] !== 32'h0 || reads[4] !== 32'h0)
+      fail($sformatf("ROWS_IN %0d and ROWS_CUT %0d after a clear with every row already in", reads[3], reads[4]));
+    found = 1'b0;
+    foreach (moments[index])
+      if (reads[0] == 32'(count_pass - count_before(pass_end_ns, moments[index]))
+          && reads[1] == 32'(count_fail - count_before(fail_end_ns, moments[index]))
+          && reads[2] == 32'(count_flagged - flagged_at(moments[index])))
+        found = 1'b1;
+    if (!found)
+      fail($sformatf("ROWS_PASS %0d, ROWS_FAIL %0d and FLAGGED_BYTES %0d after a clear in traffic fit no one moment",
+                     reads[0], reads[1], reads[2]));
+    $display("clear in traffic: ROWS_PASS %0d, ROWS_FAIL %0d, FLAGGED_BYTES %0d, %0d moments in the window",
+             reads[0], reads[1], reads[2], moments.size());
+
+    // The bench counts from the clear as the design does
+    clear_counts();
+    count_pass    = int'(reads[0]);
+    count_fail    = int'(reads[1]);
+    count_flagged = int'(reads[2]);
+    flagged_ns.push_back($realtime);
+    flagged_total.push_back(count_flagged);
+    ready_percent = 100;
+    check_counters("after a clear in traffic");
+  endtask
+
+  // rst_n alone with a row half sent and flagged rows in flight. In the first
+  // hclk cycle after it a CONFIG write sets threshold 63 and FLAGGED_BYTES
+  // shows the count from before the reset or zero.
+  task automatic test_flag_core_reset();
+    logic [31:0] full    = cfg_register(SATURATE);
+    int          dropped = rows_dropped;
+    real         lag_ns  = COUNT_LAG_CLK * period_ns + 10 * HCLK_NS;
+    int          earlier[$];
+    ahb_op_t     ops[$];
+    logic [31:0] reads[$];
+
+    write_config(cfg_register(LONE));
+    gap_percent = 20;
+    queue_set(LONE, 0, 8);
+    while (!(sending && send_beat >= 30 && !job.resume && flight.size() >= 3)) @(posedge clk);
+    earlier.push_back(flagged_at($realtime - lag_ns));
+    foreach (flagged_ns[index]) if (flagged_ns[index] > $realtime - lag_ns) earlier.push_back(flagged_total[index]);
+
+    pulse_core_reset(4 + random_below(8));
+    ops.push_back(word_op(1'b1, CONFIG_ADDR, full));
+    ops.push_back(word_op(1'b0, FLAGGED_ADDR));
+    ops.push_back(word_op(1'b0, STATUS_ADDR));
+    ahb_run(ops, reads);
+    $display("rst_n alone: FLAGGED_BYTES reads %0d after it, %0d before", reads[0], earlier[$]);
+    if (reads[0] !== 32'h0 && !(int'(reads[0]) inside {earlier}))
+      fail($sformatf("FLAGGED_BYTES reads %0d in the first cycles after rst_n, neither zero nor a count from before",
+                     reads[0]));
+    if (!reads[1][0]) fail("STATUS.config_pending low after a CONFIG write in the first cycle after rst_n");
+    wait_config();
+    expect_register(CONFIG_ADDR, full, "CONFIG written in the first cycle after rst_n");
+    if (rows_dropped == dropped) fail("flag core reset test: no row was in flight");
+
+    // The source ends the dropped row, then every engine decodes at 63
+    gap_percent = 0;
+    while (sending) @(posedge clk);
+    for (int index = 0; index < engines; index++) queue_flag_row(set_row(SATURATE, index), 63);
+    wait_done();
+    check_counters("after rst_n alone with flagged rows in flight");
+    expect_register(FLAGGED_ADDR, 32'(set_flagged(SATURATE, engines)), "FLAGGED_BYTES after rst_n and one row an engine");
+  endtask
+
+  // hresetn alone with a row half sent and a flagged row decoding in every
+  // other engine. Those rows keep threshold 61, the half sent one may start
+  // at 61 or at the 0 written in the first cycle after the reset, and later
+  // rows decode at 0. The counters carry on.
+  task automatic test_flag_ahb_reset();
+    logic [31:0] full   = cfg_register(LONE) & ~32'h0000_3f00;
+    real         lag_ns = COUNT_LAG_CLK * period_ns + 10 * HCLK_NS;
+    real         reset_ns;
+    logic [15:0] last_tag;
+    ahb_op_t     ops[$];
+    logic [31:0] reads[$];
+
+    write_config(cfg_register(LONE));
+    wait_quiet();
+    gap_percent = 20;
+    queue_set(LONE, 0, engines - 1);
+    queue_flag_row(set_row(LONE, engines - 1), -1, 0);
+    last_tag = source_queue[$].tag;
+    while (!(sending && job.tag == last_tag && send_beat >= 30)) @(posedge clk);
+
+    reset_ns = $realtime;
+    pulse_ahb_reset_held();
+    ops.push_back(word_op(1'b1, CONFIG_ADDR, full));
+    ops.push_back(word_op(1'b0, FLAGGED_ADDR));
+    ops.push_back(word_op(1'b0, CONFIG_ADDR));
+    ops.push_back(word_op(1'b0, STATUS_ADDR));
+    ahb_run(ops, reads, 1'b1);
+    $display("hresetn alone: FLAGGED_BYTES reads %0d after it, %0d in the core", reads[0], count_flagged);
+    if (reads[0] !== 32'h0 && !flagged_in_window(reads[0], reset_ns - lag_ns, $realtime))
+      fail($sformatf("FLAGGED_BYTES reads %0d in the first cycles after hresetn, neither zero nor a core count",
+                     reads[0]));
+    if (reads[1] !== full)
+      fail($sformatf("CONFIG reads %h after a write in the first cycle after hresetn, expected %h", reads[1], full));
+    if (!reads[2][0] || reads[2][1]) fail($sformatf("STATUS reads %h after hresetn and a CONFIG write", reads[2]));
+    wait_config();
+    gap_percent = 0;
+    wait_done();
+    for (int index = 0; index < engines; index++) queue_flag_row(set_row(LONE, index), 0);
+    wait_done();
+    check_counters("after hresetn alone with flagged rows in flight");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
   initial begin
@@ -1724,6 +2058,7 @@
       "registers":         watchdog_cycles = 40000;
       "stall":             watchdog_cycles = 120000;
       "sets":              watchdog_cycles = 200000;
+      "flags":             watchdog_cycles = 200000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run(test_name);
@@ -1760,6 +2095,7 @@
       "registers":         test_registers();
       "stall":             test_stall();
       "sets":              test_sets();
+      "flags":             test_flags();
       default: ;
     endcase
 
