// -----------------------------------------------------------------------------
// ldec_load.sv
// Load beats into the APP slot being filled
// -----------------------------------------------------------------------------

module ldec_load (
  input  logic         clk,
  input  logic         reset,

  // registered ld_ beat
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [223:0] beat_llr,

  // slot manager
  input  logic         accept,
  output logic         row_started,
  output logic         row_loaded,

  // APP write
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data
);

  logic       open_q;
  logic [5:0] beat_q;
  logic       next_beat;

  // A first beat restarts the slot, also in the middle of an open row.
  assign row_started = beat_valid & beat_first & accept;
  assign next_beat   = beat_valid & ~beat_first & open_q;
  assign row_loaded  = next_beat & (beat_q == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      beat_q <= 6'd0;
    end else if (row_started) begin
      open_q <= 1'b1;
      beat_q <= 6'd1;
    end else if (beat_valid & beat_first) begin
      open_q <= 1'b0;
    end else if (next_beat) begin
      open_q <= ~row_loaded;
      beat_q <= beat_q + 6'd1;
    end
  end

  assign write_enable  = row_started | next_beat;
  assign write_address = beat_first ? 6'd0 : beat_q;

  // 7-bit lanes sign-extended into the 8-bit APP lanes
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign write_data[8*lane +: 8] = {beat_llr[7*lane+6], beat_llr[7*lane +: 7]};
  end

endmodule
