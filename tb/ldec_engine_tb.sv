// -----------------------------------------------------------------------------
// ldec_engine_tb.sv
// Self-checking testbench of the decoder engine
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ldec_engine_tb;

  import ldec_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  real         period_ns;
  string       test_name;
  int unsigned seed;
  longint      watchdog_cycles;
  bit          verbose;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         ld_valid;
  logic         ld_first;
  logic [223:0] ld_llr;
  logic [15:0]  ld_tag;
  logic         ld_credit;
  logic         ul_req;
  logic         ul_valid;
  logic         ul_pass;
  logic         ul_last;
  logic         ul_grant;
  logic         ul_ready;
  logic [31:0]  ul_data;
  logic [3:0]   ul_side;
  logic [15:0]  ul_tag;
  logic [3:0]   cfg_max_iter;
  logic         cfg_early_stop;
  logic [5:0]   cfg_threshold;
  logic         st_busy;

  ldec_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ld_valid       (ld_valid),
    .ld_first       (ld_first),
    .ld_llr         (ld_llr),
    .ld_tag         (ld_tag),
    .ld_credit      (ld_credit),
    .ul_req         (ul_req),
    .ul_valid       (ul_valid),
    .ul_pass        (ul_pass),
    .ul_last        (ul_last),
    .ul_grant       (ul_grant),
    .ul_ready       (ul_ready),
    .ul_data        (ul_data),
    .ul_side        (ul_side),
    .ul_tag         (ul_tag),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_early_stop (cfg_early_stop),
    .cfg_threshold  (cfg_threshold),
    .st_busy        (st_busy)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  typedef struct {
    int          row;
    logic [15:0] tag;
    int          cut_beats;
    bit          measure;
  } load_job_t;

  typedef struct {
    int          row;
    logic [15:0] tag;
    longint      load_end;
    bit          measure;
  } row_entry_t;

  longint      cycle;
  load_job_t   load_queue[$];
  row_entry_t  expect_queue[$];
  longint      last_beat_cycle[$];

  // Reset control
  int          reset_request;
  int          reset_left;
  bit          in_reset;
  logic        rst_prev1;
  logic        rst_prev2;
  longint      release_cycle;

  // Loader
  bit          loading;
  bit          restart_pending;
  load_job_t   job;
  int          load_beat;
  int          load_gap_percent;
  int          credits_held;
  int          credits_since_reset;
  int          in_engine;
  int          rows_sent;
  int          rows_queued;
  int          rows_loaded;
  int          rows_done;

  // Unload
  bit          granted;
  bit          drop_grant;
  int          grant_wait;
  int          grant_delay_max;
  int          ready_percent;
  bit          ready_bursts;
  int          burst_left;
  logic        grant_prev;
  logic        ready_prev;
  logic        req_prev;
  logic        last_prev;
  int          unload_beat;
  longint      last_free_cycle;
  longint      held_since;
  longint      empty_since;

  // Configuration driven into the engine
  logic [3:0]  config_max_iter;
  logic        config_early_stop;
  logic [5:0]  config_threshold;

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (%0d of %0d rows done)",
                     test_name, cycle, rows_done, rows_queued));
      finish_run(test_name);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle process
  // ---------------------------------------------------------------------------
  // Outputs are sampled and inputs driven on the falling edge, so the values
  // seen here are those of the current cycle, and the inputs set here are the
  // ones the engine registers at the next rising edge.
  always @(negedge clk) begin
    control_reset();
    if (!in_reset) begin
      monitor_unload();
      monitor_credit();
      monitor_busy();
    end
    drive_unload();
    drive_load();
    cfg_max_iter   = config_max_iter;
    cfg_early_stop = config_early_stop;
    cfg_threshold  = config_threshold;
    rst_prev2 = rst_prev1;
    rst_prev1 = rst_n;
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  task automatic control_reset();
    if (reset_request > 0 && !in_reset) begin
      rst_n         = 1'b0;
      reset_left    = reset_request;
      reset_request = 0;
      in_reset      = 1'b1;
      load_queue.delete();
      expect_queue.delete();
      loading         = 1'b0;
      restart_pending = 1'b0;
      drop_grant      = 1'b0;
      unload_beat     = 0;
      req_prev        = 1'b0;
      last_prev       = 1'b0;
      credits_held    = 0;
      in_engine       = 0;
      rows_queued     = rows_done;
    end else if (in_reset) begin
      reset_left--;
      if (reset_left <= 0) begin
        rst_n               = 1'b1;
        in_reset            = 1'b0;
        release_cycle       = cycle;
        last_free_cycle     = cycle;
        empty_since         = cycle;
        credits_since_reset = 0;
      end
    end

    // Outputs once the registered reset has acted
    if (rst_prev1 == 1'b0 && rst_prev2 == 1'b0) begin
      if (ld_credit !== 1'b0) fail("ld_credit is not low in reset");
      if (ul_req    !== 1'b0) fail("ul_req is not low in reset");
      if (ul_valid  !== 1'b0) fail("ul_valid is not low in reset");
      if (st_busy   !== 1'b0) fail("st_busy is not low in reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Unload monitor
  // ---------------------------------------------------------------------------
  task automatic monitor_unload();
    row_entry_t entry;

    // One-cycle ready rule and framing
    if (ul_valid && !(ul_req && grant_prev && ready_prev))
      fail($sformatf("ul_valid without ul_req (%b) and ul_grant (%b) and ul_ready (%b) in the cycle before",
                     ul_req, grant_prev, ready_prev));
    if (ul_last && !ul_valid) fail("ul_last high without ul_valid");
    if (last_prev && ul_req) fail("ul_req still high in the cycle after the last beat");
    if (req_prev && !ul_req && !last_prev) fail("ul_req fell before the last beat of the row");
    if (!ul_req && unload_beat != 0) fail($sformatf("ul_req low after beat %0d of a row", unload_beat - 1));

    // Decode latency, taken when ul_req rises
    if (ul_req && !req_prev) begin
      if (expect_queue.size() == 0) begin
        fail("ul_req rose with no loaded row");
      end else begin
        int latency    = int'(cycle - expect_queue[0].load_end);
        int iterations = row_iterations(expect_queue[0].row);
        if (latency < ITERATION_CYCLES * iterations)
          fail($sformatf("row %0h: ul_req after %0d cycles, below %0d iterations of %0d cycles",
                         expect_queue[0].tag, latency, iterations, ITERATION_CYCLES));
        if (verbose)
          $display("cycle %0d: ul_req for row %h, %0d cycles after its load, %0d iterations expected", cycle,
                   expect_queue[0].tag, latency, iterations);
        if (expect_queue[0].measure && latency > ITERATION_CYCLES * iterations + WINDOW_CYCLES)
          fail($sformatf("row %0h in an idle engine: ul_req after %0d cycles, above %0d for %0d iterations",
                         expect_queue[0].tag, latency, ITERATION_CYCLES * iterations + WINDOW_CYCLES, iterations));
      end
    end

    // Beats
    if (ul_valid) begin
      if (expect_queue.size() == 0) begin
        fail("ul_valid with no loaded row");
      end else begin
        entry = expect_queue[0];
        if (ul_tag !== entry.tag)
          fail($sformatf("beat %0d: ul_tag %h, expected %h", unload_beat, ul_tag, entry.tag));
        if (ul_pass !== row_pass(entry.row))
          fail($sformatf("row %0h beat %0d: ul_pass %b, expected %b", entry.tag, unload_beat, ul_pass,
                         row_pass(entry.row)));
        if (ul_data !== hard_bits(entry.row, unload_beat))
          fail($sformatf("row %0h beat %0d: ul_data %h, expected %h", entry.tag, unload_beat, ul_data,
                         hard_bits(entry.row, unload_beat)));
        if (ul_side !== side_bits(entry.row, unload_beat))
          fail($sformatf("row %0h beat %0d: ul_side %h, expected %h", entry.tag, unload_beat, ul_side,
                         side_bits(entry.row, unload_beat)));
        if (ul_last !== (unload_beat == BEATS - 1))
          fail($sformatf("row %0h beat %0d: ul_last %b", entry.tag, unload_beat, ul_last));
        unload_beat++;
        if (unload_beat == BEATS) begin
          void'(expect_queue.pop_front());
          unload_beat = 0;
          in_engine--;
          rows_done++;
          last_free_cycle = cycle;
          last_beat_cycle.push_back(cycle);
          if (in_engine == 0) empty_since = cycle;
        end
      end
    end

    req_prev  = ul_req;
    last_prev = ul_valid && ul_last;
  endtask

  // ---------------------------------------------------------------------------
  // Credits and busy
  // ---------------------------------------------------------------------------
  task automatic monitor_credit();
    if (ld_credit) begin
      credits_held++;
      credits_since_reset++;
    end
    if (credits_held + in_engine > SLOTS)
      fail($sformatf("ld_credit beyond the free slots: %0d credits held, %0d rows in the engine",
                     credits_held, in_engine));

    // Every free slot returns its credit within 40 cycles
    if (cycle == (last_free_cycle > release_cycle ? last_free_cycle : release_cycle) + 40
        && credits_held + in_engine != SLOTS)
      fail($sformatf("%0d credits held and %0d rows in the engine, 40 cycles after a slot was freed or reset ended",
                     credits_held, in_engine));
    if (cycle == release_cycle + 40 && credits_since_reset != SLOTS)
      fail($sformatf("%0d ld_credit pulses after reset, expected %0d", credits_since_reset, SLOTS));
  endtask

  task automatic monitor_busy();
    if (in_engine > 0 && cycle - held_since >= 6 && st_busy !== 1'b1)
      fail("st_busy low while the engine holds a row");
    if (in_engine == 0 && cycle - empty_since >= 6 && st_busy !== 1'b0)
      fail("st_busy high while the engine holds no row");
  endtask

  // ---------------------------------------------------------------------------
  // Unload drivers
  // ---------------------------------------------------------------------------
  // The grant is held through the last beat and dropped in that cycle or the
  // next one, both of which the unload rules allow. In reset it is held until
  // ul_req falls, so an engine that keeps sending shows it.
  task automatic drive_unload();
    if (in_reset) begin
      granted    = granted && ul_req;
      drop_grant = 1'b0;
    end else if (granted) begin
      if (ul_valid && ul_last) begin
        if (random_percent(50)) granted = 1'b0;
        else drop_grant = 1'b1;
        grant_wait = random_below(grant_delay_max + 1);
      end else if (drop_grant) begin
        granted    = 1'b0;
        drop_grant = 1'b0;
      end
    end else if (ul_req && !(ul_valid && ul_last)) begin
      if (grant_wait > 0) grant_wait--;
      else granted = 1'b1;
    end

    if (ready_bursts) begin
      if (burst_left == 0) burst_left = 1 + random_below(24);
      burst_left--;
      if (burst_left == 0) ul_ready = random_percent(ready_percent);
    end else begin
      ul_ready = random_percent(ready_percent);
    end

    ul_grant   = granted;
    grant_prev = ul_grant;
    ready_prev = ul_ready;
  endtask

  // ---------------------------------------------------------------------------
  // Load driver
  // ---------------------------------------------------------------------------
  task automatic drive_load();
    ld_valid = 1'b0;
    ld_first = 1'b0;
    ld_tag   = 16'(random_word());
    ld_llr   = random_wide();

    // The engine ignores ld_valid in reset
    if (in_reset) begin
      if (rst_prev1 == 1'b0 && reset_left > 1) begin
        ld_valid = random_percent(50);
        ld_first = random_percent(30);
      end
      return;
    end

    if (!loading && load_queue.size() > 0) begin
      if (restart_pending) begin
        job             = load_queue.pop_front();
        loading         = 1'b1;
        restart_pending = 1'b0;
        load_beat       = 0;
      end else if (credits_held > 0 && (!load_queue[0].measure || (in_engine == 0 && !granted))) begin
        job     = load_queue.pop_front();
        loading = 1'b1;
        credits_held--;
        if (in_engine == 0) held_since = cycle;
        in_engine++;
        load_beat = 0;
      end
    end

    if (loading && (load_beat == 0 || !random_percent(load_gap_percent))) begin
      ld_valid = 1'b1;
      ld_first = (load_beat == 0);
      ld_llr   = engine_beat(job.row, load_beat);
      if (load_beat == 0) ld_tag = job.tag;
      load_beat++;
      if (job.cut_beats != 0 && load_beat == job.cut_beats) begin
        loading         = 1'b0;
        restart_pending = 1'b1;
      end else if (load_beat == BEATS) begin
        loading = 1'b0;
        rows_loaded++;
        expect_queue.push_back('{row: job.row, tag: job.tag, load_end: cycle, measure: job.measure});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_engine(int length);
    reset_request = length;
    @(posedge clk);
    while (in_reset || reset_request > 0) @(posedge clk);
    wait_cycles(4);
  endtask

  // A cut row sends its first cut_beats beats and is then restarted by the
  // next queued row, which uses the same slot and credit.
  task automatic queue_row(int row, bit measure = 1'b0, int cut_beats = 0);
    load_queue.push_back('{row: row, tag: send_tag(rows_sent), cut_beats: cut_beats, measure: measure});
    rows_sent++;
    if (cut_beats == 0) rows_queued++;
  endtask

  task automatic wait_done();
    while (rows_done < rows_queued || load_queue.size() > 0 || loading) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_done();
    while (in_engine != 0 || granted) @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic use_config(int set);
    wait_idle();
    config_max_iter   = set_max_iter(set);
    config_early_stop = set_early_stop(set);
    config_threshold  = set_threshold(set);
  endtask

  // A measured row goes into an idle engine. With scramble set, the
  // configuration inputs change while it decodes and are restored once
  // ul_req rises, and the row must still end as its own configuration says.
  task automatic run_measured(int row, bit scramble = 1'b0);
    logic [3:0] keep_max_iter   = config_max_iter;
    logic       keep_early_stop = config_early_stop;
    logic [5:0] keep_threshold  = config_threshold;
    int         loaded          = rows_loaded;

    wait_idle();
    queue_row(row, 1'b1);
    if (scramble) begin
      while (rows_loaded == loaded) @(posedge clk);
      wait_cycles(100);
      config_max_iter   = 4'(1 + random_below(15));
      config_early_stop = ~keep_early_stop;
      config_threshold  = 6'(random_word());
      while (!ul_req && rows_done < rows_queued) @(posedge clk);
      config_max_iter   = keep_max_iter;
      config_early_stop = keep_early_stop;
      config_threshold  = keep_threshold;
    end
    wait_done();
  endtask

  task automatic run_back_to_back(int set, int first, int count);
    for (int index = first; index < first + count; index++) queue_row(set_row(set, index));
    wait_done();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int total     = 0;
    int intervals = 0;
    int rows      = 6;

    use_config(FULL8);
    for (int index = 0; index < rows; index++) queue_row(set_row(FULL8, index));
    wait_done();

    // The first two rows fill the pipeline
    for (int index = 3; index < last_beat_cycle.size(); index++) begin
      int interval = int'(last_beat_cycle[index] - last_beat_cycle[index - 1]);
      if (interval > ROW_CYCLE_LIMIT)
        fail($sformatf("row period %0d cycles between rows %0d and %0d, above %0d", interval, index - 1, index,
                       ROW_CYCLE_LIMIT));
      total += interval;
      intervals++;
    end
    if (intervals < 2) fail("too few rows for a steady-state period");
    else $display("FIGURE row_cycles %0d", (total + intervals - 1) / intervals);
  endtask

  task automatic test_sets(int set, int measured, int scrambled);
    use_config(set);
    for (int index = 0; index < measured; index++) run_measured(set_row(set, index), index < scrambled && index > 0);
    run_back_to_back(set, measured, set_rows[set] - measured);
  endtask

  task automatic test_one_iter();
    for (int index = 0; index < set_rows[ONE_ITER]; index++)
      if (!row_pass(set_row(ONE_ITER, index)) || row_iterations(set_row(ONE_ITER, index)) != 1)
        fail($sformatf("one_iter vector row %0d does not pass in one iteration", index));
    if (set_max_iter(ONE_ITER) != 1 || set_early_stop(ONE_ITER) != 0)
      fail("one_iter vectors are not made with max_iter 1 and early stop off");
    test_sets(ONE_ITER, 3, 3);

    // Rows whose first iteration depends on each layer's minima starting at 31
    if (set_max_iter(STALE) != 1 || set_early_stop(STALE) != 0)
      fail("stale vectors are not made with max_iter 1 and early stop off");
    test_sets(STALE, 1, 0);

    // Values 0 and 9..15 mean 8 iterations
    use_config(FULL8);
    config_max_iter = 4'd0;
    run_measured(set_row(FULL8, 6));
    config_max_iter = 4'(9 + random_below(7));
    run_measured(set_row(FULL8, 7));
    config_max_iter = 4'd15;
    run_back_to_back(FULL8, 8, 2);
  endtask

  // Rows with an iteration that changes no hard decision while checks still
  // fail. The stop rule must let each of them run on to its iteration count.
  // The pinned rows stall on each check-row offset in turn.
  task automatic test_stall();
    if (!set_early_stop(STALL) || !set_early_stop(PINNED))
      fail("stall and pinned vectors are not made with early stop on");
    for (int index = 0; index < set_rows[PINNED]; index++)
      if (row_pass(set_row(PINNED, index)) || row_iterations(set_row(PINNED, index)) != int'(set_max_iter(PINNED)))
        fail($sformatf("pinned vector row %0d does not fail at its iteration limit", index));
    test_sets(STALL, 1, 0);
    test_sets(PINNED, 2, 0);

    // An iteration with every check satisfied that still turns a decision
    if (!set_early_stop(FLIP)) fail("flip vectors are not made with early stop on");
    test_sets(FLIP, 1, 0);
  endtask

  // One wrong bit at full scale, plain and as masked retries. Each row must
  // leave as its codeword, which differs from the received signs in one bit.
  task automatic test_fullscale();
    for (int index = 0; index < set_rows[FULLSCALE]; index++)
      if (!row_pass(set_row(FULLSCALE, index)) || row_flips(set_row(FULLSCALE, index)) != 1)
        fail($sformatf("fullscale vector row %0d is not its received word with one bit corrected", index));
    test_sets(FULLSCALE, 1, 0);
  endtask

  task automatic test_flow();
    ready_percent    = 30 + random_below(50);
    ready_bursts     = seed[0];
    grant_delay_max  = 40;
    load_gap_percent = 25;
    use_config(AWGN_HIGH);
    for (int index = 0; index < set_rows[AWGN_HIGH]; index++) begin
      if (random_percent(25)) queue_row(set_row(AWGN_HIGH, random_below(set_rows[AWGN_HIGH])), 1'b0,
                                        1 + random_below(BEATS - 1));
      queue_row(set_row(AWGN_HIGH, index));
    end
    wait_done();
    wait_idle();
  endtask

  task automatic test_reset();
    int done;

    // Rows loading, decoding and unloading when the reset comes
    use_config(AWGN_HIGH);
    ready_percent   = 40;
    grant_delay_max = 10;
    for (int index = 0; index < 3; index++) queue_row(set_row(AWGN_HIGH, index));
    while (!(granted && unload_beat >= 5)) @(posedge clk);
    load_gap_percent = 50;
    queue_row(set_row(AWGN_HIGH, 3));
    while (!(loading && load_beat >= 20)) @(posedge clk);
    if (expect_queue.size() < 3) fail("reset test: fewer rows in the engine than planned");
    reset_engine(3 + random_below(5));

    // First row after reset, then back-to-back rows
    ready_percent    = 100;
    load_gap_percent = 0;
    run_measured(set_row(AWGN_HIGH, 4));
    run_back_to_back(AWGN_HIGH, 5, 3);

    // Restarts of a partly loaded slot: alone, and behind a decoding row
    run_measured(set_row(AWGN_HIGH, 8));
    queue_row(set_row(AWGN_HIGH, 9), 1'b0, 1);
    queue_row(set_row(AWGN_HIGH, 10));
    wait_done();
    queue_row(set_row(AWGN_HIGH, 11));
    queue_row(set_row(AWGN_HIGH, 12), 1'b0, BEATS - 1);
    queue_row(set_row(AWGN_HIGH, 13), 1'b0, 1 + random_below(BEATS - 2));
    queue_row(set_row(AWGN_HIGH, 14));
    wait_done();

    // Reset during the credit pulses and again in mid-unload
    reset_request = 3;
    while (!in_reset) @(posedge clk);
    while (in_reset) @(posedge clk);
    wait_cycles(2);
    reset_engine(2);
    done = rows_done;
    ready_percent = 30;
    queue_row(set_row(AWGN_HIGH, 15));
    queue_row(set_row(AWGN_HIGH, 0));
    while (!(granted && unload_beat >= 40)) @(posedge clk);
    reset_engine(4);
    ready_percent = 100;
    run_measured(set_row(AWGN_HIGH, 1));
    if (rows_done == done) fail("reset test: no row after the last reset");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    cycle               = 0;
    failures            = 0;
    rst_n               = 1'b0;
    rst_prev1           = 1'b1;
    rst_prev2           = 1'b1;
    in_reset            = 1'b1;
    reset_left          = 10;
    reset_request       = 0;
    release_cycle       = 0;
    scan_en             = 1'b0;
    scan_in             = 4'h0;
    ld_valid            = 1'b0;
    ld_first            = 1'b0;
    ld_llr              = '0;
    ld_tag              = '0;
    ul_grant            = 1'b0;
    ul_ready            = 1'b0;
    loading             = 1'b0;
    restart_pending     = 1'b0;
    load_beat           = 0;
    load_gap_percent    = 0;
    credits_held        = 0;
    credits_since_reset = 0;
    in_engine           = 0;
    rows_sent           = 0;
    rows_queued         = 0;
    rows_loaded         = 0;
    rows_done           = 0;
    granted             = 1'b0;
    drop_grant          = 1'b0;
    grant_wait          = 0;
    grant_delay_max     = 0;
    ready_percent       = 100;
    ready_bursts        = 1'b0;
    burst_left          = 0;
    grant_prev          = 1'b0;
    ready_prev          = 1'b0;
    req_prev            = 1'b0;
    last_prev           = 1'b0;
    unload_beat         = 0;
    last_free_cycle     = 0;
    held_since          = 0;
    empty_since         = 0;
    watchdog_cycles     = 200000;
    config_max_iter     = 4'd8;
    config_early_stop   = 1'b1;
    config_threshold    = 6'd12;
    cfg_max_iter        = 4'd8;
    cfg_early_stop      = 1'b1;
    cfg_threshold       = 6'd12;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    final_revision = $test$plusargs("final");
    verbose        = $test$plusargs("verbose");
    seed_random(seed);
    load_vectors();

    case (test_name)
      "workload": watchdog_cycles = 30000;
      "awgn":     watchdog_cycles = 90000;
      "retry":    watchdog_cycles = 60000;
      "one_iter": watchdog_cycles = 40000;
      "saturate": watchdog_cycles = 80000;
      "weak":     watchdog_cycles = 70000;
      "stall":    watchdog_cycles = 90000;
      "flow":     watchdog_cycles = 40000;
      "reset":    watchdog_cycles = 40000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(test_name);
      end
    endcase

    while (in_reset) @(posedge clk);
    wait_cycles(40);

    case (test_name)
      "workload": test_workload();
      "awgn": begin
        test_sets(AWGN_MID, 6, 4);
        test_sets(AWGN_HIGH, 2, 2);
      end
      "retry":    test_sets(RETRY, 1, 0);
      "one_iter": test_one_iter();
      "saturate": begin
        test_sets(SATURATE, 2, 2);
        test_sets(MASKED, 1, 0);
        test_fullscale();
      end
      "weak": begin
        test_sets(WEAK, 3, 3);
        test_sets(LIMIT3, 2, 2);
        test_sets(ERASED, 2, 2);
        test_sets(PAIRS, 1, 0);
      end
      "stall":    test_stall();
      "flow":     test_flow();
      "reset":    test_reset();
      default: ;
    endcase

    wait_idle();
    wait_cycles(50);
    if (credits_held != SLOTS) fail($sformatf("%0d credits held at the end, expected %0d", credits_held, SLOTS));
    $display("%s: %0d rows decoded in %0d cycles", test_name, rows_done, cycle);
    finish_run(test_name);
  end

endmodule
