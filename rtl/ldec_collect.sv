// -----------------------------------------------------------------------------
// ldec_collect.sv
// Unload arbiter, skid buffer and output port
// -----------------------------------------------------------------------------

module ldec_collect #(
  parameter int ENGINES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Unload side, merged by the spine
  input  logic [ENGINES-1:0] request,
  input  logic               merge_valid,
  input  logic               merge_last,
  input  logic               merge_pass,
  input  logic [31:0]        merge_data,
  input  logic [3:0]         merge_side,
  input  logic [15:0]        merge_tag,
  output logic               unload_ready,
  output logic [ENGINES-1:0] unload_start,

  // Output port
  output logic               out_valid,
  input  logic               out_ready,
  output logic [63:0]        out_data,
  output logic [7:0]         out_side,
  output logic [15:0]        out_tag,
  output logic               out_pass,
  output logic               out_last,

  // Counters
  input  logic               clear_counters,
  output logic [31:0]        rows_pass,
  output logic [31:0]        rows_fail,
  output logic [31:0]        flagged_bytes
);

  // Round trip of ul_ready for an engine behind the mid-spine stage, in unload
  // beats: this register, the mid-spine copy, the engine's input register, the
  // mid-spine merge and the beat register, plus the beat that the decision
  // itself lets through.
  localparam int ROUND_TRIP = 6;
  localparam int PAIRS      = 4;
  localparam int CAPACITY   = 2 * PAIRS + 1;

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic               beat_valid_q;
  logic               beat_last_q;
  logic               beat_pass_q;
  logic [31:0]        beat_data_q;
  logic [3:0]         beat_side_q;
  logic [15:0]        beat_tag_q;
  logic [ENGINES-1:0] request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      request_q    <= '0;
    end else begin
      beat_valid_q <= merge_valid;
      request_q    <= request;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= merge_last;
    beat_pass_q <= merge_pass;
    beat_data_q <= merge_data;
    beat_side_q <= merge_side;
    beat_tag_q  <= merge_tag;
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A request is seen with the same delay as the beats, so the cycle after a
  // row's last beat shows its engine's request already low.
  logic               busy_q;
  logic [ENGINES-1:0] previous_q;
  logic [ENGINES-1:0] start_q;
  logic [ENGINES-1:0] after;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] pick;
  logic               grant;

  assign after      = request_q & ~((previous_q << 1) - {{(ENGINES-1){1'b0}}, 1'b1});
  assign candidates = (after != '0) ? after : request_q;
  assign pick       = candidates & (~candidates + {{(ENGINES-1){1'b0}}, 1'b1});
  assign grant      = !busy_q && (request_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      previous_q <= {1'b1, {(ENGINES-1){1'b0}}};
      start_q    <= '0;
    end else begin
      start_q <= grant ? pick : '0;
      if (grant) begin
        busy_q     <= 1'b1;
        previous_q <= pick;
      end else if (beat_valid_q && beat_last_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign unload_start = start_q;

  // ---------------------------------------------------------------------------
  // Beat pairing
  // ---------------------------------------------------------------------------

  logic        half_valid_q;
  logic [31:0] half_data_q;
  logic [3:0]  half_side_q;
  logic        row_first_q;
  logic [15:0] row_tag_q;
  logic        row_pass_q;
  logic        push;

  assign push = beat_valid_q && half_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      row_first_q  <= 1'b1;
    end else if (beat_valid_q) begin
      half_valid_q <= !half_valid_q;
      if (push) begin
        row_first_q <= beat_last_q;
      end
    end
  end

  logic half_clk;
  logic row_clk;

  // Half beat gate
  ldec_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (beat_valid_q && !half_valid_q),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data_q <= beat_data_q;
    half_side_q <= beat_side_q;
  end

  // Row tag gate
  ldec_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (beat_valid_q),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // The tag and pass of the row being received stay valid until its first
  // pair has left the buffer, because the buffer is far shorter than a row.
  always_ff @(posedge row_clk) begin
    row_tag_q  <= beat_tag_q;
    row_pass_q <= beat_pass_q;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [PAIRS-1:0][63:0] pair_data;
  logic [PAIRS-1:0][7:0]  pair_side;
  logic [PAIRS-1:0]       pair_last;
  logic [PAIRS-1:0]       pair_first;
  logic [1:0]             write_q;
  logic [1:0]             read_q;
  logic [2:0]             count_q;
  logic                   pop;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        pair_clk;
    logic [63:0] data_q;
    logic [7:0]  side_q;
    logic        last_q;
    logic        first_q;

    // Pair entry gate
    ldec_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (push && (write_q == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      data_q  <= {beat_data_q, half_data_q};
      side_q  <= {beat_side_q, half_side_q};
      last_q  <= beat_last_q;
      first_q <= row_first_q;
    end

    assign pair_data[p]  = data_q;
    assign pair_side[p]  = side_q;
    assign pair_last[p]  = last_q;
    assign pair_first[p] = first_q;
  end

  // A pop moves the read pointer and the count one cycle late, through
  // taken_q, so out_ready reaches no adder. Meanwhile the pair after read_q
  // is the next to leave, and count_q still includes the pair taken.
  logic       taken_q;
  logic [1:0] head;
  logic [2:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q  <= 2'd0;
      count_q <= 3'd0;
      taken_q <= 1'b0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (taken_q) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, taken_q};
      taken_q <= pop;
    end
  end

  assign head   = read_q + {1'b0, taken_q};
  assign stored = count_q - {2'd0, taken_q};

  // ul_ready stays high while the free space covers a full round trip
  logic [3:0] occupancy;
  logic       ready_q;

  assign occupancy = {stored, 1'b0} + {3'd0, half_valid_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= occupancy <= 4'(CAPACITY - ROUND_TRIP);
    end
  end

  assign unload_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [7:0]  out_side_q;
  logic [15:0] out_tag_q;
  logic        out_pass_q;
  logic        out_last_q;

  assign pop = (stored != 3'd0) && (!out_valid_q || out_ready);

  // out_last is high on beat 31 only, so it falls with out_valid. out_pass is
  // reset with them so that it is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      out_pass_q  <= 1'b0;
    end else if (pop) begin
      out_valid_q <= 1'b1;
      out_last_q  <= pair_last[head];
      if (pair_first[head]) begin
        out_pass_q <= row_pass_q;
      end
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= pair_data[head];
      out_side_q <= pair_side[head];
      if (pair_first[head]) begin
        out_tag_q <= row_tag_q;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_side  = out_side_q;
  assign out_tag   = out_tag_q;
  assign out_pass  = out_pass_q;
  assign out_last  = out_last_q;

  // ---------------------------------------------------------------------------
  // ROWS_PASS, ROWS_FAIL, FLAGGED_BYTES
  // ---------------------------------------------------------------------------

  // Transfers are registered once to keep out_ready off the counter adders
  logic        sent_q;
  logic        sent_last_q;
  logic        sent_pass_q;
  logic [3:0]  sent_flags_q;
  logic [3:0]  flags;

  always_comb begin
    flags = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      flags = flags + {3'd0, out_side_q[bit_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= out_valid_q && out_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_last_q  <= out_last_q;
    sent_pass_q  <= out_pass_q;
    sent_flags_q <= flags;
  end

  logic [31:0] rows_pass_q;
  logic [31:0] rows_fail_q;
  logic [31:0] flagged_bytes_q;
  logic        counter_clear;
  logic        counter_clk;

  assign counter_clear = !rst_n || clear_counters;

  // Counter gate
  ldec_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (sent_q || counter_clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (counter_clear) begin
      rows_pass_q     <= '0;
      rows_fail_q     <= '0;
      flagged_bytes_q <= '0;
    end else begin
      if (sent_last_q && sent_pass_q) begin
        rows_pass_q <= rows_pass_q + 32'd1;
      end
      if (sent_last_q && !sent_pass_q) begin
        rows_fail_q <= rows_fail_q + 32'd1;
      end
      flagged_bytes_q <= flagged_bytes_q + {28'd0, sent_flags_q};
    end
  end

  assign rows_pass     = rows_pass_q;
  assign rows_fail     = rows_fail_q;
  assign flagged_bytes = flagged_bytes_q;

endmodule
