// -----------------------------------------------------------------------------
// ldec_sram_1p64x256.sv
// Wrapper of the 64x256 single-port SRAM macro
// -----------------------------------------------------------------------------

module ldec_sram_1p64x256 (
  input  logic         clk,
  input  logic         next_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  // The macro's clock pin draws its energy on every edge, enabled or not, so the
  // clock runs only in cycles that the next-cycle enable announced. The enable
  // register stands beside the gate, whose clock comes about 50 ps early.
  // The macro holds no scan state, so the gate's test enable stays low.
  logic enable_q;
  logic ram_clk;

  always_ff @(posedge clk) begin
    enable_q <= next_enable;
  end

  ldec_clock_gate #(.STRONG(1'b1)) u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (ram_clk)
  );

  // ===========================================================================
  // Macro
  // ===========================================================================
  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
