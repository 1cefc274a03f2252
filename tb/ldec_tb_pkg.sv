// -----------------------------------------------------------------------------
// ldec_tb_pkg.sv
// Vector store and shared testbench tasks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package ldec_tb_pkg;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int BEATS            = 64;
  localparam int LANES            = 32;
  localparam int SLOTS            = 4;
  localparam int ITERATION_CYCLES = 432;
  localparam int WINDOW_CYCLES    = 200;
  localparam int ROW_CYCLE_LIMIT  = 3600;
  localparam int USER_BITS        = 1792;
  localparam int SETS             = 16;
  localparam int MAX_ROWS         = 192;
  localparam int MAX_FAILURES     = 20;

  // ---------------------------------------------------------------------------
  // Vector sets
  // ---------------------------------------------------------------------------
  localparam int AWGN_HIGH = 0;
  localparam int AWGN_MID  = 1;
  localparam int FULL8     = 2;
  localparam int RETRY     = 3;
  localparam int ONE_ITER  = 4;
  localparam int SATURATE  = 5;
  localparam int WEAK      = 6;
  localparam int LIMIT3    = 7;
  localparam int STALL     = 8;
  localparam int PINNED    = 9;
  localparam int ERASED    = 10;
  localparam int MASKED    = 11;
  localparam int PAIRS     = 12;
  localparam int FLIP      = 13;
  localparam int FULLSCALE = 14;
  localparam int STALE     = 15;

  function automatic string set_name(int set);
    case (set)
      AWGN_HIGH: return "awgn_high";
      AWGN_MID:  return "awgn_mid";
      FULL8:     return "full8";
      RETRY:     return "retry";
      ONE_ITER:  return "one_iter";
      SATURATE:  return "saturate";
      WEAK:      return "weak";
      LIMIT3:    return "limit3";
      STALL:     return "stall";
      PINNED:    return "pinned";
      ERASED:    return "erased";
      MASKED:    return "masked";
      PAIRS:     return "pairs";
      FLIP:      return "flip";
      FULLSCALE: return "fullscale";
      default:   return "stale";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Vector store
  // ---------------------------------------------------------------------------
  // Rows of every set lie one after the other, and a row is addressed by its
  // global index (set s starts at set_first[s]).
  logic [223:0] in_words   [MAX_ROWS*BEATS];
  logic [35:0]  out_words  [MAX_ROWS*BEATS];
  logic [39:0]  row_words  [MAX_ROWS];
  logic [31:0]  cfg_buffer [1];
  logic [31:0]  set_cfg    [SETS];
  int           set_first  [SETS];
  int           set_rows   [SETS];
  int           failures;
  bit           final_revision;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void finish_run(string name);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s ended with %0d failures", name, failures);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------
  // A missing file only draws a warning from the simulator, so every word is
  // preset to a value that a complete file overwrites, and the presets are
  // looked for afterwards.
  task automatic load_vectors();
    int first = 0;
    for (int index = 0; index < MAX_ROWS; index++) row_words[index] = '1;
    for (int set = 0; set < SETS; set++) begin
      string base = {"tests/cases/", set_name(set)};
      int    rows;

      cfg_buffer[0] = '1;
      $readmemh({base, ".cfg.hex"}, cfg_buffer);
      rows = int'(cfg_buffer[0][31:16]);
      if (rows == 0 || first + rows > MAX_ROWS || cfg_buffer[0][15:14] != 0 || cfg_buffer[0][7:5] != 0) begin
        fail($sformatf("%s.cfg.hex is missing or unreadable (word %h)", base, cfg_buffer[0]));
        $finish;
      end
      set_cfg[set]   = cfg_buffer[0];
      set_first[set] = first;
      set_rows[set]  = rows;

      in_words[(first + rows) * BEATS - 1]  = '1;
      out_words[(first + rows) * BEATS - 1] = '1;
      $readmemh({base, ".row.hex"}, row_words, first);
      $readmemh({base, ".in.hex"},  in_words,  first * BEATS);
      $readmemh({base, ".out.hex"}, out_words, first * BEATS);
      for (int row = first; row < first + rows; row++)
        if (row_words[row][39:22] != 0 || row_words[row][21:18] == 0 || row_words[row][21:18] > 8) begin
          fail($sformatf("%s.row.hex line %0d is missing or malformed", base, row - first));
          $finish;
        end
      if (in_words[(first + rows) * BEATS - 1] == '1 || out_words[(first + rows) * BEATS - 1] == '1) begin
        fail($sformatf("%s.in.hex or .out.hex holds fewer than %0d lines", base, rows * BEATS));
        $finish;
      end
      first += rows;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Row fields
  // ---------------------------------------------------------------------------
  function automatic int set_row(int set, int index);
    return set_first[set] + index;
  endfunction

  function automatic int row_set(int row);
    for (int set = SETS - 1; set >= 0; set--)
      if (row >= set_first[set]) return set;
    return 0;
  endfunction

  function automatic logic row_retry(int row);
    return row_words[row][16];
  endfunction

  function automatic logic row_pass(int row);
    return row_words[row][17];
  endfunction

  function automatic int row_iterations(int row);
    return int'(row_words[row][21:18]);
  endfunction

  function automatic logic [3:0] set_max_iter(int set);
    return set_cfg[set][3:0];
  endfunction

  function automatic logic set_early_stop(int set);
    return set_cfg[set][4];
  endfunction

  function automatic logic [5:0] set_threshold(int set);
    return set_cfg[set][13:8];
  endfunction

  // Register image of a set's configuration (CONFIG layout)
  function automatic logic [31:0] cfg_register(int set);
    return {18'd0, set_cfg[set][13:8], 3'd0, set_cfg[set][4:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Beat contents
  // ---------------------------------------------------------------------------
  function automatic logic [191:0] channel_llr(int row, int beat);
    return in_words[row * BEATS + beat][191:0];
  endfunction

  function automatic logic [31:0] channel_mask(int row, int beat);
    return in_words[row * BEATS + beat][223:192];
  endfunction

  // Engine load beat with sign-extended 7-bit lanes, masked lanes at full scale
  function automatic logic [223:0] engine_beat(int row, int beat);
    logic [223:0] lanes;
    logic [191:0] llr  = channel_llr(row, beat);
    logic [31:0]  mask = channel_mask(row, beat);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] value = llr[6*lane +: 6];
      if (row_retry(row) && mask[lane])
        lanes[7*lane +: 7] = value[5] ? 7'h41 : 7'h3f;
      else
        lanes[7*lane +: 7] = {value[5], value};
    end
    return lanes;
  endfunction

  function automatic logic [31:0] hard_bits(int row, int column);
    return out_words[row * BEATS + column][31:0];
  endfunction

  // Expected hard decisions that differ from the signs of the channel LLRs
  function automatic int row_flips(int row);
    int flips = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [191:0] llr  = channel_llr(row, beat);
      logic [31:0]  hard = hard_bits(row, beat);
      for (int lane = 0; lane < LANES; lane++) flips += int'(hard[lane] != llr[6*lane+5]);
    end
    return flips;
  endfunction

  // Side bits expected of the revision under test
  function automatic logic [3:0] side_bits(int row, int column);
    return final_revision ? out_words[row * BEATS + column][35:32] : 4'h0;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private xorshift generator keeps runs repeatable from +seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 32'h1234_5678;
    for (int step = 0; step < 8; step++) void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform in 0..limit-1
  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [223:0] random_wide();
    logic [223:0] value;
    for (int word = 0; word < 7; word++) value[32*word +: 32] = random_word();
    return value;
  endfunction

  // Unique tag of the n-th row a run sends, with every bit toggling
  function automatic logic [15:0] send_tag(int number);
    logic [7:0] count = number[7:0];
    return {count, ~count ^ 8'h5a};
  endfunction

endpackage
