// -----------------------------------------------------------------------------
// ldec_top_tb.sv
// Self-checking testbench of the decoder top level
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ldec_top_tb;

  import ldec_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          OUT_BEATS     = 32;
  localparam real         HCLK_NS       = 2.5;
  // Ingress, dispatch and collector may add up to this many cycles to the
  // engine's latency window. The margin stays below one iteration, so an
  // iteration limit in force still shows in the latency of a row.
  localparam int          TOP_SLACK     = 200;
  // A counter snapshot is at most 64 clk and 8 hclk cycles old, and the
  // counting pipeline behind the ports is given 24 clk cycles more.
  localparam int          COUNT_LAG_CLK = 64 + 24;
  // A slot's credit reaches in_ready a few cycles after its row's last output
  // beat, so a row that left within this many cycles may still hold a slot.
  localparam int          CREDIT_LAG    = 8;

  // A counter takes an event at the second clk edge after the falling edge
  // at which the bench records it.
  localparam real         COUNT_EDGE_NS  = 1.5;
  // Clear times from the fall of hresetn as the bench drives it, measured in
  // simulation. A clear already sent acts by 2.7 ns, and a clear that the
  // core repeats for a request withdrawn by hresetn acts at 4.7 ns or later.
  // The late bound allows one clk cycle more and lies between clk edges.
  // Requests go every 4 hclk cycles, so a clear acting less than 5.55 ns
  // before hresetn rode the last one.
  localparam real         CLEAR_LATE_NS  = 3.95;
  localparam real         CLEAR_AGAIN_NS = 4.75;
  localparam real         CLEAR_CLOSE_NS = 5.55;

  localparam logic [11:0] ID_ADDR       = 12'h000;
  localparam logic [11:0] CONFIG_ADDR   = 12'h004;
  localparam logic [11:0] STATUS_ADDR   = 12'h008;
  localparam logic [11:0] CONTROL_ADDR  = 12'h00c;
  localparam logic [11:0] IN_ADDR       = 12'h010;
  localparam logic [11:0] PASS_ADDR     = 12'h014;
  localparam logic [11:0] FAIL_ADDR     = 12'h018;
  localparam logic [11:0] CUT_ADDR      = 12'h01c;
  localparam logic [11:0] FLAGGED_ADDR  = 12'h020;

  localparam logic [31:0] CONFIG_RESET  = 32'h0000_0c18;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  real         period_ns;
  string       test_name;
  int unsigned seed;
  longint      watchdog_cycles;
  bit          verbose;
  int          engines;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic              clk;
  logic              rst_n;
  logic              hclk;
  logic              hresetn;
  logic              scan_en;
  logic              scan_mode;
  logic              in_valid;
  logic              in_first;
  logic              in_retry;
  logic              in_ready;
  logic [191:0]      in_llr;
  logic [31:0]       in_mask;
  logic [15:0]       in_tag;
  logic              out_valid;
  logic              out_pass;
  logic              out_last;
  logic              out_ready;
  logic [63:0]       out_data;
  logic [7:0]        out_side;
  logic [15:0]       out_tag;
  logic              hsel;
  logic              hwrite;
  logic              hready;
  logic [11:0]       haddr;
  logic [1:0]        htrans;
  logic [2:0]        hsize;
  logic [31:0]       hwdata;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;

  ldec_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   ('0),
    .scan_out  (),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_retry  (in_retry),
    .in_ready  (in_ready),
    .in_llr    (in_llr),
    .in_mask   (in_mask),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_pass  (out_pass),
    .out_last  (out_last),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_side  (out_side),
    .out_tag   (out_tag),
    .hsel      (hsel),
    .hwrite    (hwrite),
    .hready    (hready),
    .haddr     (haddr),
    .htrans    (htrans),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  typedef struct {
    int          row;
    logic [15:0] tag;
    int          cut_beats;
    bit          measure;
    bit          wait_idle;
    bit          resume;
    int          first_beat;
    int          iterations;
    int          alt_iterations;
    bit          check_data;
    bit          check_side;
  } source_job_t;

  typedef struct {
    int          row;
    logic [15:0] tag;
    longint      load_end;
    bit          measure;
    int          iterations;
    int          alt_iterations;
    bit          check_data;
    bit          check_side;
  } flight_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          sel;
    logic [1:0]  trans;
    bit          ready;
    logic [2:0]  size;
  } ahb_op_t;

  longint       cycle;
  longint       hcycle;

  // Source
  source_job_t  source_queue[$];
  source_job_t  job;
  bit           sending;
  int           send_beat;
  bit           core_mid_row;
  int           gap_percent;
  int           rows_sent;
  int           rows_queued;
  int           rows_done;
  int           rows_dropped;
  bit           in_valid_held;
  int           rows_started;
  int           rows_finished;
  bit           ready_watch;
  int           ready_low_cycles;
  longint       row_closed_cycle;
  bit           first_waits;

  // Rows in the core, by tag, and the iteration count of rows that left
  flight_t      flight[logic [15:0]];
  int           seen_iterations[logic [15:0]];

  // Output
  int           out_beat;
  flight_t      out_row;
  bit           stalled;
  logic [63:0]  held_data;
  logic [7:0]   held_side;
  logic [15:0]  held_tag;
  logic         held_pass;
  logic         held_last;
  logic         row_pass_seen;
  int           ready_percent;
  bit           ready_bursts;
  int           burst_left;
  longint       out_times[$];
  real          out_ns[$];

  // Bench copies of the core counters
  int           count_in;
  int           count_cut;
  int           count_pass;
  int           count_fail;
  int           count_flagged;
  real          cut_ns[$];
  real          in_start_ns[$];
  real          in_end_ns[$];
  real          pass_start_ns[$];
  real          pass_end_ns[$];

  // Core reset
  bit           core_reset;
  int           reset_low_cycles;
  int           since_release;

  // AHB
  bit           ahb_checks;

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (%0d of %0d rows out)",
                     test_name, cycle, rows_done, rows_queued));
      finish_run(test_name);
    end
  end

  always @(posedge hclk) hcycle <= hcycle + 1;

  // ---------------------------------------------------------------------------
  // Core clock process
  // ---------------------------------------------------------------------------
  // Outputs are sampled and inputs driven on the falling edge of clk; a beat
  // moves when the valid driven here meets the ready seen here.
  always @(negedge clk) begin
    monitor_core_reset();
    monitor_output();
    drive_source();
  end

  task automatic monitor_core_reset();
    if (rst_n === 1'b0) begin
      if (!core_reset) begin
        core_reset = 1'b1;
        flight.delete();
        out_beat      = 0;
        stalled       = 1'b0;
        core_mid_row  = 1'b0;
        rows_dropped += rows_queued - rows_done;
        rows_started  = 0;
        rows_finished = 0;
        rows_queued   = rows_done;
        source_queue.delete();
        clear_counts();
        if (sending) job.resume = 1'b1;
      end
      reset_low_cycles++;
      since_release = 0;

      // The synchronised reset acts from the first clk edge
      if (reset_low_cycles >= 3) begin
        if (in_ready  !== 1'b0) fail("in_ready is not low in core reset");
        if (out_valid !== 1'b0) fail("out_valid is not low in core reset");
      end
    end else begin
      if (core_reset) begin
        core_reset       = 1'b0;
        reset_low_cycles = 0;
      end
      // The reset synchroniser and a configuration handshake through two
      // synchronisers take at least five cycles.
      if (since_release < 5 && in_ready !== 1'b0)
        fail($sformatf("in_ready high %0d cycles after core reset, before the configuration can arrive",
                       since_release));
      since_release++;
    end
  endtask

  task automatic clear_counts();
    count_in      = 0;
    count_cut     = 0;
    count_pass    = 0;
    count_fail    = 0;
    count_flagged = 0;
    cut_ns.delete();
    in_start_ns.delete();
    in_end_ns.delete();
    pass_start_ns.delete();
    pass_end_ns.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  task automatic monitor_output();
    bit take;

    if (core_reset) begin
      out_ready = random_percent(50);
      return;
    end

    // Stalled beats hold
    if (stalled) begin
      if (out_valid !== 1'b1) fail("out_valid fell while out_ready was low");
      if (out_data !== held_data || out_side !== held_side || out_tag !== held_tag
          || out_pass !== held_pass || out_last !== held_last)
        fail($sformatf("out_ signals changed while stalled (beat %0d of row %h)", out_beat, held_tag));
    end
    if (out_last && !out_valid) fail("out_last high without out_valid");

    // New row presented
    if (out_valid && out_beat == 0 && !stalled) begin
      if (!flight.exists(out_tag)) begin
        fail($sformatf("row with tag %h leaves the core, but no such row is in flight", out_tag));
        out_row = '{row: set_row(AWGN_HIGH, 0), tag: out_tag, load_end: cycle, measure: 1'b0, iterations: 0,
                    alt_iterations: 0, check_data: 1'b0, check_side: 1'b0};
      end else begin
        int latency;
        out_row = flight[out_tag];
        flight.delete(out_tag);
        latency = int'(cycle - out_row.load_end);

        // A row that may run either of two iteration counts is judged by the
        // one its latency shows. No vectors exist for the second count.
        if (out_row.alt_iterations != 0 && !latency_fits(latency, out_row.iterations)
            && latency_fits(latency, out_row.alt_iterations)) begin
          out_row.iterations = out_row.alt_iterations;
          out_row.check_data = 1'b0;
        end
        seen_iterations[out_row.tag] = out_row.iterations;
        if (verbose)
          $display("cycle %0d: row %h leaves, %0d cycles after its last beat, %0d iterations expected", cycle,
                   out_row.tag, latency, out_row.iterations);
        if (latency < ITERATION_CYCLES * out_row.iterations)
          fail($sformatf("row %h leaves %0d cycles after its last beat, below %0d iterations",
                         out_row.tag, latency, out_row.iterations));
        if (out_row.measure && latency > ITERATION_CYCLES * out_row.iterations + WINDOW_CYCLES + TOP_SLACK)
          fail($sformatf("row %h in an idle core leaves %0d cycles after its last beat, above %0d for %0d iterations",
                         out_row.tag, latency, ITERATION_CYCLES * out_row.iterations + WINDOW_CYCLES + TOP_SLACK,
                         out_row.iterations));
      end
      pass_start_ns.push_back($realtime);
    end

    if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_left = 1 + random_below(40);
        out_ready  = random_percent(ready_percent);
      end
      burst_left--;
    end else begin
      out_ready = random_percent(ready_percent);
    end

    take = out_valid && out_ready;
    if (out_valid && !out_ready) begin
      stalled   = 1'b1;
      held_data = out_data;
      held_side = out_side;
      held_tag  = out_tag;
      held_pass = out_pass;
      held_last = out_last;
    end else begin
      stalled = 1'b0;
    end

    if (take) begin
      if (out_tag !== out_row.tag)
        fail($sformatf("beat %0d: out_tag %h within row %h", out_beat, out_tag, out_row.tag));
      if (out_last !== (out_beat == OUT_BEATS - 1))
        fail($sformatf("row %h beat %0d: out_last %b", out_row.tag, out_beat, out_last));
      if (out_row.check_data) begin
        logic [63:0] data = {hard_bits(out_row.row, 2 * out_beat + 1), hard_bits(out_row.row, 2 * out_beat)};
        if (out_pass !== row_pass(out_row.row))
          fail($sformatf("row %h beat %0d: out_pass %b, expected %b", out_row.tag, out_beat, out_pass,
                         row_pass(out_row.row)));
        if (out_data !== data)
          fail($sformatf("row %h beat %0d: out_data %h, expected %h", out_row.tag, out_beat, out_data, data));
      end
      if (out_row.check_side || !final_revision) begin
        logic [7:0] side = {side_bits(out_row.row, 2 * out_beat + 1), side_bits(out_row.row, 2 * out_beat)};
        if (out_side !== side)
          fail($sformatf("row %h beat %0d: out_side %h, expected %h", out_row.tag, out_beat, out_side, side));
      end
      if (out_beat == 0) row_pass_seen = out_pass;
      else if (out_pass !== row_pass_seen) fail($sformatf("row %h: out_pass changes within the row", out_row.tag));
      count_flagged += $countones(out_side);
      out_beat++;
      if (out_beat == OUT_BEATS) begin
        out_beat = 0;
        rows_done++;
        rows_finished++;
        out_times.push_back(cycle);
        out_ns.push_back($realtime);
        if (out_pass) begin
          count_pass++;
          pass_end_ns.push_back($realtime);
        end else begin
          count_fail++;
        end
      end
    end
  endtask

  // Rows that may hold a slot, without the one whose first beat waits
  function automatic int slots_held();
    int held = rows_started - rows_finished - 1;
    for (int index = out_times.size() - 1; index >= 0 && out_times[index] >= cycle - CREDIT_LAG; index--)
      held++;
    return held;
  endfunction

  function automatic bit latency_fits(int latency, int iterations);
    return latency >= ITERATION_CYCLES * iterations
           && latency <= ITERATION_CYCLES * iterations + WINDOW_CYCLES + TOP_SLACK;
  endfunction

  // ---------------------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------------------
  task automatic drive_source();
    bit ready_now = (in_ready === 1'b1);

    // in_ready stays high within a row, except that a first beat taken in the
    // cycle after a row's last beat waits while every slot is held. in_ready
    // is then low from the next cycle until it first rises.
    if (!core_reset && core_mid_row && since_release > 0 && !ready_now) begin
      if (!first_waits)
        fail($sformatf("in_ready low in mid-row (beat %0d)", send_beat));
      else if (slots_held() < 4 * engines)
        fail($sformatf("in_ready low at beat %0d of a row with %0d rows in the core, below the %0d slots",
                       send_beat, slots_held(), 4 * engines));
    end
    if (ready_now) first_waits = 1'b0;

    // With out_ready high, a free slot turns up within a row time
    if (ready_watch && !core_reset && !ready_now && (sending || source_queue.size() > 0)) begin
      ready_low_cycles++;
      if (ready_low_cycles == ROW_CYCLE_LIMIT)
        fail($sformatf("in_ready low for %0d cycles with a row waiting", ROW_CYCLE_LIMIT));
    end else begin
      ready_low_cycles = 0;
    end

    if (!sending && !core_reset && source_queue.size() > 0) begin
      if (!source_queue[0].wait_idle || (flight.size() == 0 && out_beat == 0 && !out_valid)) begin
        job       = source_queue.pop_front();
        sending   = 1'b1;
        send_beat = job.first_beat;
      end
    end

    in_valid = 1'b0;
    in_first = random_percent(10);
    in_retry = random_percent(50);
    in_tag   = 16'(random_word());
    in_llr   = 192'(random_wide());
    in_mask  = random_word();

    if (sending && (!random_percent(gap_percent) || in_valid_held)) begin
      in_valid = 1'b1;
      in_first = (send_beat == 0 && !job.resume);
      in_llr   = channel_llr(job.row, send_beat);
      if (row_retry(job.row)) in_mask = channel_mask(job.row, send_beat);
      if (in_first) begin
        in_tag   = job.tag;
        in_retry = row_retry(job.row);
      end
    end
    in_valid_held = in_valid && !ready_now;

    if (in_valid && ready_now && !core_reset) begin
      // A row takes a slot unless it follows a cut row, whose slot it reuses.
      // Beyond the slots, only the collector may still hold the tail of a row.
      if (in_first) begin
        if (!core_mid_row) rows_started++;
        else cut_ns.push_back($realtime);
        if (rows_started - rows_finished > 4 * engines + 2)
          fail($sformatf("a row is taken with %0d rows in the core, beyond the %0d slots",
                         rows_started - rows_finished - 1, 4 * engines));
        core_mid_row = 1'b1;
        first_waits  = (cycle == row_closed_cycle + 1);
        in_start_ns.push_back($realtime);
      end
      send_beat++;
      if (job.cut_beats != 0 && send_beat == job.cut_beats) begin
        sending = 1'b0;
        if (!job.resume) count_cut++;
      end else if (send_beat == BEATS) begin
        if (core_mid_row) row_closed_cycle = cycle;
        sending      = 1'b0;
        core_mid_row = 1'b0;
        if (!job.resume) begin
          count_in++;
          in_end_ns.push_back($realtime);
          flight[job.tag] = '{row: job.row, tag: job.tag, load_end: cycle, measure: job.measure,
                              iterations: job.iterations, alt_iterations: job.alt_iterations,
                              check_data: job.check_data, check_side: job.check_side};
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  always @(negedge hclk) begin
    if (ahb_checks && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b, expected 1 and OKAY", hreadyout, hresp));
  end

  function automatic ahb_op_t word_op(bit write, logic [11:0] addr, logic [31:0] data = 32'h0);
    return '{write: write, addr: addr, data: data, sel: 1'b1, trans: 2'b10, ready: 1'b1, size: 3'd2};
  endfunction

  // Runs transfers back to back, each address phase overlapping the data
  // phase of the one before, and returns the data of the reads taken.
  task automatic ahb_run(ahb_op_t ops[$], output logic [31:0] reads[$], input bit release_reset = 1'b0);
    bit      previous_taken = 1'b0;
    ahb_op_t previous;
    reads.delete();
    for (int index = 0; index <= ops.size(); index++) begin
      @(negedge hclk);
      if (release_reset && index == 0) hresetn = 1'b1;
      hwdata = random_word();
      if (previous_taken) begin
        if (previous.write) begin
          hwdata = previous.data;
        end else begin
          if ($isunknown(hrdata)) fail($sformatf("hrdata %h in the data phase of a read of 0x%03h", hrdata,
                                                 previous.addr));
          reads.push_back(hrdata);
        end
      end
      if (index < ops.size()) begin
        hsel   = ops[index].sel;
        hwrite = ops[index].write;
        haddr  = ops[index].addr;
        htrans = ops[index].trans;
        hready = ops[index].ready;
        hsize  = ops[index].size;
        previous       = ops[index];
        previous_taken = ops[index].sel && ops[index].ready && ops[index].trans[1];
      end else begin
        ahb_bus_idle();
      end
    end
    @(negedge hclk);
    hwdata = random_word();
  endtask

  task automatic ahb_bus_idle();
    hsel   = random_percent(50);
    hwrite = random_percent(50);
    haddr  = 12'(random_word());
    htrans = 2'(random_below(2));
    hready = 1'b1;
    hsize  = 3'd2;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_op_t     ops[$];
    logic [31:0] reads[$];
    ops.push_back(word_op(1'b1, addr, data));
    ahb_run(ops, reads);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_op_t     ops[$];
    logic [31:0] reads[$];
    ops.push_back(word_op(1'b0, addr));
    ahb_run(ops, reads);
    data = reads[0];
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS_ADDR, status);
    if (status[23:16] !== 8'(engines))
      fail($sformatf("STATUS engines field %0d, ID gives %0d", status[23:16], engines));
  endtask

  // Waits until the configuration is in force and the core is ready
  task automatic wait_config();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[0] || !status[2]) && polls < 400);
    if (status[0] || !status[2])
      fail($sformatf("STATUS stays at %h: the configuration does not reach the core", status));
  endtask

  task automatic write_config(logic [31:0] value);
    logic [31:0] status;
    ahb_write(CONFIG_ADDR, value);
    read_status(status);
    if (!status[0]) fail("STATUS.config_pending low right after a CONFIG write");
    wait_config();
    expect_register(CONFIG_ADDR, value & 32'h0000_3f1f, "CONFIG");
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // threshold is the one in force where it differs from the set's own (-1
  // for the set's). Side bits are checked only where the two agree.
  task automatic queue_row(int row, bit measure = 1'b0, int cut_beats = 0, int threshold = -1);
    source_job_t entry;
    entry.row            = row;
    entry.tag            = send_tag(rows_sent);
    entry.cut_beats      = cut_beats;
    entry.measure        = measure;
    entry.wait_idle      = measure;
    entry.resume         = 1'b0;
    entry.first_beat     = 0;
    entry.iterations     = row_iterations(row);
    entry.alt_iterations = 0;
    entry.check_data     = 1'b1;
    entry.check_side     = threshold < 0 || threshold == int'(set_threshold(row_set(row)));
    source_queue.push_back(entry);
    rows_sent++;
    if (cut_beats == 0) rows_queued++;
  endtask

  // A probe row is timed like a measured row but does not wait for an idle
  // core, so the caller must send it to an idle engine. It may run
  // alt_iterations instead of its own count when that is not zero.
  task automatic queue_probe(int row, output logic [15:0] tag, input int alt_iterations = 0,
                             input int threshold = -1);
    queue_row(row, 1'b1, 0, threshold);
    source_queue[$].wait_idle      = 1'b0;
    source_queue[$].alt_iterations = alt_iterations;
    tag = source_queue[$].tag;
  endtask

  task automatic wait_done();
    while (rows_done < rows_queued || source_queue.size() > 0 || sending) @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_done();
    while (flight.size() != 0 || out_beat != 0 || out_valid) @(posedge clk);
    wait_cycles(4);
  endtask

  task automatic run_measured(int row, int threshold = -1);
    wait_quiet();
    queue_row(row, 1'b1, 0, threshold);
    wait_done();
  endtask

  task automatic queue_set(int set, int first, int count);
    for (int index = first; index < first + count; index++) queue_row(set_row(set, index % set_rows[set]));
  endtask

  // Each row goes out once per engine in a row, and the dispatcher's round
  // robin hands the copies to every engine in turn.
  task automatic queue_every_engine(int set, int first, int count);
    for (int index = first; index < first + count; index++)
      repeat (engines) queue_row(set_row(set, index % set_rows[set]));
  endtask

  task automatic run_every_engine(int set, int first, int count);
    wait_done();
    write_config(cfg_register(set));
    queue_every_engine(set, first, count);
    wait_done();
  endtask

  // Counters once every count has settled into a snapshot
  task automatic check_counters(string when);
    logic [31:0] value;
    wait_quiet();
    wait_cycles(COUNT_LAG_CLK + 16);
    repeat (10) @(posedge hclk);
    expect_register(IN_ADDR, 32'(count_in), {when, ": ROWS_IN"});
    expect_register(PASS_ADDR, 32'(count_pass), {when, ": ROWS_PASS"});
    expect_register(FAIL_ADDR, 32'(count_fail), {when, ": ROWS_FAIL"});
    expect_register(CUT_ADDR, 32'(count_cut), {when, ": ROWS_CUT"});
    expect_register(FLAGGED_ADDR, 32'(count_flagged), {when, ": FLAGGED_BYTES"});
  endtask

  // Events that a clear at limit_ns leaves counted
  function automatic int count_after(real times[$], real limit_ns);
    int count = 0;
    foreach (times[index]) if (times[index] + COUNT_EDGE_NS > limit_ns) count++;
    return count;
  endfunction

  // A counter read in traffic shows a value between the count of a snapshot
  // that has had time to arrive and the count at the read.
  function automatic int count_before(real times[$], real limit_ns);
    int count = 0;
    foreach (times[index]) if (times[index] <= limit_ns) count++;
    return count;
  endfunction

  task automatic check_live_counters();
    logic [31:0] rows_in;
    logic [31:0] rows_pass;
    real         lag_ns;
    real         start_ns = $realtime;
    ahb_read(IN_ADDR, rows_in);
    ahb_read(PASS_ADDR, rows_pass);
    lag_ns = COUNT_LAG_CLK * period_ns + 10 * HCLK_NS;
    if (rows_in < 32'(count_before(in_end_ns, start_ns - lag_ns)) || rows_in > 32'(in_start_ns.size()))
      fail($sformatf("ROWS_IN reads %0d in traffic, outside %0d..%0d", rows_in,
                     count_before(in_end_ns, start_ns - lag_ns), in_start_ns.size()));
    if (rows_pass < 32'(count_before(pass_end_ns, start_ns - lag_ns)) || rows_pass > 32'(pass_start_ns.size()))
      fail($sformatf("ROWS_PASS reads %0d in traffic, outside %0d..%0d", rows_pass,
                     count_before(pass_end_ns, start_ns - lag_ns), pass_start_ns.size()));
  endtask

  // A row of the default set that passes in one iteration
  function automatic int quick_row();
    int row = set_row(AWGN_HIGH, 0);
    for (int index = 0; index < set_rows[AWGN_HIGH]; index++)
      if (row_iterations(set_row(AWGN_HIGH, index)) == 1 && row_pass(set_row(AWGN_HIGH, index)))
        row = set_row(AWGN_HIGH, index);
    return row;
  endfunction

  task automatic pulse_core_reset(int cycles);
    #(period_ns * (0.1 + 0.8 * random_below(100) / 100.0));
    $display("cycle %0d: core reset with %0d rows in flight, source %s", cycle, flight.size(),
             sending ? $sformatf("at beat %0d", send_beat) : core_mid_row ? "idle in mid-row" : "idle");
    rst_n = 1'b0;
    wait_cycles(cycles);
    #(period_ns * (0.1 + 0.8 * random_below(100) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(int cycles);
    @(negedge hclk);
    $display("cycle %0d: AHB reset with %0d rows in flight", cycle, flight.size());
    hresetn = 1'b0;
    ahb_bus_idle();
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] status;
    int          first;
    int          last;
    int          period;
    real         window_ns;
    real         gbps;

    write_config(cfg_register(FULL8));
    queue_set(FULL8, 0, 5 * engines);

    // Every slot holds a row once the source is held back
    while (rows_sent - source_queue.size() < 4 * engines + 1) @(posedge clk);
    wait_cycles(100);
    if (in_ready !== 1'b0) fail("in_ready high with every slot taken");
    read_status(status);
    if (status[15:8] !== 8'((1 << engines) - 1))
      fail($sformatf("STATUS busy bits %h with every engine loaded", status[15:8]));
    check_live_counters();
    while (rows_done < 2 * engines + 4) @(posedge clk);
    check_live_counters();
    wait_done();

    // Window over two engine periods after the first row of every engine
    first = engines;
    last  = 3 * engines;
    if (out_ns.size() <= last) begin
      fail("too few rows for a steady-state window");
    end else begin
      window_ns = out_ns[last] - out_ns[first];
      gbps      = (last - first) * USER_BITS / window_ns;
      period    = int'(out_times[last] - out_times[first]) * engines / (last - first);
      $display("FIGURE user_gbps %0.3f", gbps);
      $display("FIGURE engine_row_cycles %0d", period);
      if (gbps < 2.8) fail($sformatf("throughput %0.3f Gb/s below the specification's 2.8", gbps));
      if (period > ROW_CYCLE_LIMIT)
        fail($sformatf("engine row period %0d cycles above the specification's %0d", period, ROW_CYCLE_LIMIT));
    end
    check_counters("workload");
  endtask

  task automatic test_out_stall();
    ready_bursts  = seed[0];
    gap_percent   = 20;
    write_config(cfg_register(AWGN_HIGH));

    // Every slot fills while nothing leaves
    ready_percent = 0;
    queue_set(AWGN_HIGH, 0, 4 * engines + 4);
    wait_cycles(5000);
    if (in_ready !== 1'b0 || rows_done != 0) fail("in_ready high or rows out while out_ready is held low");
    ready_percent = 20 + random_below(60);
    wait_done();

    for (int index = 0; index < 3 * set_rows[AWGN_HIGH]; index++) begin
      if (random_percent(8)) queue_row(set_row(AWGN_HIGH, random_below(set_rows[AWGN_HIGH])), 1'b0,
                                       1 + random_below(BEATS - 1));
      queue_row(set_row(AWGN_HIGH, index % set_rows[AWGN_HIGH]));
      if (random_percent(10)) begin
        wait_done();
        ready_percent = 100 - ready_percent;
      end
    end
    wait_done();
    ready_percent = 100;
    check_counters("out_ready stalls");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    int          done;

    // Rows in flight and a row half sent
    write_config(cfg_register(AWGN_HIGH));
    ready_percent = 60;
    queue_set(AWGN_HIGH, 0, 8);
    while (rows_done < 2) @(posedge clk);
    gap_percent = 30;
    queue_set(AWGN_HIGH, 8, 4);
    while (!(sending && send_beat >= 30 && !job.resume)) @(posedge clk);
    if (flight.size() < 3) fail("core reset test: fewer rows in flight than planned");
    pulse_core_reset(4 + random_below(8));
    wait_cycles(30);

    // The source resumes mid-row; the core drops those beats
    if (!sending) fail("core reset test: the source is not in mid-row");
    ready_percent = 100;
    gap_percent   = 0;
    while (sending) @(posedge clk);
    if (rows_dropped == 0) fail("core reset test: no rows were in flight");

    // First row after reset, back-to-back rows and a cut row
    done = rows_done;
    run_measured(set_row(AWGN_HIGH, 2));
    queue_set(AWGN_HIGH, 3, 5);
    queue_row(set_row(AWGN_HIGH, 8), 1'b0, 17);
    queue_set(AWGN_HIGH, 9, 3);
    wait_done();
    check_counters("after core reset");

    // AHB access during a core reset that leaves a row half sent, after
    // which the source starts afresh with a new row
    queue_row(set_row(AWGN_HIGH, 13), 1'b0, 20);
    while (sending || source_queue.size() > 0) @(posedge clk);
    fork
      pulse_core_reset(150);
      begin
        wait_cycles(60);
        read_status(status);
        if (status[2]) fail("STATUS.core_ready high in core reset");
        expect_register(CONFIG_ADDR, cfg_register(AWGN_HIGH), "CONFIG in core reset");
      end
    join
    wait_config();
    queue_set(AWGN_HIGH, 12, 4);
    wait_done();
    check_counters("after a second core reset");
    test_reset_during_reads();
    test_scan_mode_reset();
    test_short_reset();
  endtask

  // rst_n low for 0.6 of a clk period, between two rising edges but across a
  // falling one, so the bench sees it. Its assertion is asynchronous, so it
  // still drops the rows in flight and clears the counters, and the core asks
  // for the configuration again, which STATUS reads back to back show as
  // core_ready low for a while.
  task automatic test_short_reset();
    int          dropped   = rows_dropped;
    int          not_ready = 0;
    ahb_op_t     ops[$];
    logic [31:0] reads[$];

    queue_set(AWGN_HIGH, 6, 3);
    while (flight.size() < 2) @(posedge clk);
    for (int index = 0; index < 32; index++) ops.push_back(word_op(1'b0, STATUS_ADDR));
    fork
      ahb_run(ops, reads);
      begin
        repeat (4) @(negedge hclk);
        @(posedge clk);
        #(period_ns * 0.2);
        $display("cycle %0d: short core reset with %0d rows in flight", cycle, flight.size());
        rst_n = 1'b0;
        #(period_ns * 0.6);
        rst_n = 1'b1;
      end
    join
    if (rows_dropped == dropped) fail("short core reset: no row was in flight");
    if (!reads[0][2]) fail("short core reset: STATUS.core_ready low before it");
    foreach (reads[index]) if (!reads[index][2]) not_ready++;
    if (not_ready == 0)
      fail("short core reset: STATUS.core_ready never low, so the core did not ask for the configuration");
    wait_config();
    queue_set(AWGN_HIGH, 9, 3);
    wait_done();
    check_counters("after a core reset shorter than a clk period");
  endtask

  // rst_n 0 to 12 clk cycles into the fifth of a run of counter reads. Every
  // read shows the count from before the reset or zero, zero once it has
  // shown it, and STATUS shows no busy engine and no reserved bit. The last
  // reads come more than 64 clk and 8 hclk cycles after the counters
  // cleared, so they must show zero.
  task automatic test_reset_during_reads();
    logic [11:0] addrs[4] = '{CUT_ADDR, IN_ADDR, PASS_ADDR, STATUS_ADDR};
    int          quick    = quick_row();
    ahb_op_t     ops[$];
    logic [31:0] reads[$];

    ops.delete();
    for (int index = 0; index < 64; index++) ops.push_back(word_op(1'b0, addrs[index % 4]));

    for (int offset = 0; offset <= 12; offset++) begin
      logic [31:0] earlier[3];
      bit          cleared[3];

      // Distinct counts with many bits set
      for (int index = 0; index < 21 + 9 * offset; index++) queue_row(quick, 1'b0, 1);
      queue_row(quick);
      wait_done();
      check_counters($sformatf("before the core reset at offset %0d", offset));
      earlier = '{32'(count_cut), 32'(count_in), 32'(count_pass)};
      cleared = '{1'b0, 1'b0, 1'b0};

      fork
        ahb_run(ops, reads);
        begin
          @(negedge hclk);
          repeat (4) @(negedge hclk);
          repeat (offset) @(posedge clk);
          pulse_core_reset(4);
        end
      join

      foreach (reads[index]) begin
        int counter = index % 4;
        if (counter == 3) begin
          if (reads[index][31:24] !== 8'h00 || reads[index][15:3] !== 13'h0
              || reads[index][23:16] !== 8'(engines))
            fail($sformatf("core reset at offset %0d: STATUS reads %h in read %0d", offset, reads[index], index));
        end else if (reads[index] === 32'h0) begin
          cleared[counter] = 1'b1;
        end else if (reads[index] !== earlier[counter] || cleared[counter]) begin
          fail($sformatf("core reset at offset %0d: 0x%03h reads %0d in read %0d, expected %0d%s", offset,
                         addrs[counter], reads[index], index, earlier[counter],
                         cleared[counter] ? " before it showed zero" : " or zero"));
        end
      end
      foreach (cleared[counter])
        if (!cleared[counter])
          fail($sformatf("core reset at offset %0d: 0x%03h never reads zero after it", offset, addrs[counter]));
      wait_config();
      check_counters($sformatf("after the core reset at offset %0d", offset));
    end
  endtask

  // With scan_mode high the reset synchroniser is bypassed, and rst_n still
  // drops every row in flight and clears the counters. scan_en stays low,
  // since in a stitched netlist it would shift every flip-flop.
  task automatic test_scan_mode_reset();
    int dropped = rows_dropped;

    write_config(cfg_register(AWGN_HIGH));
    queue_set(AWGN_HIGH, 0, 3);
    while (flight.size() < 2) @(posedge clk);
    @(negedge clk);
    scan_mode = 1'b1;
    pulse_core_reset(5);
    wait_cycles(4);
    scan_mode = 1'b0;
    if (rows_dropped == dropped) fail("scan mode reset: no row was in flight");
    wait_config();
    queue_set(AWGN_HIGH, 3, 3);
    wait_done();
    check_counters("after a core reset with scan_mode high");
  endtask

  task automatic test_config_core_reset();
    // Rows under an iteration limit of 3 before the reset
    write_config(cfg_register(LIMIT3));
    queue_set(LIMIT3, 0, 5);
    while (rows_done < 2 || sending) @(posedge clk);

    // The limit of 3 stays in force after the reset, so rows end as the model
    // says at 3. The first one waits at in_ready from the end of the reset.
    fork
      pulse_core_reset(6);
      begin
        while (!core_reset) @(posedge clk);
        queue_row(set_row(LIMIT3, 5), 1'b1);
      end
    join
    expect_register(CONFIG_ADDR, cfg_register(LIMIT3), "CONFIG after core reset");
    wait_config();
    wait_done();
    run_measured(set_row(LIMIT3, 6));
    queue_set(LIMIT3, 7, set_rows[LIMIT3]);
    wait_done();
    check_counters("after core reset with max_iter 3");

    // A CONFIG write made during a core reset takes effect after it
    fork
      pulse_core_reset(120);
      begin
        wait_cycles(40);
        ahb_write(CONFIG_ADDR, cfg_register(ONE_ITER));
      end
    join
    wait_config();
    run_measured(set_row(ONE_ITER, 0));
    queue_set(ONE_ITER, 1, 5);
    wait_done();
    check_counters("after CONFIG written in core reset");
    test_core_before_ahb();
  endtask

  // Both resets, with the core released first. No configuration can cross
  // while hresetn holds the AHB side, so in_ready stays low until hresetn has
  // risen and the reset CONFIG has reached the core, which then decodes with
  // it rather than with the one written before.
  task automatic test_core_before_ahb();
    ahb_op_t     ops[$];
    logic [31:0] reads[$];
    int          row = set_row(AWGN_MID, 0);

    for (int index = 0; index < set_rows[AWGN_MID]; index++)
      if (row_iterations(set_row(AWGN_MID, index)) > row_iterations(row)) row = set_row(AWGN_MID, index);
    wait_quiet();
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_bus_idle();
    repeat (4) @(negedge hclk);
    pulse_core_reset(8);
    repeat (300) begin
      @(negedge clk);
      if (in_ready !== 1'b0) fail("in_ready high after a core reset while hresetn is still low");
    end

    ops.push_back(word_op(1'b0, STATUS_ADDR));
    ops.push_back(word_op(1'b0, CONFIG_ADDR));
    ahb_run(ops, reads, 1'b1);
    if (!reads[0][0]) fail("STATUS.config_pending low in the first cycle after hresetn");
    if (reads[0][2]) fail("STATUS.core_ready high before the configuration has reached the core");
    if (reads[1] !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %h after hresetn, expected %h", reads[1], CONFIG_RESET));
    wait_config();
    run_measured(row, 12);
    check_counters("after a core reset released before hresetn");
  endtask

  task automatic test_ahb_reset();
    ahb_op_t     ops[$];
    logic [31:0] reads[$];
    logic [31:0] status;

    // Rows that end in 3 iterations or fewer, in flight across the reset
    write_config(cfg_register(LIMIT3));
    for (int index = 0; index < 12; index++) begin
      int row = set_row(WEAK, index % set_rows[WEAK]);
      if (index % 2 == 0 || row_iterations(row) > 3) row = set_row(AWGN_HIGH, index);
      queue_row(row, 1'b0, 0, 0);
    end
    while (rows_sent - source_queue.size() < 8) @(posedge clk);
    pulse_ahb_reset(3);

    // The first reads after the reset see the default being sent
    ops.push_back(word_op(1'b0, STATUS_ADDR));
    ops.push_back(word_op(1'b0, CONFIG_ADDR));
    ahb_run(ops, reads);
    if (!reads[0][0]) fail("STATUS.config_pending low right after hresetn");
    if (reads[0][1]) fail("STATUS.clear_pending high after hresetn");
    if (reads[1] !== CONFIG_RESET)
      fail($sformatf("CONFIG reads %h after hresetn, expected %h", reads[1], CONFIG_RESET));
    wait_config();
    wait_done();
    check_counters("after hresetn");

    // The default limit of 8 is in force
    for (int index = 0; index < set_rows[AWGN_MID]; index += 4)
      run_measured(set_row(AWGN_MID, index), 12);

    // A write and a read-back in the first cycle after hresetn
    pulse_ahb_reset_held();
    ops.delete();
    ops.push_back(word_op(1'b1, CONFIG_ADDR, cfg_register(ONE_ITER)));
    ops.push_back(word_op(1'b0, CONFIG_ADDR));
    ops.push_back(word_op(1'b0, STATUS_ADDR));
    ahb_run(ops, reads, 1'b1);
    if (reads[0] !== cfg_register(ONE_ITER))
      fail($sformatf("CONFIG reads %h after a write in the first cycle after hresetn", reads[0]));
    if (!reads[1][0]) fail("STATUS.config_pending low after a CONFIG write");
    wait_config();
    run_measured(set_row(ONE_ITER, 0));
    run_measured(set_row(ONE_ITER, 1));
    check_counters("after the second hresetn");
    test_ahb_reset_offsets();
    test_clear_ahb_reset();
  endtask

  // hresetn 0 to 12 hclk cycles after the data phase of a CONFIG write that
  // lowers max_iter from 8 to 7. Probe A starts decoding around the write and
  // may run either limit, and probe B, sent once config_pending has fallen,
  // must run the default. Stall rows never stop early, so the latency shows
  // the limit. Probe n shares its engine with probe n - ENGINES and waits
  // until that one has finished decoding.
  task automatic test_ahb_reset_offsets();
    logic [31:0] written = (CONFIG_RESET & ~32'hf) | 32'h7;
    logic [15:0] tags[$];
    logic [15:0] tag;
    int          shown[13];
    ahb_op_t     ops[$];
    logic [31:0] reads[$];

    write_config(CONFIG_RESET);
    wait_quiet();
    for (int offset = 0; offset <= 12; offset++) begin
      for (int probe = 0; probe < 2; probe++) begin
        if (tags.size() >= engines)
          while (!seen_iterations.exists(tags[tags.size() - engines])) @(posedge clk);
        if (probe == 0) begin
          // The write starts this many beats before probe A's last one, so
          // the probe starts decoding about when the default arrives again.
          int lead = 29 + 5 * offset / 2;

          queue_probe(set_row(STALL, offset % set_rows[STALL]), tag, 7, int'(CONFIG_RESET[13:8]));
          tags.push_back(tag);
          while (!(sending && job.tag == tag && send_beat >= BEATS - lead)) @(posedge clk);

          // Address phase, data phase, then the reset
          @(negedge hclk);
          hsel   = 1'b1;
          hwrite = 1'b1;
          haddr  = CONFIG_ADDR;
          htrans = 2'b10;
          hready = 1'b1;
          hsize  = 3'd2;
          @(negedge hclk);
          hwdata = written;
          ahb_bus_idle();
          repeat (offset) @(negedge hclk);
          hresetn = 1'b0;
          repeat (2) @(negedge hclk);

          ops.delete();
          ops.push_back(word_op(1'b0, STATUS_ADDR));
          ops.push_back(word_op(1'b0, CONFIG_ADDR));
          ahb_run(ops, reads, 1'b1);
          if (!reads[0][0]) fail($sformatf("hresetn at offset %0d: STATUS.config_pending low after it", offset));
          if (reads[1] !== CONFIG_RESET)
            fail($sformatf("hresetn at offset %0d: CONFIG reads %h, expected %h", offset, reads[1], CONFIG_RESET));
          wait_config();
        end else begin
          queue_probe(set_row(STALL, (offset + 3) % set_rows[STALL]), tag, 0, int'(CONFIG_RESET[13:8]));
          tags.push_back(tag);
          while (source_queue.size() > 0 || sending) @(posedge clk);
        end
      end
    end
    wait_done();

    for (int offset = 0; offset <= 12; offset++) shown[offset] = seen_iterations[tags[2 * offset]];
    $display("hresetn at offsets 0 to 12 after the CONFIG write: probe A ran %p iterations", shown);
    check_counters("hresetn during a CONFIG transfer");
  endtask

  // hresetn 1 to 8 hclk cycles after the data phase of a counter clear. At
  // each offset the write moves over six hclk cycles, more than one status
  // request, so that it meets the request toggle at either value. One-beat
  // rows cut a row in every clk cycle across the write and the reset, so
  // ROWS_CUT shows when the last clear acted. hresetn may drop the clear,
  // but no clear may act after CLEAR_LATE_NS.
  task automatic test_clear_ahb_reset();
    logic [11:0] addrs[4]  = '{CUT_ADDR, IN_ADDR, PASS_ADDR, FAIL_ADDR};
    string       names[4]  = '{"ROWS_CUT", "ROWS_IN", "ROWS_PASS", "ROWS_FAIL"};
    int          quick     = quick_row();
    logic [31:0] base[4];
    int          trials    = 0;
    int          in_flight = 0;
    int          revealing = 0;
    ahb_op_t     ops[$];
    logic [31:0] reads[$];
    logic [31:0] status;

    write_config(cfg_register(AWGN_HIGH));
    wait_quiet();
    base = '{32'(count_cut), 32'(count_in), 32'(count_pass), 32'(count_fail)};

    for (int offset = 1; offset <= 8; offset++) begin
      for (int start = 0; start < 6; start++) begin
        string when = $sformatf("hresetn %0d hclk cycles after a clear at start %0d", offset, start);
        real   write_ns;
        real   reset_ns;
        int    cuts;
        bit    window;

        // Traffic. The full row's first beat cuts the last one-beat row of
        // the trial before.
        clear_counts();
        ready_percent = 100;
        queue_row(quick);
        repeat (3 * (start + offset) + 20) queue_row(quick, 1'b0, 1);
        while (in_end_ns.size() == 0) @(posedge clk);
        cuts = cut_ns.size();
        while (cut_ns.size() < cuts + 4) @(posedge clk);

        // Address phase, data phase, then hresetn
        repeat (start + 1) @(negedge hclk);
        hsel   = 1'b1;
        hwrite = 1'b1;
        haddr  = CONTROL_ADDR;
        htrans = 2'b10;
        hready = 1'b1;
        hsize  = 3'd2;
        @(negedge hclk);
        hwdata   = 32'h0000_0001;
        write_ns = $realtime;
        ahb_bus_idle();
        repeat (offset) @(negedge hclk);
        hresetn  = 1'b0;
        reset_ns = $realtime;
        repeat (2) @(negedge hclk);

        ops.delete();
        ops.push_back(word_op(1'b0, STATUS_ADDR));
        ahb_run(ops, reads, 1'b1);
        if (reads[0][1]) fail($sformatf("%s: STATUS.clear_pending high after hresetn", when));
        if (!reads[0][0]) fail($sformatf("%s: STATUS.config_pending low after hresetn", when));

        // Counters once quiet
        while (sending || source_queue.size() > 0) @(posedge clk);
        ready_percent = 0;
        wait_cycles(COUNT_LAG_CLK + 16);
        repeat (10) @(posedge hclk);
        wait_config();
        ops.delete();
        foreach (addrs[counter]) ops.push_back(word_op(1'b0, addrs[counter]));
        ahb_run(ops, reads);

        // Judged against the events of this trial
        window = 1'b0;
        foreach (addrs[counter]) begin
          real times[$];
          int  whole;
          int  kept;
          int  most;
          // Quick rows all pass, so ROWS_FAIL has no events
          case (counter)
            0:       times = cut_ns;
            1:       times = in_end_ns;
            2:       times = pass_end_ns;
            default: times = {};
          endcase
          whole = int'(base[counter]) + times.size();
          kept  = count_after(times, reset_ns + CLEAR_LATE_NS);
          most  = count_after(times, write_ns + HCLK_NS / 2.0);
          if (reads[counter] < 32'(kept))
            fail($sformatf("%s: %s reads %0d, below the %0d counted after the latest clear: cleared again", when,
                           names[counter], reads[counter], kept));
          else if (reads[counter] != 32'(whole) && reads[counter] > 32'(most))
            fail($sformatf("%s: %s reads %0d, neither %0d uncleared nor at most %0d after the write", when,
                           names[counter], reads[counter], whole, most));
          if (count_after(times, reset_ns + CLEAR_AGAIN_NS) < kept) window = 1'b1;
        end

        // Cuts come in every clk cycle, so ROWS_CUT tells when the clear acted
        if (reads[0] != 32'(int'(base[0]) + cut_ns.size())
            && reads[0] <= 32'(count_after(cut_ns, reset_ns - CLEAR_CLOSE_NS))) begin
          in_flight++;
          if (window) revealing++;
        end
        if (verbose)
          $display("%s: write at %0.2f, reset at %0.2f, ROWS_CUT %0d of %0d cuts from %0d, %0d after the late bound",
                   when, write_ns, reset_ns, reads[0], cut_ns.size(), base[0],
                   count_after(cut_ns, reset_ns + CLEAR_LATE_NS));
        trials++;
        base = '{reads[0], reads[1], reads[2], reads[3]};
      end
    end

    $display("counter clear before hresetn: %0d trials, %0d with the clear in flight, %0d able to show a repeat",
             trials, in_flight, revealing);
    if (revealing == 0) fail("counter clear before hresetn: no trial could show a repeated clear");

    // A clear with no reset after it leaves every counter at zero. Eight
    // clears, each after a row and a random wait of 0 to 7 hclk cycles, meet
    // the request toggle at both values, so a clear that a request turning
    // the toggle to 0 swallowed would show.
    ready_percent = 100;
    for (int clear = 0; clear < 8; clear++) begin
      queue_row(quick);
      wait_quiet();
      repeat (random_below(8)) @(negedge hclk);
      ahb_write(CONTROL_ADDR, 32'h0000_0001);
      do read_status(status); while (status[1] && hcycle < 4000000);
      clear_counts();
      check_counters($sformatf("after clear %0d following the clears across hresetn", clear));
    end
  endtask

  // Holds hresetn low and leaves its release to the next transfer
  task automatic pulse_ahb_reset_held();
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_bus_idle();
    repeat (4) @(negedge hclk);
  endtask

  // A stalled iteration never stops a row, so every stall row runs to its
  // limit on every engine, and the pinned rows stall on every check-row
  // offset of every engine.
  task automatic test_stall();
    run_every_engine(STALL, 0, set_rows[STALL]);
    run_every_engine(PINNED, 0, set_rows[PINNED]);
    run_every_engine(FLIP, 0, set_rows[FLIP]);
    check_counters("stall and pinned rows");
  endtask

  task automatic test_sets();
    gap_percent   = 10;
    ready_percent = 70;
    run_every_engine(AWGN_MID, 0, set_rows[AWGN_MID]);
    run_every_engine(SATURATE, 0, set_rows[SATURATE]);
    run_every_engine(WEAK, 0, set_rows[WEAK]);
    run_every_engine(LIMIT3, 0, set_rows[LIMIT3]);
    run_every_engine(ERASED, 0, set_rows[ERASED]);
    run_every_engine(PAIRS, 0, set_rows[PAIRS]);
    check_counters("sets on every engine");
  endtask

  task automatic test_one_iter();
    ahb_op_t     ops[$];
    logic [31:0] reads[$];

    for (int index = 0; index < set_rows[ONE_ITER]; index++)
      if (!row_pass(set_row(ONE_ITER, index)) || row_iterations(set_row(ONE_ITER, index)) != 1)
        fail($sformatf("one_iter vector row %0d does not pass in one iteration", index));

    // Two writes in quick succession: the second one is in force
    ops.push_back(word_op(1'b1, CONFIG_ADDR, 32'h0000_3f08));
    ops.push_back(word_op(1'b1, CONFIG_ADDR, cfg_register(ONE_ITER)));
    ops.push_back(word_op(1'b0, STATUS_ADDR));
    ahb_run(ops, reads);
    if (!reads[0][0]) fail("STATUS.config_pending low after two CONFIG writes");
    wait_config();
    expect_register(CONFIG_ADDR, cfg_register(ONE_ITER), "CONFIG");

    run_measured(set_row(ONE_ITER, 0));
    queue_set(ONE_ITER, 1, set_rows[ONE_ITER] - 1);
    wait_done();
    check_counters("one_iter");

    // Rows whose first iteration depends on each layer's minima starting at 31
    run_every_engine(STALE, 0, set_rows[STALE]);
    check_counters("stale");
    test_limit_codes();
  endtask

  // max_iter 0 and 15 both mean 8. Each row latches its value when it starts
  // decoding, so the second write follows once the first row has started.
  task automatic test_limit_codes();
    logic [31:0] code_zero    = cfg_register(STALL) & ~32'hf;
    logic [31:0] code_fifteen = cfg_register(STALL) | 32'hf;
    logic [15:0] tag;

    write_config(code_zero);
    queue_row(set_row(STALL, 0), 1'b1);
    while (source_queue.size() > 0 || sending) @(posedge clk);
    wait_cycles(40);
    write_config(code_fifteen);
    queue_probe(set_row(STALL, 1), tag);
    wait_done();
    check_counters("max_iter 0 and 15");
  endtask

  task automatic test_retry();
    write_config(cfg_register(RETRY));
    run_measured(set_row(RETRY, 0));
    queue_set(RETRY, 1, set_rows[RETRY] - 1);
    wait_done();
    check_counters("retry");

    // Every lane masked but the wrong bits, one row on each engine
    write_config(cfg_register(MASKED));
    queue_set(MASKED, 0, set_rows[MASKED]);
    wait_done();
    check_counters("masked retry rows");

    // One wrong bit at full scale, plain and as masked retries, at the reset
    // configuration. Each row must leave as its codeword.
    for (int index = 0; index < set_rows[FULLSCALE]; index++)
      if (!row_pass(set_row(FULLSCALE, index)) || row_flips(set_row(FULLSCALE, index)) != 1)
        fail($sformatf("fullscale vector row %0d is not its received word with one bit corrected", index));
    if (cfg_register(FULLSCALE) != CONFIG_RESET) fail("fullscale vectors are not made at the reset configuration");
    write_config(cfg_register(FULLSCALE));
    queue_set(FULLSCALE, 0, set_rows[FULLSCALE]);
    wait_done();
    check_counters("full-scale rows");
  endtask

  task automatic test_registers();
    ahb_op_t     ops[$];
    ahb_op_t     op;
    logic [31:0] reads[$];
    logic [31:0] status;
    logic [31:0] id = {16'h4c44, final_revision ? 8'h02 : 8'h01, 8'(engines)};

    // Identification and decoding
    expect_register(ID_ADDR, id, "ID");
    expect_register(12'h003, id, "ID with haddr[1:0] set");
    expect_register(CONFIG_ADDR, CONFIG_RESET, "CONFIG at reset");
    for (int index = 0; index < 7; index++) begin
      logic [11:0] addr;
      case (index)
        0: addr = 12'h024;
        1: addr = 12'h028;
        2: addr = 12'h03c;
        3: addr = 12'h104;
        4: addr = 12'h404;
        5: addr = 12'h804;
        default: addr = 12'hffc;
      endcase
      ahb_write(addr, 32'hffff_ffff);
      expect_register(addr, 32'h0, "unmapped address");
    end
    expect_register(CONFIG_ADDR, CONFIG_RESET, "CONFIG after writes to unmapped addresses");

    // Writes that are not taken, or go to read-only registers
    op = word_op(1'b1, CONFIG_ADDR, 32'h0000_0103);
    op.sel = 1'b0;
    ops.push_back(op);
    op = word_op(1'b1, CONFIG_ADDR, 32'h0000_0204);
    op.trans = 2'b01;
    ops.push_back(op);
    op = word_op(1'b1, CONFIG_ADDR, 32'h0000_0305);
    op.trans = 2'b00;
    ops.push_back(op);
    op = word_op(1'b1, CONFIG_ADDR, 32'h0000_0406);
    op.ready = 1'b0;
    ops.push_back(op);
    ops.push_back(word_op(1'b1, ID_ADDR, 32'h0));
    ops.push_back(word_op(1'b1, STATUS_ADDR, 32'hffff_ffff));
    ops.push_back(word_op(1'b1, IN_ADDR, 32'h1234_5678));
    ops.push_back(word_op(1'b1, FLAGGED_ADDR, 32'h1234_5678));
    ops.push_back(word_op(1'b0, CONFIG_ADDR));
    ops.push_back(word_op(1'b0, ID_ADDR));
    ops.push_back(word_op(1'b0, IN_ADDR));
    ahb_run(ops, reads);
    if (reads[0] !== CONFIG_RESET) fail($sformatf("CONFIG reads %h after transfers that are not taken", reads[0]));
    if (reads[1] !== id) fail("ID changed by a write");
    if (reads[2] !== 32'h0) fail("ROWS_IN changed by a write");

    // Sizes and sequential transfers act as word accesses
    ops.delete();
    op = word_op(1'b1, CONFIG_ADDR | 12'h002, 32'hffff_ffff);
    op.size = 3'd0;
    ops.push_back(op);
    op = word_op(1'b0, CONFIG_ADDR);
    op.trans = 2'b11;
    ops.push_back(op);
    op = word_op(1'b1, CONFIG_ADDR, 32'h0000_0a05);
    op.trans = 2'b11;
    op.size  = 3'd1;
    ops.push_back(op);
    ops.push_back(word_op(1'b0, CONFIG_ADDR | 12'h001));
    ahb_run(ops, reads);
    if (reads[0] !== 32'h0000_3f1f) fail($sformatf("CONFIG reads %h after a byte write of all ones", reads[0]));
    if (reads[1] !== 32'h0000_0a05) fail($sformatf("CONFIG reads %h after a sequential halfword write", reads[1]));
    wait_config();

    // Rows, and rows cut by an early in_first at the first and last beats
    write_config(cfg_register(AWGN_HIGH));
    read_status(status);
    if (status[15:8] !== 8'h00 || status[1:0] !== 2'b00 || !status[2])
      fail($sformatf("STATUS %h while idle", status));
    queue_set(AWGN_HIGH, 0, 2);
    queue_row(set_row(AWGN_HIGH, 2), 1'b0, 1);
    queue_set(AWGN_HIGH, 3, 3);
    while (rows_sent - source_queue.size() < 5) @(posedge clk);
    wait_cycles(40);
    read_status(status);
    if (status[15:8] === 8'h00) fail("STATUS shows no busy engine while rows decode");
    queue_row(set_row(AWGN_HIGH, 6), 1'b0, BEATS - 1);
    queue_row(set_row(AWGN_HIGH, 7), 1'b0, 1 + random_below(BEATS - 2));
    queue_set(AWGN_HIGH, 8, 4);
    wait_done();
    check_counters("cut rows");
    read_status(status);
    if (status[15:8] !== 8'h00) fail($sformatf("STATUS busy bits %h once every row has left", status[15:8]));

    // Counter clear
    ops.delete();
    ops.push_back(word_op(1'b1, CONTROL_ADDR, 32'h0000_0000));
    ops.push_back(word_op(1'b1, CONTROL_ADDR, 32'h0000_0001));
    op = word_op(1'b0, STATUS_ADDR);
    op.trans = 2'b00;
    ops.push_back(op);
    ops.push_back(word_op(1'b0, STATUS_ADDR));
    ahb_run(ops, reads);
    if (!reads[0][1]) fail("STATUS.clear_pending low right after a clear");
    clear_counts();
    do read_status(status); while (status[1] && hcycle < 4000000);
    test_pending_bounds();
    expect_register(PASS_ADDR, 32'h0, "ROWS_PASS after a clear");
    expect_register(CUT_ADDR, 32'h0, "ROWS_CUT after a clear");
    queue_set(AWGN_HIGH, 12, 3);
    queue_row(set_row(AWGN_HIGH, 15), 1'b0, 40);
    queue_set(AWGN_HIGH, 15, 1);
    wait_done();
    check_counters("after a counter clear");
    test_cut_credits();
  endtask

  // A STATUS read whose data phase starts 9 hclk cycles after that of a
  // CONFIG write shows config_pending low, and one 18 cycles after that of a
  // clear shows clear_pending low. The writes start at random phases of both
  // clocks, with the core idle.
  task automatic test_pending_bounds();
    localparam int READS = 20;
    logic [31:0] config_value;
    int          worst[2] = '{0, 0};

    ahb_read(CONFIG_ADDR, config_value);
    for (int trial = 0; trial < 24; trial++) begin
      ahb_op_t     ops[$];
      logic [31:0] reads[$];
      int          clear = trial % 2;
      int          first = -1;

      repeat (random_below(5)) @(negedge hclk);
      repeat (random_below(3)) @(posedge clk);
      ops.push_back(word_op(1'b1, clear ? CONTROL_ADDR : CONFIG_ADDR, clear ? 32'h1 : config_value));
      for (int index = 0; index < READS; index++) ops.push_back(word_op(1'b0, STATUS_ADDR));
      ahb_run(ops, reads);
      for (int index = READS - 1; index >= 0; index--)
        if (reads[index][clear]) begin
          first = index + 1;
          break;
        end
      if (first == -1) first = 0;
      if (first + 1 > worst[clear]) worst[clear] = first + 1;
      if (first + 1 > (clear ? 18 : 9))
        fail($sformatf("STATUS.%s high %0d hclk cycles after the write's data phase", clear ? "clear_pending"
                       : "config_pending", first + 1));
    end
    $display("pending bounds: config_pending low from %0d, clear_pending from %0d hclk cycles", worst[0], worst[1]);
  endtask

  // More cut rows in a row than the slots of every engine. A cut row's slot
  // passes to the row that cuts it, so afterwards every slot must still take
  // a full row while nothing leaves, and no more than that.
  task automatic test_cut_credits();
    int cuts  = 4 * engines + 8;
    int slots = 4 * engines;
    int taken;
    int wait_left;

    wait_quiet();
    write_config(cfg_register(AWGN_HIGH));
    gap_percent   = 0;
    ready_percent = 100;
    ready_watch   = 1'b1;
    for (int index = 0; index < cuts; index++) begin
      int beats;
      case (index % 8)
        0:       beats = index == 0 ? 1 : 1 + random_below(BEATS - 1);
        1:       beats = BEATS - 1;
        2:       beats = 1;
        default: beats = 2 + random_below(5);
      endcase
      queue_row(set_row(AWGN_HIGH, index % set_rows[AWGN_HIGH]), 1'b0, beats);
    end
    while (source_queue.size() > 0 || sending) @(posedge clk);

    // Every slot of every engine, with the output held
    ready_watch   = 1'b0;
    ready_percent = 0;
    taken         = count_in;
    queue_set(AWGN_HIGH, 0, slots + 1);
    wait_left = slots * BEATS * 4;
    while (count_in - taken < slots && wait_left > 0) begin
      @(posedge clk);
      wait_left--;
    end
    wait_cycles(2 * BEATS * 4);
    if (count_in - taken != slots || in_ready !== 1'b0)
      fail($sformatf("%0d cut rows: %0d full rows taken with the output held, expected %0d (in_ready %b)",
                     cuts, count_in - taken, slots, in_ready));
    ready_percent = 100;
    ready_watch   = 1'b1;
    wait_done();
    check_counters("cut rows beyond the slots");

    // A cut ahead of each full row, on every engine in turn
    for (int index = 0; index < 2 * engines; index++) begin
      queue_row(set_row(AWGN_HIGH, random_below(set_rows[AWGN_HIGH])), 1'b0, 1 + random_below(BEATS - 1));
      queue_row(set_row(AWGN_HIGH, index % set_rows[AWGN_HIGH]));
    end
    wait_done();
    ready_watch = 1'b0;
    check_counters("a cut row ahead of every full row");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [31:0] id;

    cycle            = 0;
    hcycle           = 0;
    failures         = 0;
    rst_n            = 1'b0;
    hresetn          = 1'b0;
    scan_en          = 1'b0;
    scan_mode        = 1'b0;
    in_valid         = 1'b0;
    in_first         = 1'b0;
    in_retry         = 1'b0;
    in_llr           = '0;
    in_mask          = '0;
    in_tag           = '0;
    out_ready        = 1'b0;
    hsel             = 1'b0;
    hwrite           = 1'b0;
    hready           = 1'b1;
    haddr            = '0;
    htrans           = 2'b00;
    hsize            = 3'd2;
    hwdata           = '0;
    sending          = 1'b0;
    send_beat        = 0;
    rows_started     = 0;
    rows_finished    = 0;
    core_mid_row     = 1'b0;
    gap_percent      = 0;
    rows_sent        = 0;
    rows_queued      = 0;
    rows_done        = 0;
    rows_dropped     = 0;
    in_valid_held    = 1'b0;
    out_beat         = 0;
    stalled          = 1'b0;
    held_data        = '0;
    held_side        = '0;
    held_tag         = '0;
    held_pass        = 1'b0;
    held_last        = 1'b0;
    row_pass_seen    = 1'b0;
    ready_percent    = 100;
    ready_bursts     = 1'b0;
    burst_left       = 0;
    core_reset       = 1'b0;
    reset_low_cycles = 0;
    since_release    = 0;
    ahb_checks       = 1'b0;
    ready_watch      = 1'b0;
    ready_low_cycles = 0;
    row_closed_cycle = -2;
    first_waits      = 1'b0;
    engines          = 0;
    watchdog_cycles  = 100000;
    clear_counts();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    final_revision = $test$plusargs("final");
    verbose        = $test$plusargs("verbose");
    seed_random(seed);
    load_vectors();

    case (test_name)
      "workload":          watchdog_cycles = 40000;
      "out_stall":         watchdog_cycles = 40000;
      "core_reset":        watchdog_cycles = 40000;
      "config_core_reset": watchdog_cycles = 60000;
      "ahb_reset":         watchdog_cycles = 60000;
      "one_iter":          watchdog_cycles = 20000;
      "retry":             watchdog_cycles = 30000;
      "registers":         watchdog_cycles = 40000;
      "stall":             watchdog_cycles = 120000;
      "sets":              watchdog_cycles = 200000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run(test_name);
      end
    endcase

    // Both resets, then the configuration
    repeat (6) @(negedge hclk);
    ahb_checks = 1'b1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.37);
    rst_n = 1'b1;

    // The engine count is the design's own, taken from the ID register
    ahb_read(ID_ADDR, id);
    engines = int'(id[7:0]);
    if (id[31:8] !== {16'h4c44, final_revision ? 8'h02 : 8'h01} || engines < 6 || engines > 8) begin
      fail($sformatf("ID reads %h", id));
      finish_run(test_name);
    end
    $display("%0d engines", engines);
    wait_config();

    case (test_name)
      "workload":          test_workload();
      "out_stall":         test_out_stall();
      "core_reset":        test_core_reset();
      "config_core_reset": test_config_core_reset();
      "ahb_reset":         test_ahb_reset();
      "one_iter":          test_one_iter();
      "retry":             test_retry();
      "registers":         test_registers();
      "stall":             test_stall();
      "sets":              test_sets();
      default: ;
    endcase

    wait_quiet();
    $display("%s: %0d rows out in %0d cycles", test_name, rows_done, cycle);
    finish_run(test_name);
  end

endmodule
