// -----------------------------------------------------------------------------
// ldec_ingress.sv
// Input port registers, row framing and retry mask
// -----------------------------------------------------------------------------

module ldec_ingress (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         spare_one,
  input  logic         spare_two,
  output logic         claim,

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
  // Row framing at the port
  // ---------------------------------------------------------------------------

  logic       ready_q;
  logic       row_open_q;
  logic [5:0] beat_count_q;

  logic accept;
  logic start;
  logic cut;
  logic extend;
  logic complete;
  logic row_open_next;
  logic ready_next;

  assign accept   = in_valid && ready_q;
  assign start    = accept && in_first;
  assign claim    = start && !row_open_q;
  assign cut      = start && row_open_q;
  assign extend   = accept && !in_first && row_open_q;
  assign complete = extend && (beat_count_q == 6'd63);

  assign row_open_next = start || (row_open_q && !complete);

  // A beat next cycle either continues the open row or needs a spare credit
  assign ready_next = config_ready && (row_open_next || (claim ? spare_two : spare_one));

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
  // Port registers
  // ---------------------------------------------------------------------------

  logic         valid_q;
  logic         first_q;
  logic         new_q;
  logic         cut_q;
  logic         last_q;
  logic         retry_q;
  logic [191:0] llr_q;
  logic [31:0]  mask_q;
  logic [15:0]  tag_q;

  // Beats outside a row (after a core reset or after beat 63) are dropped here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      new_q   <= 1'b0;
      cut_q   <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= start || extend;
      new_q   <= claim;
      cut_q   <= cut;
      last_q  <= complete;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= in_first;
    retry_q <= in_retry;
    llr_q   <= in_llr;
    mask_q  <= in_mask;
    tag_q   <= in_tag;
  end

  // ---------------------------------------------------------------------------
  // Retry mask and sign extension
  // ---------------------------------------------------------------------------

  logic retry_row_q;
  logic retry;

  always_ff @(posedge clk) begin
    if (valid_q && first_q) begin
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

  assign beat_valid = valid_q;
  assign beat_first = first_q;
  assign beat_new   = new_q;
  assign beat_last  = last_q;
  assign beat_tag   = tag_q;

  // ---------------------------------------------------------------------------
  // ROWS_CUT
  // ---------------------------------------------------------------------------

  logic [31:0] rows_cut_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      rows_cut_q <= '0;
    end else if (cut_q) begin
      rows_cut_q <= rows_cut_q + 32'd1;
    end
  end

  assign rows_cut = rows_cut_q;

endmodule
