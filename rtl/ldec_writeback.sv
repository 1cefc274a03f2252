// -----------------------------------------------------------------------------
// ldec_writeback.sv
// Combined APP update of one block column
// -----------------------------------------------------------------------------

module ldec_writeback (
  input  logic         clk,

  // stage 2: permuted deltas, 7 bits per lane
  input  logic [223:0] delta0,
  input  logic [223:0] delta1,

  // stage 3: APP word as scan 1 read it, 7 bits per lane
  input  logic [223:0] v2c_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   threshold,
  /* verilator lint_on UNUSEDSIGNAL */

  // stage 4: APP write
  output logic [255:0] app_data,
  output logic         changed
);

  localparam logic signed [8:0] APP_LIMIT = 9'sd63;

  logic [7:0]  delta_sum_q [0:31];
  logic [6:0]  app_new     [0:31];
  logic        weak_flag   [0:31];
  logic [7:0]  lane_q      [0:31];
  logic [31:0] change_q;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        [6:0] app_old;
    logic signed [8:0] app_wide;
    logic signed [8:0] delta_wide;
    logic signed [8:0] total;

    // deltas of both edges
    always_ff @(posedge clk) begin
      delta_sum_q[lane] <= {delta0[7*lane+6], delta0[7*lane +: 7]} + {delta1[7*lane+6], delta1[7*lane +: 7]};
    end

    // one saturation per bit
    assign app_old    = v2c_data[7*lane +: 7];
    assign app_wide   = {{2{app_old[6]}}, app_old};
    assign delta_wide = {delta_sum_q[lane][7], delta_sum_q[lane]};
    assign total      = app_wide + delta_wide;

    always_comb begin
      if (total > APP_LIMIT) begin
        app_new[lane] = 7'(APP_LIMIT);
      end else if (total < -APP_LIMIT) begin
        app_new[lane] = 7'(-APP_LIMIT);
      end else begin
        app_new[lane] = total[6:0];
      end
    end

    // weak flag, written 0 in the base revision
    assign weak_flag[lane] = 1'b0;

    always_ff @(posedge clk) begin
      lane_q[lane]   <= {weak_flag[lane], app_new[lane]};
      change_q[lane] <= app_new[lane][6] ^ app_old[6];
    end

    assign app_data[8*lane +: 8] = lane_q[lane];
  end

  assign changed = |change_q;

endmodule
