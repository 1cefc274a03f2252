// -----------------------------------------------------------------------------
// ldec_sram_2p128x64.sv
// Wrapper of the 128x64 two-port register file macro
// -----------------------------------------------------------------------------

module ldec_sram_2p128x64 (
  input  logic        clk,
  input  logic        next_read_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        next_write_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // ===========================================================================
  // Clock gates
  // ===========================================================================
  // One gate a port, each opened by a register of that port's next-cycle enable,
  // as in the single-port wrapper. The test enables stay low for the same reason.
  logic read_enable_q;
  logic write_enable_q;
  logic read_clk;
  logic write_clk;

  always_ff @(posedge clk) begin
    read_enable_q  <= next_read_enable;
    write_enable_q <= next_write_enable;
  end

  ldec_clock_gate #(.STRONG(1'b1)) u_read_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  ldec_clock_gate #(.STRONG(1'b1)) u_write_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // ===========================================================================
  // Macro
  // ===========================================================================
  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
