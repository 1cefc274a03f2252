// -----------------------------------------------------------------------------
// ldec_sync.sv
// Two-flop synchroniser for one level
// -----------------------------------------------------------------------------

module ldec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  // No reset: the chain follows the foreign level within two cycles, and
  // resetting it would hide the far side's real state after a local reset.
  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
