// -----------------------------------------------------------------------------
// ldec_writeback.sv
// Combined APP update of one block column
// -----------------------------------------------------------------------------

module ldec_writeback (
  input  logic         clk,

  // stage 2: permuted deltas, 8 bits per lane
  input  logic [255:0] delta0,
  input  logic [255:0] delta1,

  // stage 3: APP word as scan 1 read it, 8 bits per lane
  input  logic [255:0] v2c_data,

  // stage 4: APP write
  output logic [255:0] app_data,
  output logic         changed
);

  localparam logic signed [8:0] APP_LIMIT = 9'sd127;

  logic [7:0]  delta_sum_q [0:31];
  logic [7:0]  app_new     [0:31];
  logic [7:0]  lane_q      [0:31];
  logic [31:0] change_q;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic        [7:0] app_old;
    logic signed [8:0] app_wide;
    logic signed [8:0] delta_wide;
    logic signed [8:0] total;

    // deltas of both edges, at most 92 together
    always_ff @(posedge clk) begin
      delta_sum_q[lane] <= delta0[8*lane +: 8] + delta1[8*lane +: 8];
    end

    // one saturation per bit
    assign app_old    = v2c_data[8*lane +: 8];
    assign app_wide   = {app_old[7], app_old};
    assign delta_wide = {delta_sum_q[lane][7], delta_sum_q[lane]};
    assign total      = app_wide + delta_wide;

    always_comb begin
      if (total > APP_LIMIT) begin
        app_new[lane] = 8'(APP_LIMIT);
      end else if (total < -APP_LIMIT) begin
        app_new[lane] = 8'(-APP_LIMIT);
      end else begin
        app_new[lane] = total[7:0];
      end
    end

    always_ff @(posedge clk) begin
      lane_q[lane]   <= app_new[lane];
      change_q[lane] <= app_new[lane][7] ^ app_old[7];
    end

    assign app_data[8*lane +: 8] = lane_q[lane];
  end

  assign changed = |change_q;

endmodule
