// -----------------------------------------------------------------------------
// ldec_engine.sv
// Layered min-sum row decoder engine partition
// -----------------------------------------------------------------------------

module ldec_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // load
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic [223:0] ld_llr,
  input  logic [15:0]  ld_tag,
  output logic         ld_credit,

  // unload
  output logic         ul_req,
  output logic         ul_valid,
  output logic         ul_pass,
  output logic         ul_last,
  input  logic         ul_grant,
  input  logic         ul_ready,
  output logic [31:0]  ul_data,
  output logic [3:0]   ul_side,
  output logic [15:0]  ul_tag,

  // configuration and status
  input  logic [3:0]   cfg_max_iter,
  input  logic         cfg_early_stop,
  input  logic [5:0]   cfg_threshold,
  output logic         st_busy
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ===========================================================================
  // Port registers
  // ===========================================================================
  // ul_grant and ul_ready are taken by the unload's output registers through
  // one gate, because a beat may follow them by one cycle only.
  logic         reset_q;
  logic         ld_valid_q;
  logic         ld_first_q;
  logic [223:0] ld_llr_q;
  logic [15:0]  ld_tag_q;
  logic [3:0]   cfg_max_iter_q;
  logic         cfg_early_stop_q;
  logic [5:0]   cfg_threshold_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ld_valid_q <= 1'b0;
      ld_first_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ld_first_q <= ld_first;
    end
  end

  always_ff @(posedge clk) begin
    ld_llr_q         <= ld_llr;
    ld_tag_q         <= ld_tag;
    cfg_max_iter_q   <= cfg_max_iter;
    cfg_early_stop_q <= cfg_early_stop;
    cfg_threshold_q  <= cfg_threshold;
  end

  // ===========================================================================
  // Control
  // ===========================================================================
  logic        load_accept;
  logic        row_started;
  logic        row_loaded;
  logic        unload_idle;
  logic        unload_start;
  logic        row_sent;
  logic [15:0] unload_tag;
  logic [1:0]  load_slot;
  logic [1:0]  decode_slot;
  logic [1:0]  unload_slot;
  logic [3:0]  load_role;
  logic [3:0]  decode_role;
  logic        datapath_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  threshold;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        decode_app_enable;
  logic        decode_app_write;
  logic [5:0]  decode_app_address;
  logic        v2c_enable;
  logic        v2c_write;
  logic [5:0]  v2c_address;
  logic        minima_enable;
  logic        minima_write;
  logic [5:0]  minima_address;
  logic        field_select;
  logic        old_load;
  logic [1:0]  sign_read_enable;
  logic [6:0]  sign_read_address;
  logic        sign_read_swap;
  logic [1:0]  sign_write_enable;
  logic [6:0]  sign_write_address;
  logic [1:0]  sign_write_half;
  logic        sign_write_pair;
  logic [3:0]  load_role_next;
  logic        decode_app_next;
  logic        v2c_next;
  logic        minima_next;
  logic [1:0]  sign_read_next;
  logic [1:0]  sign_write_next;

  logic        state_init;
  logic [3:0]  read_select;
  logic [4:0]  s1_edge;
  logic        s1_weight2;
  logic        s1_first;
  logic        s1_scan2;
  logic        s2_update;
  logic        s2_weight2;
  logic [4:0]  rotate_a;
  logic [4:0]  rotate_b;
  logic [4:0]  s3_edge;
  logic [31:0] check_parity;
  logic        app_changed;

  ldec_eng_ctrl u_ctrl (
    .clk                (clk),
    .reset              (reset_q),
    .scan_en            (scan_en),
    .cfg_max_iter       (cfg_max_iter_q),
    .cfg_early_stop     (cfg_early_stop_q),
    .cfg_threshold      (cfg_threshold_q),
    .threshold          (threshold),
    .load_tag           (ld_tag_q),
    .row_started        (row_started),
    .row_loaded         (row_loaded),
    .load_accept        (load_accept),
    .unload_idle        (unload_idle),
    .row_sent           (row_sent),
    .unload_start       (unload_start),
    .unload_tag         (unload_tag),
    .load_slot          (load_slot),
    .decode_slot        (decode_slot),
    .unload_slot        (unload_slot),
    .load_role          (load_role),
    .decode_role        (decode_role),
    .load_role_next     (load_role_next),
    .ld_credit          (ld_credit),
    .st_busy            (st_busy),
    .datapath_enable    (datapath_enable),
    .app_enable         (decode_app_enable),
    .app_write          (decode_app_write),
    .app_address        (decode_app_address),
    .app_next           (decode_app_next),
    .v2c_enable         (v2c_enable),
    .v2c_write          (v2c_write),
    .v2c_address        (v2c_address),
    .v2c_next           (v2c_next),
    .minima_enable      (minima_enable),
    .minima_write       (minima_write),
    .minima_address     (minima_address),
    .field_select       (field_select),
    .old_load           (old_load),
    .minima_next        (minima_next),
    .sign_read_enable   (sign_read_enable),
    .sign_read_address  (sign_read_address),
    .sign_read_swap     (sign_read_swap),
    .sign_write_enable  (sign_write_enable),
    .sign_write_address (sign_write_address),
    .sign_write_half    (sign_write_half),
    .sign_write_pair    (sign_write_pair),
    .sign_read_next     (sign_read_next),
    .sign_write_next    (sign_write_next),
    .state_init         (state_init),
    .read_select        (read_select),
    .s1_edge            (s1_edge),
    .s1_weight2         (s1_weight2),
    .s1_first           (s1_first),
    .s1_scan2           (s1_scan2),
    .s2_update          (s2_update),
    .s2_weight2         (s2_weight2),
    .rotate_a           (rotate_a),
    .rotate_b           (rotate_b),
    .s3_edge            (s3_edge),
    .check_parity       (check_parity),
    .app_changed        (app_changed)
  );

  // datapath clock, and the clock that loads the old check state
  logic gated_clk;
  logic old_clk;

  ldec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  ldec_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_load),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  // ===========================================================================
  // Load and unload
  // ===========================================================================
  logic         load_write;
  logic [5:0]   load_address;
  logic [255:0] load_data;

  ldec_load u_load (
    .clk           (clk),
    .reset         (reset_q),
    .beat_valid    (ld_valid_q),
    .beat_first    (ld_first_q),
    .beat_llr      (ld_llr_q),
    .accept        (load_accept),
    .row_started   (row_started),
    .row_loaded    (row_loaded),
    .write_enable  (load_write),
    .write_address (load_address),
    .write_data    (load_data)
  );

  logic        unload_read;
  logic        unload_read_next;
  logic [5:0]  unload_address;
  logic [31:0] unload_hard;
  logic [31:0] unload_weak;

  ldec_unload u_unload (
    .clk          (clk),
    .reset        (reset_q),
    .scan_en      (scan_en),
    .start        (unload_start),
    .row_tag      (unload_tag),
    .idle         (unload_idle),
    .row_sent     (row_sent),
    .read_enable  (unload_read),
    .read_next    (unload_read_next),
    .read_address (unload_address),
    .read_hard    (unload_hard),
    .read_weak    (unload_weak),
    .ul_grant     (ul_grant),
    .ul_ready     (ul_ready),
    .ul_req       (ul_req),
    .ul_valid     (ul_valid),
    .ul_pass      (ul_pass),
    .ul_last      (ul_last),
    .ul_data      (ul_data),
    .ul_side      (ul_side),
    .ul_tag       (ul_tag)
  );

  // ===========================================================================
  // APP memories
  // ===========================================================================
  // Load, decode and unload never share a slot, so each memory serves one role.
  // The role flags are exclusive, so the write data needs no full multiplexer.
  logic         app_enable     [0:3];
  logic         app_write      [0:3];
  logic [5:0]   app_address    [0:3];
  logic [255:0] app_write_data [0:3];
  logic [255:0] app_read_data  [0:3];
  logic         app_next       [0:3];
  logic [255:0] writeback_data;

  for (genvar slot = 0; slot < 4; slot++) begin : g_app_port
    logic load_hit;
    logic decode_hit;
    logic unload_hit;

    assign load_hit             = load_write & (load_slot == 2'(slot));
    assign decode_hit           = decode_app_enable & (decode_slot == 2'(slot));
    assign unload_hit           = unload_read & (unload_slot == 2'(slot));
    assign app_enable[slot]     = load_hit | decode_hit | unload_hit;
    assign app_write[slot]      = load_hit | (decode_hit & decode_app_write);
    assign app_address[slot]    = load_hit ? load_address : (decode_hit ? decode_app_address : unload_address);
    assign app_write_data[slot] = (load_data & {256{load_role[slot]}}) | (writeback_data & {256{decode_role[slot]}});

    // A beat on the ld_valid port is written in the next cycle.
    assign app_next[slot] = (ld_valid & load_role_next[slot])
                          | (decode_app_next & (decode_slot == 2'(slot)))
                          | (unload_read_next & (unload_slot == 2'(slot)));
  end

  ldec_sram_1p64x256 u_app0 (
    .clk         (clk),
    .next_enable (app_next[0]),
    .enable      (app_enable[0]),
    .write       (app_write[0]),
    .address     (app_address[0]),
    .write_data  (app_write_data[0]),
    .read_data   (app_read_data[0])
  );

  ldec_sram_1p64x256 u_app1 (
    .clk         (clk),
    .next_enable (app_next[1]),
    .enable      (app_enable[1]),
    .write       (app_write[1]),
    .address     (app_address[1]),
    .write_data  (app_write_data[1]),
    .read_data   (app_read_data[1])
  );

  ldec_sram_1p64x256 u_app2 (
    .clk         (clk),
    .next_enable (app_next[2]),
    .enable      (app_enable[2]),
    .write       (app_write[2]),
    .address     (app_address[2]),
    .write_data  (app_write_data[2]),
    .read_data   (app_read_data[2])
  );

  ldec_sram_1p64x256 u_app3 (
    .clk         (clk),
    .next_enable (app_next[3]),
    .enable      (app_enable[3]),
    .write       (app_write[3]),
    .address     (app_address[3]),
    .write_data  (app_write_data[3]),
    .read_data   (app_read_data[3])
  );

  logic [31:0]  app_hard [0:3];
  logic [31:0]  app_weak [0:3];

  // hard decisions and weak flags for the unload, no flags in the base revision
  for (genvar slot = 0; slot < 4; slot++) begin : g_app_flags
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      assign app_hard[slot][lane] = app_read_data[slot][8*lane+7];
      assign app_weak[slot][lane] = 1'b0;
    end
  end

  assign unload_hard = app_hard[unload_slot];
  assign unload_weak = app_weak[unload_slot];

  // ===========================================================================
  // Stage 1 words and permuters
  // ===========================================================================
  // Scan 1 rotates the 8-bit APP lanes twice; scan 2 rotates the two delta
  // words back, sign-extended to 8 bits. The selects are one-hot or zero, so
  // the word multiplexers are AND-OR trees.
  logic [223:0] delta0_word;
  logic [223:0] delta1_word;
  logic [255:0] delta0_lanes;
  logic [255:0] delta1_lanes;
  logic [255:0] decode_read;
  logic [255:0] permute_a_q;
  logic [255:0] permute_b_q;
  logic [255:0] rotated_a;
  logic [255:0] rotated_b;

  for (genvar lane = 0; lane < 32; lane++) begin : g_delta_lane
    assign delta0_lanes[8*lane +: 8] = {delta0_word[7*lane+6], delta0_word[7*lane +: 7]};
    assign delta1_lanes[8*lane +: 8] = {delta1_word[7*lane+6], delta1_word[7*lane +: 7]};
  end

  assign decode_read = (app_read_data[0] & {256{read_select[0]}})
                     | (app_read_data[1] & {256{read_select[1]}})
                     | (app_read_data[2] & {256{read_select[2]}})
                     | (app_read_data[3] & {256{read_select[3]}});

  always_ff @(posedge gated_clk) begin
    permute_a_q <= decode_read | (delta0_lanes & {256{s1_scan2}});
    permute_b_q <= decode_read | (delta1_lanes & {256{s1_scan2}});
  end

  ldec_permuter #(.WIDTH(8)) u_permuter_a (
    .data_in  (permute_a_q),
    .amount   (rotate_a),
    .data_out (rotated_a)
  );

  ldec_permuter #(.WIDTH(8)) u_permuter_b (
    .data_in  (permute_b_q),
    .amount   (rotate_b),
    .data_out (rotated_b)
  );

  // ===========================================================================
  // V2C, minima and sign memories
  // ===========================================================================
  logic [255:0] v2c_read_data;

  ldec_sram_1p64x256 u_v2c (
    .clk         (clk),
    .next_enable (v2c_next),
    .enable      (v2c_enable),
    .write       (v2c_write),
    .address     (v2c_address),
    .write_data  (permute_a_q),
    .read_data   (v2c_read_data)
  );

  logic [255:0] state_fields;
  logic [255:0] minima_read_data;

  ldec_sram_1p64x256 u_minima (
    .clk         (clk),
    .next_enable (minima_next),
    .enable      (minima_enable),
    .write       (minima_write),
    .address     (minima_address),
    .write_data  (state_fields),
    .read_data   (minima_read_data)
  );

  logic [31:0] edge0_signs;
  logic [31:0] edge1_signs;
  logic [63:0] sign_write_data;
  logic [63:0] sign_write_mask;
  logic [63:0] sign_read_data0;
  logic [63:0] sign_read_data1;
  logic [63:0] new_sign_word;
  logic [63:0] old_sign_word;

  assign sign_write_data = {sign_write_pair ? edge1_signs : edge0_signs, edge0_signs};
  assign sign_write_mask = {{32{sign_write_half[1]}}, {32{sign_write_half[0]}}};
  assign new_sign_word   = sign_read_swap ? sign_read_data1 : sign_read_data0;
  assign old_sign_word   = sign_read_swap ? sign_read_data0 : sign_read_data1;

  ldec_sram_2p128x64 u_sign0 (
    .clk               (clk),
    .next_read_enable  (sign_read_next[0]),
    .read_enable       (sign_read_enable[0]),
    .read_address      (sign_read_address),
    .read_data         (sign_read_data0),
    .next_write_enable (sign_write_next[0]),
    .write_enable      (sign_write_enable[0]),
    .write_address     (sign_write_address),
    .write_data        (sign_write_data),
    .write_mask        (sign_write_mask)
  );

  ldec_sram_2p128x64 u_sign1 (
    .clk               (clk),
    .next_read_enable  (sign_read_next[1]),
    .read_enable       (sign_read_enable[1]),
    .read_address      (sign_read_address),
    .read_data         (sign_read_data1),
    .next_write_enable (sign_write_next[1]),
    .write_enable      (sign_write_enable[1]),
    .write_address     (sign_write_address),
    .write_data        (sign_write_data),
    .write_mask        (sign_write_mask)
  );

  // ===========================================================================
  // Check node slices
  // ===========================================================================
  for (genvar row = 0; row < 32; row++) begin : g_slice
    ldec_cnu_slice u_slice (
      .clk          (gated_clk),
      .old_clk      (old_clk),
      .state_init   (state_init),
      .old_field    (minima_read_data[8*row +: 8]),
      .field_select (field_select),
      .state_field  (state_fields[8*row +: 8]),
      .parity       (check_parity[row]),
      .s1_edge      (s1_edge),
      .s1_first     (s1_first),
      .s1_weight2   (s1_weight2),
      .old_signs    ({old_sign_word[32+row], old_sign_word[row]}),
      .new_signs    ({new_sign_word[32+row], new_sign_word[row]}),
      .delta0       (delta0_word[7*row +: 7]),
      .delta1       (delta1_word[7*row +: 7]),
      .s2_update    (s2_update),
      .s2_weight2   (s2_weight2),
      .app0         (rotated_a[8*row +: 8]),
      .app1         (rotated_b[8*row +: 8]),
      .s3_edge      (s3_edge),
      .edge_signs   ({edge1_signs[row], edge0_signs[row]})
    );
  end

  // ===========================================================================
  // Write-back
  // ===========================================================================
  ldec_writeback u_writeback (
    .clk       (gated_clk),
    .delta0    (rotated_a),
    .delta1    (rotated_b),
    .v2c_data  (v2c_read_data),
    .app_data  (writeback_data),
    .changed   (app_changed)
  );

endmodule
