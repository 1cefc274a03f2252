// -----------------------------------------------------------------------------
// ldec_ingress.sv
// Input port registers, row framing and retry mask
// -----------------------------------------------------------------------------

module ldec_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Input port
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_retry,
  output logic         in_ready,
  input  logic [191:0] in_llr,
  input  logic [31:0]  in_mask,
  input  logic [15:0]  in_tag,

  // Placement state from the dispatcher
  input  logic         config_ready,
  input  logic         credit_held,

  // Beats towards the dispatcher
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_new,
  output logic         beat_last,
  output logic [223:0] beat_llr,
  output logic [15:0]  beat_tag,

  // Cut row counter
  input  logic         clear_counters,
  output logic [31:0]  rows_cut
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         ready_q;
  logic         valid_q;
  logic         first_q;
  logic         retry_q;
  logic [191:0] llr_q;
  logic [31:0]  mask_q;
  logic [15:0]  tag_q;
  logic         stall;

  // A first beat that waits for a slot stays in these registers. in_ready is
  // already low whenever that happens, so they need no skid register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= (in_valid && ready_q) || stall;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      first_q <= in_first;
      retry_q <= in_retry;
      llr_q   <= in_llr;
      mask_q  <= in_mask;
      tag_q   <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Row framing
  // ---------------------------------------------------------------------------

  logic       row_open_q;
  logic [5:0] beat_count_q;

  logic need_slot;
  logic start;
  logic claim;
  logic cut;
  logic extend;
  logic complete;
  logic row_open_next;
  logic ready_next;

  assign need_slot = valid_q && first_q && !row_open_q;
  assign stall     = need_slot && !credit_held;
  assign start     = valid_q && first_q && !stall;
  assign claim     = need_slot && credit_held;
  assign cut       = start && row_open_q;
  assign extend    = valid_q && !first_q && row_open_q;
  assign complete  = extend && (beat_count_q == 6'd63);

  assign row_open_next = start || (row_open_q && !complete);

  // Decided before the beat now at the port is seen, so a first beat that
  // arrives just after a row closes may find no slot and wait above. While
  // it waits, no row is open and no credit is held, so in_ready stays low.
  assign ready_next = config_ready && (row_open_next || credit_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      row_open_q <= 1'b0;
    end else begin
      ready_q    <= ready_next;
      row_open_q <= row_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_count_q <= 6'd1;
    end else if (extend) begin
      beat_count_q <= beat_count_q + 6'd1;
    end
  end

  assign in_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Retry mask and sign extension
  // ---------------------------------------------------------------------------

  logic retry_row_q;
  logic retry;

  always_ff @(posedge clk) begin
    if (start) begin
      retry_row_q <= retry_q;
    end
  end

  assign retry = first_q ? retry_q : retry_row_q;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (retry && mask_q[lane]) begin
        beat_llr[7*lane +: 7] = llr_q[6*lane+5] ? -7'sd63 : 7'sd63;
      end else begin
        beat_llr[7*lane +: 7] = {llr_q[6*lane+5], llr_q[6*lane +: 6]};
      end
    end
  end

  // Beats outside a row (after a core reset or after beat 63) are dropped here
  assign beat_valid = start || extend;
  assign beat_first = first_q;
  assign beat_new   = claim;
  assign beat_last  = complete;
  assign beat_tag   = tag_q;

  // ---------------------------------------------------------------------------
  // ROWS_CUT
  // ---------------------------------------------------------------------------

  logic [31:0] rows_cut_q;
  logic        counter_clear;
  logic        counter_clk;

  assign counter_clear = !rst_n || clear_counters;

  // Counter gate
  ldec_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (cut || counter_clear),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (counter_clear) begin
      rows_cut_q <= '0;
    end else begin
      rows_cut_q <= rows_cut_q + 32'd1;
    end
  end

  assign rows_cut = rows_cut_q;

endmodule
