// -----------------------------------------------------------------------------
// ldec_permuter.sv
// 32-lane circulant rotator
// -----------------------------------------------------------------------------

module ldec_permuter #(
  parameter int WIDTH = 8
) (
  input  logic [32*WIDTH-1:0] data_in,
  input  logic [4:0]          amount,
  output logic [32*WIDTH-1:0] data_out
);

  // Output lane r takes input lane (r + amount) mod 32, one binary step per level.
  logic [32*WIDTH-1:0] level [0:5];

  assign level[0] = data_in;

  for (genvar step = 0; step < 5; step++) begin : g_step
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      localparam int SOURCE = (lane + (1 << step)) % 32;
      assign level[step+1][lane*WIDTH +: WIDTH] = amount[step] ? level[step][SOURCE*WIDTH +: WIDTH]
                                                                : level[step][lane*WIDTH +: WIDTH];
    end
  end

  assign data_out = level[5];

endmodule
