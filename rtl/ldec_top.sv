// -----------------------------------------------------------------------------
// ldec_top.sv
// Row decoder top: shared logic and engines
// -----------------------------------------------------------------------------

module ldec_top #(
  parameter int ENGINES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [4*ENGINES+3:0]   scan_in,
  output logic [4*ENGINES+3:0]   scan_out,

  // Ingress
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_retry,
  output logic                   in_ready,
  input  logic [191:0]           in_llr,
  input  logic [31:0]            in_mask,
  input  logic [15:0]            in_tag,

  // Output
  output logic                   out_valid,
  output logic                   out_pass,
  output logic                   out_last,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic [7:0]             out_side,
  output logic [15:0]            out_tag,

  // AHB-Lite slave
  input  logic                   hsel,
  input  logic                   hwrite,
  input  logic                   hready,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata
);

  localparam logic [7:0] REVISION = 8'h01;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;

  ldec_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress and dispatcher
  // ---------------------------------------------------------------------------

  logic               config_ready;
  logic               credit_held;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_new;
  logic               beat_last;
  logic [223:0]       beat_llr;
  logic [15:0]        beat_tag;
  logic [ENGINES-1:0] credit_return;
  logic [ENGINES-1:0] load_valid;
  logic               load_first;
  logic [223:0]       load_llr;
  logic [15:0]        load_tag;
  logic               clear_counters;
  logic [31:0]        rows_in;
  logic [31:0]        rows_cut;

  ldec_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_retry       (in_retry),
    .in_ready       (in_ready),
    .in_llr         (in_llr),
    .in_mask        (in_mask),
    .in_tag         (in_tag),
    .config_ready   (config_ready),
    .credit_held    (credit_held),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_new       (beat_new),
    .beat_last      (beat_last),
    .beat_llr       (beat_llr),
    .beat_tag       (beat_tag),
    .clear_counters (clear_counters),
    .rows_cut       (rows_cut)
  );

  ldec_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_new       (beat_new),
    .beat_last      (beat_last),
    .beat_llr       (beat_llr),
    .beat_tag       (beat_tag),
    .credit_held    (credit_held),
    .credit_return  (credit_return),
    .load_valid     (load_valid),
    .load_first     (load_first),
    .load_llr       (load_llr),
    .load_tag       (load_tag),
    .clear_counters (clear_counters),
    .rows_in        (rows_in)
  );

  // ---------------------------------------------------------------------------
  // Spine
  // ---------------------------------------------------------------------------

  logic               unload_ready;
  logic [ENGINES-1:0] unload_start;
  logic [ENGINES-1:0] request;
  logic               merge_valid;
  logic               merge_last;
  logic               merge_pass;
  logic [31:0]        merge_data;
  logic [3:0]         merge_side;
  logic [15:0]        merge_tag;

  logic [ENGINES-1:0] engine_rst_n;
  logic [ENGINES-1:0] engine_ld_valid;
  logic [ENGINES-1:0] engine_ld_first;
  logic [223:0]       engine_ld_llr [ENGINES];
  logic [15:0]        engine_ld_tag [ENGINES];
  logic [ENGINES-1:0] engine_ld_credit;
  logic [ENGINES-1:0] engine_ul_req;
  logic [ENGINES-1:0] engine_ul_valid;
  logic [ENGINES-1:0] engine_ul_pass;
  logic [ENGINES-1:0] engine_ul_last;
  logic [31:0]        engine_ul_data [ENGINES];
  logic [3:0]         engine_ul_side [ENGINES];
  logic [15:0]        engine_ul_tag [ENGINES];
  logic [ENGINES-1:0] engine_ul_grant;
  logic [ENGINES-1:0] engine_ul_ready;
  logic [ENGINES-1:0] engine_busy;

  ldec_spine #(
    .ENGINES (ENGINES)
  ) u_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load_valid       (load_valid),
    .load_first       (load_first),
    .load_llr         (load_llr),
    .load_tag         (load_tag),
    .credit_return    (credit_return),
    .unload_ready     (unload_ready),
    .unload_start     (unload_start),
    .request          (request),
    .merge_valid      (merge_valid),
    .merge_last       (merge_last),
    .merge_pass       (merge_pass),
    .merge_data       (merge_data),
    .merge_side       (merge_side),
    .merge_tag        (merge_tag),
    .engine_rst_n     (engine_rst_n),
    .engine_ld_valid  (engine_ld_valid),
    .engine_ld_first  (engine_ld_first),
    .engine_ld_llr    (engine_ld_llr),
    .engine_ld_tag    (engine_ld_tag),
    .engine_ld_credit (engine_ld_credit),
    .engine_ul_req    (engine_ul_req),
    .engine_ul_valid  (engine_ul_valid),
    .engine_ul_pass   (engine_ul_pass),
    .engine_ul_last   (engine_ul_last),
    .engine_ul_data   (engine_ul_data),
    .engine_ul_side   (engine_ul_side),
    .engine_ul_tag    (engine_ul_tag),
    .engine_ul_grant  (engine_ul_grant),
    .engine_ul_ready  (engine_ul_ready)
  );

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  logic [3:0] cfg_max_iter;
  logic       cfg_early_stop;
  logic [5:0] cfg_threshold;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ldec_engine u_engine (
      .clk            (clk),
      .rst_n          (engine_rst_n[e]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[4*e +: 4]),
      .scan_out       (scan_out[4*e +: 4]),
      .ld_valid       (engine_ld_valid[e]),
      .ld_first       (engine_ld_first[e]),
      .ld_llr         (engine_ld_llr[e]),
      .ld_tag         (engine_ld_tag[e]),
      .ld_credit      (engine_ld_credit[e]),
      .ul_req         (engine_ul_req[e]),
      .ul_valid       (engine_ul_valid[e]),
      .ul_pass        (engine_ul_pass[e]),
      .ul_last        (engine_ul_last[e]),
      .ul_grant       (engine_ul_grant[e]),
      .ul_ready       (engine_ul_ready[e]),
      .ul_data        (engine_ul_data[e]),
      .ul_side        (engine_ul_side[e]),
      .ul_tag         (engine_ul_tag[e]),
      .cfg_max_iter   (cfg_max_iter),
      .cfg_early_stop (cfg_early_stop),
      .cfg_threshold  (cfg_threshold),
      .st_busy        (engine_busy[e])
    );
  end

  // Scan chains of the shared logic are stitched after placement
  assign scan_out[4*ENGINES +: 4] = 4'd0;

  // ---------------------------------------------------------------------------
  // Collector
  // ---------------------------------------------------------------------------

  logic [31:0] rows_pass;
  logic [31:0] rows_fail;
  logic [31:0] flagged_bytes;

  ldec_collect #(
    .ENGINES (ENGINES)
  ) u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .merge_valid    (merge_valid),
    .merge_last     (merge_last),
    .merge_pass     (merge_pass),
    .merge_data     (merge_data),
    .merge_side     (merge_side),
    .merge_tag      (merge_tag),
    .unload_ready   (unload_ready),
    .unload_start   (unload_start),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_side       (out_side),
    .out_tag        (out_tag),
    .out_pass       (out_pass),
    .out_last       (out_last),
    .clear_counters (clear_counters),
    .rows_pass      (rows_pass),
    .rows_fail      (rows_fail),
    .flagged_bytes  (flagged_bytes)
  );

  // ---------------------------------------------------------------------------
  // Registers and crossings
  // ---------------------------------------------------------------------------

  logic [3:0]         config_max_iter;
  logic               config_early_stop;
  logic [5:0]         config_threshold;
  logic               config_write;
  logic               clear_write;
  logic               config_pending;
  logic               clear_pending;
  logic               core_ready;
  logic [ENGINES-1:0] snapshot_busy;
  logic [31:0]        snapshot_rows_in;
  logic [31:0]        snapshot_rows_pass;
  logic [31:0]        snapshot_rows_fail;
  logic [31:0]        snapshot_rows_cut;
  logic [31:0]        snapshot_flagged_bytes;

  ldec_ahb_regs #(
    .ENGINES  (ENGINES),
    .REVISION (REVISION)
  ) u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .hwrite            (hwrite),
    .hready            (hready),
    .haddr             (haddr[11:2]),
    .htrans            (htrans),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .config_max_iter   (config_max_iter),
    .config_early_stop (config_early_stop),
    .config_threshold  (config_threshold),
    .config_write      (config_write),
    .clear_write       (clear_write),
    .config_pending    (config_pending),
    .clear_pending     (clear_pending),
    .core_ready        (core_ready),
    .busy              (snapshot_busy),
    .rows_in           (snapshot_rows_in),
    .rows_pass         (snapshot_rows_pass),
    .rows_fail         (snapshot_rows_fail),
    .rows_cut          (snapshot_rows_cut),
    .flagged_bytes     (snapshot_flagged_bytes)
  );

  ldec_cfg_cross u_cfg_cross (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .config_max_iter   (config_max_iter),
    .config_early_stop (config_early_stop),
    .config_threshold  (config_threshold),
    .config_write      (config_write),
    .config_pending    (config_pending),
    .core_ready        (core_ready),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_max_iter      (cfg_max_iter),
    .cfg_early_stop    (cfg_early_stop),
    .cfg_threshold     (cfg_threshold),
    .config_ready      (config_ready)
  );

  ldec_status_cross #(
    .ENGINES (ENGINES)
  ) u_status_cross (
    .scan_en                (scan_en),
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .clear_write            (clear_write),
    .clear_pending          (clear_pending),
    .snapshot_busy          (snapshot_busy),
    .snapshot_rows_in       (snapshot_rows_in),
    .snapshot_rows_pass     (snapshot_rows_pass),
    .snapshot_rows_fail     (snapshot_rows_fail),
    .snapshot_rows_cut      (snapshot_rows_cut),
    .snapshot_flagged_bytes (snapshot_flagged_bytes),
    .clk                    (clk),
    .busy                   (engine_busy),
    .rows_in                (rows_in),
    .rows_pass              (rows_pass),
    .rows_fail              (rows_fail),
    .rows_cut               (rows_cut),
    .flagged_bytes          (flagged_bytes),
    .clear_counters         (clear_counters)
  );

  // Every access acts as a word access, and the chains of the shared logic are
  // stitched after placement.
  logic unused_inputs;

  assign unused_inputs = ^{hsize, haddr[1:0], scan_in[4*ENGINES +: 4]};

endmodule
