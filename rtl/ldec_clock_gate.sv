// -----------------------------------------------------------------------------
// ldec_clock_gate.sv
// Wrapper of the kit's integrated clock gate
// -----------------------------------------------------------------------------

module ldec_clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The strong gate drives an SRAM clock pin within the clock-pin slew limit.
  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
