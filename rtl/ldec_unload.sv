// -----------------------------------------------------------------------------
// ldec_unload.sv
// Final syndrome pass and unload of a finished row
// -----------------------------------------------------------------------------

module ldec_unload
  import ldec_code_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // slot manager
  input  logic        start,
  input  logic [15:0] row_tag,
  output logic        idle,
  output logic        row_sent,

  // APP read of the finished slot
  output logic        read_enable,
  output logic        read_next,
  output logic [5:0]  read_address,
  input  logic [31:0] read_hard,
  input  logic [31:0] read_weak,

  // ul_ port
  input  logic        ul_grant,
  input  logic        ul_ready,
  output logic        ul_req,
  output logic        ul_valid,
  output logic        ul_pass,
  output logic        ul_last,
  output logic [31:0] ul_data,
  output logic [3:0]  ul_side,
  output logic [15:0] ul_tag
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    SYNDROME = 2'd1,
    CHECK    = 2'd2,
    SEND     = 2'd3
  } state_t;

  state_t      state_q;
  logic [5:0]  column_q;
  logic        reads_done_q;
  logic        syndrome_read;
  logic        send_read;

  // ===========================================================================
  // Syndrome pass
  // ===========================================================================
  // A column is read every other cycle. The two shifts of its weight-2
  // circulant go to separate cycles, each paired with one weight-1 circulant,
  // so that no layer takes two terms in one cycle.
  logic        half_q;
  logic        read1_q;
  logic        last1_q;
  logic [5:0]  column1_q;
  logic        first_half_q;
  logic        second_half_q;
  logic        last2_q;
  logic        last3_q;
  logic        done_q;
  logic [31:0] hard_q;
  logic [31:0] parity_q [0:7];

  assign syndrome_read = (state_q == SYNDROME) & ~half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_q        <= 1'b0;
      read1_q       <= 1'b0;
      last1_q       <= 1'b0;
      first_half_q  <= 1'b0;
      second_half_q <= 1'b0;
      last2_q       <= 1'b0;
      last3_q       <= 1'b0;
      done_q        <= 1'b0;
    end else begin
      half_q        <= (state_q == SYNDROME) & ~half_q;
      read1_q       <= syndrome_read;
      last1_q       <= syndrome_read & (column_q == 6'd63);
      first_half_q  <= read1_q;
      second_half_q <= first_half_q;
      last2_q       <= last1_q;
      last3_q       <= last2_q;
      done_q        <= last3_q;
    end
  end

  // circulants of the column: the weight-2 one, then the two weight-1 ones
  logic [30:0] entry;
  logic [1:0]  heavy;
  logic [2:0]  heavy_layer_q;
  logic [4:0]  heavy_shift0_q;
  logic [4:0]  heavy_shift1_q;
  logic [2:0]  light_layer1_q;
  logic [4:0]  light_shift1_q;
  logic [2:0]  light_layer2_q;
  logic [4:0]  light_shift2_q;

  assign entry = column_entry(column1_q);
  assign heavy = entry[6:5];

  always_ff @(posedge clk) begin
    column1_q <= column_q;
  end

  // The read data is taken in the cycle after the read and held for two cycles.
  logic column_clk;

  ldec_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (read1_q),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    hard_q         <= read_hard;
    heavy_shift1_q <= entry[4:0];
    case (heavy)
      2'd0: begin
        heavy_layer_q  <= entry[30:28];
        heavy_shift0_q <= entry[27:23];
      end
      2'd1: begin
        heavy_layer_q  <= entry[22:20];
        heavy_shift0_q <= entry[19:15];
      end
      default: begin
        heavy_layer_q  <= entry[14:12];
        heavy_shift0_q <= entry[11:7];
      end
    endcase
    light_layer1_q <= (heavy == 2'd0) ? entry[22:20] : entry[30:28];
    light_shift1_q <= (heavy == 2'd0) ? entry[19:15] : entry[27:23];
    light_layer2_q <= (heavy == 2'd2) ? entry[22:20] : entry[14:12];
    light_shift2_q <= (heavy == 2'd2) ? entry[19:15] : entry[11:7];
  end

  logic [2:0]  light_layer;
  logic [4:0]  heavy_shift;
  logic [4:0]  light_shift;
  logic [31:0] rotated_heavy;
  logic [31:0] rotated_light;

  assign heavy_shift = second_half_q ? heavy_shift1_q : heavy_shift0_q;
  assign light_layer = second_half_q ? light_layer2_q : light_layer1_q;
  assign light_shift = second_half_q ? light_shift2_q : light_shift1_q;

  ldec_permuter #(.WIDTH(1)) u_rotate_heavy (
    .data_in  (hard_q),
    .amount   (heavy_shift),
    .data_out (rotated_heavy)
  );

  ldec_permuter #(.WIDTH(1)) u_rotate_light (
    .data_in  (hard_q),
    .amount   (light_shift),
    .data_out (rotated_light)
  );

  // check row parities per layer
  logic         accumulate;
  logic [255:0] parity_flat;

  assign accumulate = first_half_q | second_half_q;

  for (genvar layer = 0; layer < 8; layer++) begin : g_layer
    logic heavy_hit;
    logic light_hit;

    assign heavy_hit = accumulate & (heavy_layer_q == 3'(layer));
    assign light_hit = accumulate & (light_layer == 3'(layer));

    always_ff @(posedge clk) begin
      parity_q[layer] <= (parity_q[layer] ^ ((rotated_heavy & {32{heavy_hit}}) | (rotated_light & {32{light_hit}})))
                       & {32{~start}};
    end

    assign parity_flat[32*layer +: 32] = parity_q[layer];
  end

  // ===========================================================================
  // Beat queue
  // ===========================================================================
  // Three beats are read ahead so that a granted row leaves at one beat per cycle.
  // A beat on the port in this cycle leaves the queue at the end of the cycle.
  logic [35:0] queue [0:2];
  logic [1:0]  write_pointer_q;
  logic [1:0]  read_pointer_q;
  logic [1:0]  count_q;
  logic        inflight_q;
  logic [5:0]  beat_q;
  logic [1:0]  head_pointer;
  logic [35:0] head;
  logic [2:0]  space_used;
  logic        available;
  logic        send;
  logic [3:0]  read_side;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign space_used = {1'b0, count_q} + {2'b00, inflight_q} - {2'b00, ul_valid};
  assign send_read  = (state_q == SEND) & ~reads_done_q & (space_used <= 3'd2);

  assign head_pointer = ul_valid ? next_pointer(read_pointer_q) : read_pointer_q;
  assign head         = queue[head_pointer];
  assign available    = (count_q > {1'b0, ul_valid});

  // ul_grant and ul_ready of this cycle decide the beat of the next one.
  assign send = ul_grant & ul_ready & ul_req & available;

  for (genvar index = 0; index < 4; index++) begin : g_side
    assign read_side[index] = |read_weak[8*index +: 8];
  end

  for (genvar index = 0; index < 3; index++) begin : g_queue
    logic        word_clk;
    logic [35:0] word_q;

    ldec_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (inflight_q & (write_pointer_q == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {read_side, read_hard};
    end

    assign queue[index] = word_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      count_q         <= 2'd0;
      inflight_q      <= 1'b0;
      beat_q          <= 6'd0;
    end else begin
      inflight_q <= send_read;
      count_q    <= count_q + {1'b0, inflight_q} - {1'b0, ul_valid};
      if (inflight_q) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (ul_valid) begin
        read_pointer_q <= next_pointer(read_pointer_q);
        beat_q         <= beat_q + 6'd1;
      end
    end
  end

  // ===========================================================================
  // Row state
  // ===========================================================================
  assign read_enable  = syndrome_read | send_read;

  // A superset of the next cycle's reads, for the APP clock gates: it leaves out
  // the queue's space, which depends on ul_grant and ul_ready.
  assign read_next = ((state_q == IDLE) & start)
                   | ((state_q == SYNDROME) & ~syndrome_read)
                   | ((state_q == CHECK) & done_q)
                   | ((state_q == SEND) & ~reads_done_q);
  assign read_address = column_q;
  assign idle         = (state_q == IDLE);
  assign row_sent     = ul_valid & ul_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q      <= IDLE;
      column_q     <= 6'd0;
      reads_done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q  <= SYNDROME;
            column_q <= 6'd0;
          end
        end
        SYNDROME: begin
          if (syndrome_read) begin
            column_q <= column_q + 6'd1;
            if (column_q == 6'd63) begin
              state_q <= CHECK;
            end
          end
        end
        CHECK: begin
          reads_done_q <= 1'b0;
          if (done_q) begin
            state_q <= SEND;
          end
        end
        default: begin
          if (send_read) begin
            column_q     <= column_q + 6'd1;
            reads_done_q <= (column_q == 6'd63);
          end
          if (row_sent) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // ul_ outputs
  // ===========================================================================
  // Pass and tag show while ul_req is high; data and side bits only with ul_valid.
  logic        ul_req_q;
  logic        ul_valid_q;
  logic        ul_pass_q;
  logic        ul_last_q;
  logic [31:0] ul_data_q;
  logic [3:0]  ul_side_q;
  logic [15:0] ul_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ul_req_q   <= 1'b0;
      ul_valid_q <= 1'b0;
      ul_pass_q  <= 1'b0;
      ul_last_q  <= 1'b0;
      ul_data_q  <= 32'd0;
      ul_side_q  <= 4'd0;
      ul_tag_q   <= 16'd0;
    end else begin
      ul_valid_q <= send;
      ul_last_q  <= send & ((beat_q + {5'd0, ul_valid}) == 6'd63);
      ul_data_q  <= send ? head[31:0] : 32'd0;
      ul_side_q  <= send ? head[35:32] : 4'd0;
      if (done_q) begin
        ul_req_q  <= 1'b1;
        ul_pass_q <= ~|parity_flat;
        ul_tag_q  <= row_tag;
      end
      if (row_sent) begin
        ul_req_q  <= 1'b0;
        ul_pass_q <= 1'b0;
        ul_tag_q  <= 16'd0;
      end
    end
  end

  assign ul_req   = ul_req_q;
  assign ul_valid = ul_valid_q;
  assign ul_pass  = ul_pass_q;
  assign ul_last  = ul_last_q;
  assign ul_data  = ul_data_q;
  assign ul_side  = ul_side_q;
  assign ul_tag   = ul_tag_q;

endmodule
