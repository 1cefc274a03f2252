// -----------------------------------------------------------------------------
// ldec_cnu_slice.sv
// Check node unit of one check row
// -----------------------------------------------------------------------------

module ldec_cnu_slice (
  input  logic       clk,
  input  logic       old_clk,

  // layer events
  input  logic       state_init,
  input  logic [7:0] old_field,
  input  logic       field_select,
  output logic [7:0] state_field,
  output logic       parity,

  // stage 1: old and new check messages
  input  logic [4:0] s1_edge,
  input  logic       s1_first,
  input  logic       s1_weight2,
  input  logic [1:0] old_signs,
  input  logic [1:0] new_signs,
  output logic [6:0] delta0,
  output logic [6:0] delta1,

  // stage 2: variable messages
  input  logic       s2_update,
  input  logic       s2_weight2,
  input  logic [7:0] app0,
  input  logic [7:0] app1,

  // stage 3: running minima
  input  logic [4:0] s3_edge,
  output logic [1:0] edge_signs
);

  localparam logic [4:0] MINIMUM_INIT = 5'd31;

  // floor(3m/4) of a minimum
  function automatic logic [4:0] scale(input logic [4:0] minimum);
    logic [6:0] triple;
    triple = {2'b00, minimum} + {1'b0, minimum, 1'b0};
    return 5'(triple >> 2);
  endfunction

  // R_new - R_old from magnitudes and negative flags, in one carry chain
  function automatic logic [6:0] message_delta(input logic [4:0] new_magnitude,
                                               input logic       new_negative,
                                               input logic [4:0] old_magnitude,
                                               input logic       old_negative);
    logic [6:0] new_term;
    logic [6:0] old_term;
    new_term = {2'b00, new_magnitude} ^ {7{new_negative}};
    old_term = {2'b00, old_magnitude} ^ {7{~old_negative}};
    return new_term + old_term + {6'd0, new_negative} + {6'd0, ~old_negative};
  endfunction

  // L - R_old, with R_old given as magnitude and negative flag
  function automatic logic [8:0] variable_difference(input logic [7:0] app,
                                                     input logic [4:0] old_magnitude,
                                                     input logic       old_negative);
    return {app[7], app} + ({4'b0000, old_magnitude} ^ {9{~old_negative}}) + {8'd0, ~old_negative};
  endfunction

  // |satq(d)| of a difference, the negation done as ones' complement plus one
  function automatic logic [4:0] clipped_magnitude(input logic [8:0] difference);
    logic       negative;
    logic [7:0] ones;
    logic       clipped;
    negative = difference[8];
    ones     = difference[7:0] ^ {8{negative}};
    clipped  = (|ones[7:5]) | (negative & (&ones[4:0]));
    return clipped ? MINIMUM_INIT : ones[4:0] + {4'd0, negative};
  endfunction

  // ===========================================================================
  // Check state registers
  // ===========================================================================
  // The old state arrives as two fields in two cycles and shifts into place.
  // Its clock runs only in those two cycles, so the registers need no enable.
  logic [7:0] old_head_q;
  logic [7:0] old_tail_q;
  logic [4:0] old_scaled0;
  logic [4:0] old_scaled1;
  logic [4:0] old_index;
  logic       old_sign;

  always_ff @(posedge old_clk) begin
    old_head_q <= old_tail_q;
    old_tail_q <= old_field;
  end

  assign old_scaled0 = old_head_q[4:0];
  assign old_scaled1 = old_tail_q[4:0];
  assign old_index   = {old_head_q[7:5], old_tail_q[6:5]};
  assign old_sign    = old_tail_q[7];

  // T register of the layer being scanned
  logic [4:0] minimum0_q;
  logic [4:0] minimum1_q;
  logic [4:0] index_q;
  logic       sign_q;
  logic       parity_q;
  logic [4:0] scaled0;
  logic [4:0] scaled1;

  assign scaled0 = scale(minimum0_q);
  assign scaled1 = scale(minimum1_q);

  // minima memory fields, stored with scaled magnitudes
  assign state_field = field_select ? {sign_q, index_q[1:0], scaled1} : {index_q[4:2], scaled0};
  assign parity      = parity_q;

  // ===========================================================================
  // Stage 1: R_old (scan 1), R' - R_old (scan 2)
  // ===========================================================================
  logic       old_upper;
  logic       new_upper;
  logic [4:0] old_magnitude0;
  logic [4:0] old_magnitude1;
  logic       old_negative0;
  logic       old_negative1;
  logic [4:0] new_magnitude0;
  logic [4:0] new_magnitude1;
  logic       new_negative0;
  logic       new_negative1;

  // The second edge of a pair is the odd one; both share the upper index bits.
  assign old_upper = (s1_edge[4:1] == old_index[4:1]);
  assign new_upper = (s1_edge[4:1] == index_q[4:1]);

  always_comb begin
    if (s1_first) begin
      old_magnitude0 = 5'd0;
      old_magnitude1 = 5'd0;
    end else begin
      old_magnitude0 = (old_upper & (s1_edge[0] == old_index[0])) ? old_scaled1 : old_scaled0;
      old_magnitude1 = (old_upper & old_index[0]) ? old_scaled1 : old_scaled0;
    end
  end

  assign new_magnitude0 = (new_upper & (s1_edge[0] == index_q[0])) ? scaled1 : scaled0;
  assign new_magnitude1 = (new_upper & index_q[0]) ? scaled1 : scaled0;

  // A weight-1 slot owns one edge, whose sign sits in the half of its parity.
  assign old_negative0 = old_sign ^ (s1_edge[0] ? old_signs[1] : old_signs[0]);
  assign old_negative1 = old_sign ^ old_signs[1];
  assign new_negative0 = sign_q ^ (s1_edge[0] ? new_signs[1] : new_signs[0]);
  assign new_negative1 = sign_q ^ new_signs[1];

  assign delta0 = message_delta(new_magnitude0, new_negative0, old_magnitude0, old_negative0);
  assign delta1 = s1_weight2 ? message_delta(new_magnitude1, new_negative1, old_magnitude1, old_negative1)
                             : 7'd0;

  logic [4:0] old_magnitude0_q;
  logic [4:0] old_magnitude1_q;
  logic       old_negative0_q;
  logic       old_negative1_q;

  always_ff @(posedge clk) begin
    old_magnitude0_q <= old_magnitude0;
    old_magnitude1_q <= old_magnitude1;
    old_negative0_q  <= old_negative0;
    old_negative1_q  <= old_negative1;
  end

  // ===========================================================================
  // Stage 2: L - R_old
  // ===========================================================================
  logic [8:0] difference0;
  logic [8:0] difference1;
  logic       update1;

  assign difference0 = variable_difference(app0, old_magnitude0_q, old_negative0_q);
  assign difference1 = variable_difference(app1, old_magnitude1_q, old_negative1_q);
  assign update1     = s2_update & s2_weight2;

  // Outside scan 1, and for the missing second edge of a weight-1 slot, the
  // registers take the neutral difference +255 so that stage 3 leaves T unchanged.
  logic [8:0] difference0_q;
  logic [8:0] difference1_q;
  logic       hard0_q;
  logic       hard1_q;

  always_ff @(posedge clk) begin
    difference0_q <= {difference0[8] & s2_update, difference0[7:0] | {8{~s2_update}}};
    hard0_q       <= app0[7] & s2_update;
    difference1_q <= {difference1[8] & update1, difference1[7:0] | {8{~update1}}};
    hard1_q       <= app1[7] & update1;
  end

  assign edge_signs = {difference1_q[8], difference0_q[8]};

  // ===========================================================================
  // Stage 3: Q magnitudes and the two-edge minimum update in edge order
  // ===========================================================================
  logic [4:0] q_magnitude0;
  logic [4:0] q_magnitude1;
  logic [4:0] s3_edge1;
  logic       second_first;
  logic       edge0_below0;
  logic       edge1_below0;
  logic       edge0_below1;
  logic       edge1_below1;
  logic [4:0] low_value;
  logic [4:0] low_edge;
  logic [4:0] high_value;
  logic       low_below0;
  logic       low_below1;
  logic       high_below0;
  logic [4:0] next_minimum0;
  logic [4:0] next_minimum1;
  logic [4:0] next_index;

  assign q_magnitude0 = clipped_magnitude(difference0_q);
  assign q_magnitude1 = clipped_magnitude(difference1_q);
  assign s3_edge1     = {s3_edge[4:1], 1'b1};

  // On a tie the earlier edge counts as the smaller one.
  assign second_first = q_magnitude1 < q_magnitude0;
  assign edge0_below0 = q_magnitude0 < minimum0_q;
  assign edge1_below0 = q_magnitude1 < minimum0_q;
  assign edge0_below1 = q_magnitude0 < minimum1_q;
  assign edge1_below1 = q_magnitude1 < minimum1_q;

  assign low_value   = second_first ? q_magnitude1 : q_magnitude0;
  assign low_edge    = second_first ? s3_edge1 : s3_edge;
  assign high_value  = second_first ? q_magnitude0 : q_magnitude1;
  assign low_below0  = second_first ? edge1_below0 : edge0_below0;
  assign low_below1  = second_first ? edge1_below1 : edge0_below1;
  assign high_below0 = second_first ? edge0_below0 : edge1_below0;

  always_comb begin
    if (low_below0) begin
      next_minimum0 = low_value;
      next_index    = low_edge;
      next_minimum1 = high_below0 ? high_value : minimum0_q;
    end else begin
      next_minimum0 = minimum0_q;
      next_index    = index_q;
      next_minimum1 = low_below1 ? low_value : minimum1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state_init) begin
      minimum0_q <= MINIMUM_INIT;
      minimum1_q <= MINIMUM_INIT;
      index_q    <= 5'd0;
      sign_q     <= 1'b0;
      parity_q   <= 1'b0;
    end else begin
      minimum0_q <= next_minimum0;
      minimum1_q <= next_minimum1;
      index_q    <= next_index;
      sign_q     <= sign_q ^ difference0_q[8] ^ difference1_q[8];
      parity_q   <= parity_q ^ hard0_q ^ hard1_q;
    end
  end

endmodule
