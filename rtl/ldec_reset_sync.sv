// -----------------------------------------------------------------------------
// ldec_reset_sync.sv
// Core reset, asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module ldec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan bypass
  assign sync_rst_n = scan_mode ? rst_n : stage2_q;

endmodule
