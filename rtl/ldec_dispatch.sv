// -----------------------------------------------------------------------------
// ldec_dispatch.sv
// Engine credits, round-robin row placement, load bus
// -----------------------------------------------------------------------------

module ldec_dispatch #(
  parameter int ENGINES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Beats from the ingress
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic               beat_new,
  input  logic               beat_last,
  input  logic [223:0]       beat_llr,
  input  logic [15:0]        beat_tag,

  // Credit state for the ingress
  output logic               credit_held,

  // Credit pulses, aligned by the spine
  input  logic [ENGINES-1:0] credit_return,

  // Load bus, west end of the spine
  output logic [ENGINES-1:0] load_valid,
  output logic               load_first,
  output logic [223:0]       load_llr,
  output logic [15:0]        load_tag,

  // ROWS_IN
  input  logic               clear_counters,
  output logic [31:0]        rows_in
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] return_q;
  logic [2:0]         credit_q [ENGINES];
  logic [ENGINES-1:0] holder;
  logic [ENGINES-1:0] pick;
  logic               place;

  assign place = beat_valid && beat_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_q <= '0;
    end else begin
      return_q <= credit_return;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[e] <= 3'd0;
      end else begin
        credit_q[e] <= credit_q[e] + {2'd0, return_q[e]} - {2'd0, place && pick[e]};
      end
    end

    assign holder[e] = credit_q[e] != 3'd0;
  end

  // The ingress claims a slot in the cycle that the row is placed, so it sees
  // the counted credits rather than the returns still on their way in.
  assign credit_held = holder != '0;

  // ---------------------------------------------------------------------------
  // Round-robin placement
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] previous_q;
  logic [ENGINES-1:0] current_q;
  logic [ENGINES-1:0] after;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] target;

  // Holders after the previous pick first, then from engine 0
  assign after      = holder & ~((previous_q << 1) - {{(ENGINES-1){1'b0}}, 1'b1});
  assign candidates = (after != '0) ? after : holder;
  assign pick       = candidates & (~candidates + {{(ENGINES-1){1'b0}}, 1'b1});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_q <= {1'b1, {(ENGINES-1){1'b0}}};
    end else if (place) begin
      previous_q <= pick;
    end
  end

  // A cut row's successor stays on the cut row's engine
  always_ff @(posedge clk) begin
    if (place) begin
      current_q <= pick;
    end
  end

  assign target = beat_new ? pick : current_q;

  // ---------------------------------------------------------------------------
  // Load bus register
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] load_valid_q;
  logic               load_first_q;
  logic [223:0]       load_llr_q;
  logic [15:0]        load_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= '0;
    end else begin
      load_valid_q <= beat_valid ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    load_first_q <= beat_first;
    load_llr_q   <= beat_llr;
    load_tag_q   <= beat_tag;
  end

  assign load_valid = load_valid_q;
  assign load_first = load_first_q;
  assign load_llr   = load_llr_q;
  assign load_tag   = load_tag_q;

  // ---------------------------------------------------------------------------
  // ROWS_IN
  // ---------------------------------------------------------------------------

  logic [31:0] rows_in_q;
  logic        row_done;
  logic        counter_clear;
  logic        counter_clk;

  assign row_done      = beat_valid && beat_last;
  assign counter_clear = !rst_n || clear_counters;

  // Counter gate
  ldec_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (row_done || counter_clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (counter_clear) begin
      rows_in_q <= '0;
    end else begin
      rows_in_q <= rows_in_q + 32'd1;
    end
  end

  assign rows_in = rows_in_q;

endmodule
