// -----------------------------------------------------------------------------
// ldec_eng_ctrl.sv
// Slot roles, layer sequencer and memory control
// -----------------------------------------------------------------------------

module ldec_eng_ctrl
  import ldec_code_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // configuration ports, registered
  input  logic [3:0]  cfg_max_iter,
  input  logic        cfg_early_stop,
  input  logic [5:0]  cfg_threshold,
  output logic [5:0]  threshold,

  // load unit
  input  logic [15:0] load_tag,
  input  logic        row_started,
  input  logic        row_loaded,
  output logic        load_accept,

  // unload unit
  input  logic        unload_idle,
  input  logic        row_sent,
  output logic        unload_start,
  output logic [15:0] unload_tag,

  // slot roles
  output logic [1:0]  load_slot,
  output logic [1:0]  decode_slot,
  output logic [1:0]  unload_slot,
  output logic [3:0]  load_role,
  output logic [3:0]  decode_role,
  output logic [3:0]  load_role_next,
  output logic        ld_credit,
  output logic        st_busy,
  output logic        datapath_enable,

  // APP memory of the decoding slot
  output logic        app_enable,
  output logic        app_write,
  output logic [5:0]  app_address,
  output logic        app_next,

  // V2C memory
  output logic        v2c_enable,
  output logic        v2c_write,
  output logic [5:0]  v2c_address,
  output logic        v2c_next,

  // minima memory
  output logic        minima_enable,
  output logic        minima_write,
  output logic [5:0]  minima_address,
  output logic        field_select,
  output logic        old_load,
  output logic        minima_next,

  // sign memories
  output logic [1:0]  sign_read_enable,
  output logic [6:0]  sign_read_address,
  output logic        sign_read_swap,
  output logic [1:0]  sign_write_enable,
  output logic [6:0]  sign_write_address,
  output logic [1:0]  sign_write_half,
  output logic        sign_write_pair,
  output logic [1:0]  sign_read_next,
  output logic [1:0]  sign_write_next,

  // check node slices and permuters
  output logic        state_init,
  output logic [3:0]  read_select,
  output logic [4:0]  s1_edge,
  output logic        s1_weight2,
  output logic        s1_first,
  output logic        s1_scan2,
  output logic        s2_update,
  output logic        s2_weight2,
  output logic [4:0]  rotate_a,
  output logic [4:0]  rotate_b,
  output logic [4:0]  s3_edge,

  // stop decision inputs
  input  logic [31:0] check_parity,
  input  logic        app_changed
);

  // steps of a 54-cycle layer, counted at stage 0
  localparam logic [5:0] SCAN1_LAST      = 6'd23;
  localparam logic [5:0] SCAN2_FIRST     = 6'd26;
  localparam logic [5:0] SCAN2_LAST      = 6'd49;
  localparam logic [5:0] LAST_STEP       = 6'd53;
  localparam logic [5:0] INIT_STEP       = 6'd1;
  localparam logic [5:0] PARITY_STEP     = 6'd27;
  localparam logic [5:0] MINIMA_WRITE    = 6'd27;
  localparam logic [5:0] MINIMA_READ     = 6'd50;
  localparam logic [5:0] MINIMA_WORDS    = 6'd2;
  localparam logic [7:0] LAYER_SLOTS     = 8'd24;
  localparam logic [3:0] ITERATION_LIMIT = 4'd8;

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    LOADING   = 3'd1,
    WAITING   = 3'd2,
    DECODING  = 3'd3,
    FINISHED  = 3'd4,
    UNLOADING = 3'd5
  } slot_state_t;

  logic running_q;
  logic decode_start;
  logic finish;

  // ===========================================================================
  // Slot roles
  // ===========================================================================
  // Rows move through the four slots in ring order, so one pointer per role
  // names its slot.
  slot_state_t slot_q [0:3];
  logic [15:0] row_tag [0:3];
  logic [1:0]  load_slot_q;
  logic [1:0]  decode_slot_q;
  logic [1:0]  unload_slot_q;
  logic [2:0]  credits_q;
  logic        ld_credit_q;
  logic        st_busy_q;
  logic        any_busy;

  assign load_accept  = (slot_q[load_slot_q] == FREE) | (slot_q[load_slot_q] == LOADING);
  assign decode_start = ~running_q & (slot_q[decode_slot_q] == WAITING);
  assign unload_start = unload_idle & (slot_q[unload_slot_q] == FINISHED);

  // The next state also gives the APP clock gates their load role a cycle ahead.
  slot_state_t slot_next [0:3];
  logic [1:0]  load_slot_next;
  logic [1:0]  decode_slot_next;
  logic [1:0]  unload_slot_next;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_next[slot] = slot_q[slot];
    end
    load_slot_next   = load_slot_q;
    decode_slot_next = decode_slot_q;
    unload_slot_next = unload_slot_q;
    if (reset) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_next[slot] = FREE;
      end
      load_slot_next   = 2'd0;
      decode_slot_next = 2'd0;
      unload_slot_next = 2'd0;
    end else begin
      if (row_started) begin
        slot_next[load_slot_q] = LOADING;
      end
      if (row_loaded) begin
        slot_next[load_slot_q] = WAITING;
        load_slot_next         = load_slot_q + 2'd1;
      end
      if (decode_start) begin
        slot_next[decode_slot_q] = DECODING;
      end
      if (finish) begin
        slot_next[decode_slot_q] = FINISHED;
        decode_slot_next         = decode_slot_q + 2'd1;
      end
      if (unload_start) begin
        slot_next[unload_slot_q] = UNLOADING;
      end
      if (row_sent) begin
        slot_next[unload_slot_q] = FREE;
        unload_slot_next         = unload_slot_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_q[slot] <= slot_next[slot];
    end
    load_slot_q   <= load_slot_next;
    decode_slot_q <= decode_slot_next;
    unload_slot_q <= unload_slot_next;
  end

  // row tags, one gated bank a slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_tag
    logic tag_clk;

    ldec_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (row_started & (load_slot_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [15:0] tag_q;

    always_ff @(posedge tag_clk) begin
      tag_q <= load_tag;
    end

    assign row_tag[slot] = tag_q;
  end

  always_comb begin
    any_busy = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      any_busy = any_busy | (slot_q[slot] != FREE);
    end
  end

  // one credit per free slot after reset, then one per freed slot
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q   <= 3'd4;
      ld_credit_q <= 1'b0;
      st_busy_q   <= 1'b0;
    end else begin
      credits_q   <= credits_q - {2'd0, (credits_q != 3'd0)} + {2'd0, row_sent};
      ld_credit_q <= (credits_q != 3'd0);
      st_busy_q   <= any_busy;
    end
  end

  // Exclusive per-slot roles select the APP write data.
  for (genvar slot = 0; slot < 4; slot++) begin : g_role
    assign load_role[slot]   = (load_slot_q == 2'(slot)) & ((slot_q[slot] == FREE) | (slot_q[slot] == LOADING));
    assign decode_role[slot] = (slot_q[slot] == DECODING);
    assign load_role_next[slot] = (load_slot_next == 2'(slot))
                                & ((slot_next[slot] == FREE) | (slot_next[slot] == LOADING));
  end

  assign load_slot   = load_slot_q;
  assign decode_slot = decode_slot_q;
  assign unload_slot = unload_slot_q;
  assign unload_tag  = row_tag[unload_slot_q];
  assign ld_credit   = ld_credit_q;
  assign st_busy     = st_busy_q;

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  // The sequencer runs one cycle ahead of stage 0: it looks up the slot entry
  // of a step, and that step's stage 0 acts from the registers in the next cycle.
  logic [5:0] step_q;
  logic [2:0] layer_q;
  logic [3:0] iteration_q;
  logic [7:0] table_index_q;
  logic [7:0] next_table_index;
  logic [3:0] iteration_limit_q;
  logic       early_stop_q;
  logic [5:0] threshold_q;
  logic       last_step;

  assign last_step = (step_q == LAST_STEP);

  // slot table index: scan 1 slots, back to the layer's first slot, scan 2 slots
  always_comb begin
    if ((step_q < SCAN1_LAST) || ((step_q >= SCAN2_FIRST) && (step_q < SCAN2_LAST))) begin
      next_table_index = table_index_q + 8'd1;
    end else if (step_q == SCAN1_LAST) begin
      next_table_index = table_index_q + 8'd1 - LAYER_SLOTS;
    end else if (step_q == SCAN2_LAST) begin
      next_table_index = (layer_q == 3'd7) ? 8'd0 : table_index_q + 8'd1;
    end else begin
      next_table_index = table_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running_q <= 1'b0;
    end else if (finish) begin
      running_q <= 1'b0;
    end else if (decode_start) begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      step_q            <= 6'd0;
      layer_q           <= 3'd0;
      iteration_q       <= 4'd0;
      table_index_q     <= 8'd0;
      iteration_limit_q <= ((cfg_max_iter == 4'd0) || (cfg_max_iter > ITERATION_LIMIT)) ? ITERATION_LIMIT : cfg_max_iter;
      early_stop_q      <= cfg_early_stop;
      threshold_q       <= cfg_threshold;
    end else if (running_q) begin
      step_q        <= last_step ? 6'd0 : step_q + 6'd1;
      table_index_q <= next_table_index;
      if (last_step) begin
        layer_q <= layer_q + 3'd1;
        if (layer_q == 3'd7) begin
          iteration_q <= iteration_q + 4'd1;
        end
      end
    end
  end

  assign threshold       = threshold_q;
  assign datapath_enable = running_q;

  // ===========================================================================
  // Stage 0: slot entry, APP read, sign reads, layer events
  // ===========================================================================
  logic        s0_valid_q;
  logic [5:0]  s0_step_q;
  logic [2:0]  s0_layer_q;
  logic [3:0]  s0_iteration_q;
  logic [4:0]  s0_slot_q;
  logic        s0_scan1_q;
  logic        s0_scan2_q;
  logic [16:0] s0_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= running_q & ~finish;
    end
  end

  always_ff @(posedge clk) begin
    s0_step_q      <= step_q;
    s0_layer_q     <= layer_q;
    s0_iteration_q <= iteration_q;
    s0_entry_q     <= slot_entry(table_index_q);
    s0_scan1_q     <= (step_q <= SCAN1_LAST);
    s0_scan2_q     <= (step_q >= SCAN2_FIRST) && (step_q <= SCAN2_LAST);
    s0_slot_q      <= (step_q >= SCAN2_FIRST) ? 5'(step_q - SCAN2_FIRST) : step_q[4:0];
  end

  logic       s0_weight2;
  logic [5:0] s0_column;
  logic [4:0] s0_edge;
  logic       s0_first;
  logic       s0_scan1;
  logic       s0_scan2;
  logic       old_sign_read;
  logic       new_sign_read;
  logic       minima_write_event;
  logic       minima_read_event;
  logic       minima_word;
  logic [2:0] minima_layer;
  logic       parity_collect;
  logic       decision;

  assign s0_weight2 = s0_entry_q[16];
  assign s0_column  = s0_entry_q[15:10];
  assign s0_first   = (s0_iteration_q == 4'd0);
  assign s0_scan1   = s0_valid_q & s0_scan1_q;
  assign s0_scan2   = s0_valid_q & s0_scan2_q;

  // edge 2k of weight-2 slot k, edge k + 8 of weight-1 slot k
  assign s0_edge = s0_weight2 ? {s0_slot_q[3:0], 1'b0} : s0_slot_q + 5'd8;

  // old signs from the other memory, from iteration 1 on
  assign old_sign_read        = (s0_scan1 | s0_scan2) & ~s0_first;
  assign new_sign_read        = s0_scan2;
  assign sign_read_enable[0]  = s0_iteration_q[0] ? old_sign_read : new_sign_read;
  assign sign_read_enable[1]  = s0_iteration_q[0] ? new_sign_read : old_sign_read;
  assign sign_read_address    = {s0_layer_q, s0_edge[4:1]};

  // the final T of the layer, then the old state of the next layer
  assign minima_write_event = s0_valid_q & (s0_step_q >= MINIMA_WRITE) & (s0_step_q < MINIMA_WRITE + MINIMA_WORDS);
  assign minima_read_event  = s0_valid_q & (s0_step_q >= MINIMA_READ) & (s0_step_q < MINIMA_READ + MINIMA_WORDS)
                            & (~s0_first | (s0_layer_q == 3'd7));
  assign minima_word        = s0_step_q[0];   // word 0 at even steps, read first
  assign minima_layer       = minima_write_event ? s0_layer_q : s0_layer_q + 3'd1;
  assign minima_enable      = minima_write_event | minima_read_event;
  assign minima_write       = minima_write_event;
  assign minima_address     = {2'd0, minima_layer, minima_word};
  assign field_select       = minima_word;

  assign state_init     = s0_valid_q & (s0_step_q == INIT_STEP);
  assign parity_collect = s0_valid_q & (s0_step_q == PARITY_STEP);

  // speculative first step of the next iteration
  assign decision = s0_valid_q & (s0_step_q == 6'd0) & (s0_layer_q == 3'd0) & ~s0_first;

  // ===========================================================================
  // Stages 1 to 4
  // ===========================================================================
  logic       s1_scan1_q;
  logic       s1_scan2_q;
  logic       old_load_q;
  logic [4:0] s1_slot_q;
  logic [4:0] s1_edge_q;
  logic       s1_weight2_q;
  logic       s1_first_q;
  logic       s1_parity_q;
  logic [2:0] s1_layer_q;
  logic [5:0] s1_column_q;
  logic [4:0] s1_shift0_q;
  logic [4:0] s1_shift1_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_scan1_q <= 1'b0;
      s1_scan2_q <= 1'b0;
      old_load_q <= 1'b0;
    end else begin
      s1_scan1_q <= s0_scan1 & ~finish;
      s1_scan2_q <= s0_scan2;
      old_load_q <= minima_read_event;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot_q    <= s0_slot_q;
    s1_edge_q    <= s0_edge;
    s1_weight2_q <= s0_weight2;
    s1_first_q   <= s0_first;
    s1_parity_q  <= s0_iteration_q[0];
    s1_layer_q   <= s0_layer_q;
    s1_column_q  <= s0_column;
    s1_shift0_q  <= s0_entry_q[9:5];
    s1_shift1_q  <= s0_entry_q[4:0];
  end

  logic       s2_scan1_q;
  logic       s2_scan2_q;
  logic [4:0] s2_slot_q;
  logic [4:0] s2_edge_q;
  logic       s2_weight2_q;
  logic       s2_parity_q;
  logic [2:0] s2_layer_q;
  logic [5:0] s2_column_q;
  logic [4:0] rotate_a_q;
  logic [4:0] rotate_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_scan1_q <= 1'b0;
      s2_scan2_q <= 1'b0;
    end else begin
      s2_scan1_q <= s1_scan1_q;
      s2_scan2_q <= s1_scan2_q;
    end
  end

  // scan 2 rotates back by the same shifts
  always_ff @(posedge clk) begin
    s2_slot_q    <= s1_slot_q;
    s2_edge_q    <= s1_edge_q;
    s2_weight2_q <= s1_weight2_q;
    s2_parity_q  <= s1_parity_q;
    s2_layer_q   <= s1_layer_q;
    s2_column_q  <= s1_column_q;
    rotate_a_q   <= s1_scan2_q ? 5'd0 - s1_shift0_q : s1_shift0_q;
    rotate_b_q   <= s1_scan2_q ? 5'd0 - s1_shift1_q : s1_shift1_q;
  end

  logic       s3_scan1_q;
  logic       s3_scan2_q;
  logic [4:0] s3_edge_q;
  logic       s3_weight2_q;
  logic       s3_parity_q;
  logic [2:0] s3_layer_q;
  logic [5:0] s3_column_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_scan1_q <= 1'b0;
      s3_scan2_q <= 1'b0;
    end else begin
      s3_scan1_q <= s2_scan1_q;
      s3_scan2_q <= s2_scan2_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_edge_q    <= s2_edge_q;
    s3_weight2_q <= s2_weight2_q;
    s3_parity_q  <= s2_parity_q;
    s3_layer_q   <= s2_layer_q;
    s3_column_q  <= s2_column_q;
  end

  logic       s4_scan2_q;
  logic [5:0] s4_column_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_scan2_q <= 1'b0;
    end else begin
      s4_scan2_q <= s3_scan2_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_column_q <= s3_column_q;
  end

  // APP: scan 1 reads in stage 0, scan 2 writes in stage 4
  assign app_enable  = s0_scan1 | s4_scan2_q;
  assign app_write   = s4_scan2_q;
  assign app_address = s4_scan2_q ? s4_column_q : s0_column;

  // V2C: scan 1 writes and scan 2 reads in stage 2, at the slot number
  assign v2c_enable  = s2_scan1_q | s2_scan2_q;
  assign v2c_write   = s2_scan1_q;
  assign v2c_address = {1'b0, s2_slot_q};

  // new signs of scan 1 in stage 3; a weight-1 slot writes one half
  assign sign_write_enable[0] = s3_scan1_q & ~s3_parity_q;
  assign sign_write_enable[1] = s3_scan1_q & s3_parity_q;
  assign sign_write_address   = {s3_layer_q, s3_edge_q[4:1]};
  assign sign_write_half      = {s3_weight2_q | s3_edge_q[0], s3_weight2_q | ~s3_edge_q[0]};
  assign sign_write_pair      = s3_weight2_q;
  assign sign_read_swap       = s1_parity_q;

  // ===========================================================================
  // SRAM clock enables, a cycle ahead
  // ===========================================================================
  // Each SRAM wrapper registers these beside its clock gate. They come from the
  // sequencer a stage early and leave out finish, so they may open a gate for one
  // idle cycle at the end of a row but never miss an access.
  logic scan1_next;
  logic scan2_next;
  logic old_sign_next;

  assign scan1_next    = running_q & (step_q <= SCAN1_LAST);
  assign scan2_next    = running_q & (step_q >= SCAN2_FIRST) & (step_q <= SCAN2_LAST);
  assign old_sign_next = (scan1_next | scan2_next) & (iteration_q != 4'd0);

  assign app_next           = scan1_next | s3_scan2_q;
  assign v2c_next           = s1_scan1_q | s1_scan2_q;
  assign minima_next        = running_q
                            & (((step_q >= MINIMA_WRITE) & (step_q < MINIMA_WRITE + MINIMA_WORDS))
                             | ((step_q >= MINIMA_READ) & (step_q < MINIMA_READ + MINIMA_WORDS)
                              & ((iteration_q != 4'd0) | (layer_q == 3'd7))));
  assign sign_read_next[0]  = iteration_q[0] ? old_sign_next : scan2_next;
  assign sign_read_next[1]  = iteration_q[0] ? scan2_next : old_sign_next;
  assign sign_write_next[0] = s2_scan1_q & ~s2_parity_q;
  assign sign_write_next[1] = s2_scan1_q & s2_parity_q;

  // one-hot APP read select of stage 1
  for (genvar slot = 0; slot < 4; slot++) begin : g_read_select
    assign read_select[slot] = s1_scan1_q & (decode_slot_q == 2'(slot));
  end

  assign old_load   = old_load_q;
  assign s1_edge    = s1_edge_q;
  assign s1_weight2 = s1_weight2_q;
  assign s1_first   = s1_first_q;
  assign s1_scan2   = s1_scan2_q;
  assign s2_update  = s2_scan1_q;
  assign s2_weight2 = s2_weight2_q;
  assign rotate_a   = rotate_a_q;
  assign rotate_b   = rotate_b_q;
  assign s3_edge    = s3_edge_q;

  // ===========================================================================
  // Stop decision
  // ===========================================================================
  logic parity_fail_q;
  logic change_fail_q;

  always_ff @(posedge clk) begin
    if (decode_start | decision) begin
      parity_fail_q <= 1'b0;
      change_fail_q <= 1'b0;
    end else begin
      if (parity_collect & (|check_parity)) begin
        parity_fail_q <= 1'b1;
      end
      if (s4_scan2_q & app_changed) begin
        change_fail_q <= 1'b1;
      end
    end
  end

  assign finish = decision
                & ((s0_iteration_q == iteration_limit_q) | (early_stop_q & ~parity_fail_q & ~change_fail_q));

endmodule
