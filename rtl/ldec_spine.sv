// -----------------------------------------------------------------------------
// ldec_spine.sv
// Spine registers between the engines and the shared logic
// -----------------------------------------------------------------------------

module ldec_spine #(
  parameter int ENGINES = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  // Load bus from the dispatcher
  input  logic [ENGINES-1:0] load_valid,
  input  logic               load_first,
  input  logic [223:0]       load_llr,
  input  logic [15:0]        load_tag,
  output logic [ENGINES-1:0] credit_return,

  // Unload control from the collector
  input  logic               unload_ready,
  input  logic [ENGINES-1:0] unload_start,
  output logic [ENGINES-1:0] request,
  output logic               merge_valid,
  output logic               merge_last,
  output logic               merge_pass,
  output logic [31:0]        merge_data,
  output logic [3:0]         merge_side,
  output logic [15:0]        merge_tag,

  // Engine ports
  output logic [ENGINES-1:0] engine_rst_n,
  output logic [ENGINES-1:0] engine_ld_valid,
  output logic [ENGINES-1:0] engine_ld_first,
  output logic [223:0]       engine_ld_llr [ENGINES],
  output logic [15:0]        engine_ld_tag [ENGINES],
  input  logic [ENGINES-1:0] engine_ld_credit,
  input  logic [ENGINES-1:0] engine_ul_req,
  input  logic [ENGINES-1:0] engine_ul_valid,
  input  logic [ENGINES-1:0] engine_ul_pass,
  input  logic [ENGINES-1:0] engine_ul_last,
  input  logic [31:0]        engine_ul_data [ENGINES],
  input  logic [3:0]         engine_ul_side [ENGINES],
  input  logic [15:0]        engine_ul_tag [ENGINES],
  output logic [ENGINES-1:0] engine_ul_grant,
  output logic [ENGINES-1:0] engine_ul_ready
);

  // Engine e sits in column e / 2, column 0 at the west end. The load bus gets
  // a register stage after every two columns counted from the west end, the
  // unload side one after every two columns counted from the east end.
  localparam int COLUMNS = (ENGINES + 1) / 2;

  function automatic logic [ENGINES-1:0] load_far_mask();
    for (int e = 0; e < ENGINES; e++) begin
      load_far_mask[e] = (e / 2) >= 2;
    end
  endfunction

  function automatic logic [ENGINES-1:0] unload_far_mask();
    for (int e = 0; e < ENGINES; e++) begin
      unload_far_mask[e] = (COLUMNS - 1 - e / 2) >= 2;
    end
  endfunction

  localparam logic [ENGINES-1:0] LOAD_FAR   = load_far_mask();
  localparam logic [ENGINES-1:0] UNLOAD_FAR = unload_far_mask();

  // ---------------------------------------------------------------------------
  // Mid-spine load stage
  // ---------------------------------------------------------------------------

  logic         far_first_q;
  logic [223:0] far_llr_q;
  logic [15:0]  far_tag_q;

  always_ff @(posedge clk) begin
    far_first_q <= load_first;
    far_llr_q   <= load_llr;
    far_tag_q   <= load_tag;
  end

  // ---------------------------------------------------------------------------
  // Engine positions
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] seen_credit;
  logic [ENGINES-1:0] seen_req;
  logic [ENGINES-1:0] seen_valid;
  logic               far_ready_q;

  for (genvar e = 0; e < ENGINES; e++) begin : g_position
    logic reset_copy_q;
    logic grant_q;
    logic start;

    // Reset copy
    always_ff @(posedge clk) begin
      reset_copy_q <= rst_n;
    end

    assign engine_rst_n[e] = reset_copy_q;

    // Outputs that an engine drives while its own reset copy is low still
    // come from before the reset, so they are masked here.
    assign seen_credit[e] = engine_ld_credit[e] && reset_copy_q;
    assign seen_req[e]    = engine_ul_req[e] && reset_copy_q;
    assign seen_valid[e]  = engine_ul_valid[e] && reset_copy_q;

    // Load side
    if (LOAD_FAR[e]) begin : g_load_far
      logic valid_q;
      logic credit_q;

      always_ff @(posedge clk) begin
        valid_q  <= load_valid[e];
        credit_q <= seen_credit[e];
      end

      assign engine_ld_valid[e] = valid_q;
      assign engine_ld_first[e] = far_first_q;
      assign engine_ld_llr[e]   = far_llr_q;
      assign engine_ld_tag[e]   = far_tag_q;
      assign credit_return[e]   = credit_q;
    end else begin : g_load_near
      assign engine_ld_valid[e] = load_valid[e];
      assign engine_ld_first[e] = load_first;
      assign engine_ld_llr[e]   = load_llr;
      assign engine_ld_tag[e]   = load_tag;
      assign credit_return[e]   = seen_credit[e];
    end

    // Unload side
    if (UNLOAD_FAR[e]) begin : g_unload_far
      logic start_q;
      logic request_q;

      always_ff @(posedge clk) begin
        start_q   <= unload_start[e];
        request_q <= seen_req[e];
      end

      assign start              = start_q;
      assign engine_ul_ready[e] = far_ready_q;
      assign request[e]         = request_q;
    end else begin : g_unload_near
      assign start              = unload_start[e];
      assign engine_ul_ready[e] = unload_ready;
      assign request[e]         = seen_req[e];
    end

    // The grant is released here, in the cycle after the engine's last beat,
    // because the collector sees that beat only some cycles later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_q <= 1'b0;
      end else begin
        grant_q <= start || (grant_q && !(engine_ul_valid[e] && engine_ul_last[e]));
      end
    end

    assign engine_ul_grant[e] = grant_q;
  end

  // ---------------------------------------------------------------------------
  // Mid-spine unload stage
  // ---------------------------------------------------------------------------

  // Only the granted engine sends, so its beat is merged by valid.
  logic        far_merge_valid;
  logic        far_merge_last;
  logic        far_merge_pass;
  logic [31:0] far_merge_data;
  logic [3:0]  far_merge_side;
  logic [15:0] far_merge_tag;

  always_comb begin
    far_merge_valid = 1'b0;
    far_merge_last  = 1'b0;
    far_merge_pass  = 1'b0;
    far_merge_data  = '0;
    far_merge_side  = '0;
    far_merge_tag   = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (UNLOAD_FAR[e] && seen_valid[e]) begin
        far_merge_valid = 1'b1;
        far_merge_last  = far_merge_last | engine_ul_last[e];
        far_merge_pass  = far_merge_pass | engine_ul_pass[e];
        far_merge_data  = far_merge_data | engine_ul_data[e];
        far_merge_side  = far_merge_side | engine_ul_side[e];
        far_merge_tag   = far_merge_tag | engine_ul_tag[e];
      end
    end
  end

  logic        mid_valid_q;
  logic        mid_last_q;
  logic        mid_pass_q;
  logic [31:0] mid_data_q;
  logic [3:0]  mid_side_q;
  logic [15:0] mid_tag_q;

  // No reset: while the core is in reset the engine outputs are masked and
  // unload_ready is low, so these registers clear within a cycle.
  always_ff @(posedge clk) begin
    mid_valid_q <= far_merge_valid;
    mid_last_q  <= far_merge_last;
    mid_pass_q  <= far_merge_pass;
    mid_data_q  <= far_merge_data;
    mid_side_q  <= far_merge_side;
    mid_tag_q   <= far_merge_tag;
    far_ready_q <= unload_ready;
  end

  // ---------------------------------------------------------------------------
  // Merge at the collector
  // ---------------------------------------------------------------------------

  always_comb begin
    merge_valid = mid_valid_q;
    merge_last  = mid_last_q;
    merge_pass  = mid_pass_q;
    merge_data  = mid_data_q;
    merge_side  = mid_side_q;
    merge_tag   = mid_tag_q;
    for (int e = 0; e < ENGINES; e++) begin
      if (!UNLOAD_FAR[e] && seen_valid[e]) begin
        merge_valid = 1'b1;
        merge_last  = merge_last | engine_ul_last[e];
        merge_pass  = merge_pass | engine_ul_pass[e];
        merge_data  = merge_data | engine_ul_data[e];
        merge_side  = merge_side | engine_ul_side[e];
        merge_tag   = merge_tag | engine_ul_tag[e];
      end
    end
  end

endmodule
