// -----------------------------------------------------------------------------
// ldec_cfg_cross.sv
// CONFIG handshake from hclk to the core shadow
// -----------------------------------------------------------------------------

module ldec_cfg_cross (
  // hclk side
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [3:0] config_max_iter,
  input  logic       config_early_stop,
  input  logic [5:0] config_threshold,
  input  logic       config_write,
  output logic       config_pending,
  output logic       core_ready,

  // Core side
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] cfg_max_iter,
  output logic       cfg_early_stop,
  output logic [5:0] cfg_threshold,
  output logic       config_ready
);

  logic        request_q;
  logic [10:0] hold_q;
  logic        acknowledge_q;
  logic        need_q;

  // ---------------------------------------------------------------------------
  // hclk side
  // ---------------------------------------------------------------------------

  logic        dirty_q;
  logic        acknowledge_sync;
  logic        need_sync;
  logic        idle;
  logic        send;

  ldec_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  ldec_sync u_need_sync (
    .clk (hclk),
    .d   (need_q),
    .q   (need_sync)
  );

  assign idle = request_q == acknowledge_sync;
  assign send = hresetn && dirty_q && idle;

  // Dirty after hresetn, after a write, and while the core asks for CONFIG
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dirty_q <= 1'b1;
    end else begin
      dirty_q <= (dirty_q && !send) || config_write || need_sync;
    end
  end

  // The request toggle and its data carry over hresetn, so that a transfer
  // already under way completes from stable data before the defaults follow.
  always_ff @(posedge hclk) begin
    if (send) begin
      request_q <= !request_q;
      hold_q    <= {config_threshold, config_early_stop, config_max_iter};
    end
  end

  assign config_pending = dirty_q || !idle;
  assign core_ready     = !need_sync;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic        request_sync;
  logic        take;
  logic [10:0] shadow_q;

  ldec_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // The acknowledge follows the request in reset too: the hclk side then never
  // waits on a core in reset, and the core asks again through need_q.
  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
  end

  assign take = request_sync != acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_q <= 1'b1;
    end else if (take) begin
      need_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      shadow_q <= hold_q;
    end
  end

  assign cfg_max_iter   = shadow_q[3:0];
  assign cfg_early_stop = shadow_q[4];
  assign cfg_threshold  = shadow_q[10:5];
  assign config_ready   = !need_q;

endmodule
