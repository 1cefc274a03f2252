// -----------------------------------------------------------------------------
// ldec_status_cross.sv
// Counter snapshots to hclk, counter clear to the core
// -----------------------------------------------------------------------------

module ldec_status_cross #(
  parameter int ENGINES = 6
) (
  input  logic               scan_en,

  // hclk side
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               clear_write,
  output logic               clear_pending,
  output logic [ENGINES-1:0] snapshot_busy,
  output logic [31:0]        snapshot_rows_in,
  output logic [31:0]        snapshot_rows_pass,
  output logic [31:0]        snapshot_rows_fail,
  output logic [31:0]        snapshot_rows_cut,
  output logic [31:0]        snapshot_flagged_bytes,

  // Core side
  input  logic               clk,
  input  logic [ENGINES-1:0] busy,
  input  logic [31:0]        rows_in,
  input  logic [31:0]        rows_pass,
  input  logic [31:0]        rows_fail,
  input  logic [31:0]        rows_cut,
  input  logic [31:0]        flagged_bytes,
  output logic               clear_counters
);

  localparam int WIDTH = ENGINES + 5 * 32;

  logic             request_q;
  logic             clear_hold_q;
  logic             acknowledge_q;
  logic [WIDTH-1:0] hold_q;

  // ---------------------------------------------------------------------------
  // hclk side
  // ---------------------------------------------------------------------------

  logic             acknowledge_sync;
  logic [2:0]       settle_q;
  logic             primed_q;
  logic             cycle;
  logic             snapshot_load;
  logic             snapshot_clk;
  logic             clear_request_q;
  logic             clear_send;
  logic             clear_sent_q;
  logic             clear_tail_q;
  logic [WIDTH-1:0] snapshot_q;

  ldec_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  // One request is always outstanding; each acknowledge loads the snapshot
  // and sends the next request in the same cycle.
  assign cycle = hresetn && (settle_q == 3'd0) && (request_q == acknowledge_sync);

  // hresetn clears the request toggle, which may withdraw a request that the
  // core is answering. No request follows hresetn for 8 hclk cycles, which
  // cover the round trip through both synchronisers while clk is at least as
  // fast as hclk, so the core has stored its last answer before the exchange
  // starts again. The clear bit is held data and changes only with a request.
  // hresetn leaves it as it is, so a request that hresetn withdraws arrives at
  // the core with the clear bit of the request before it; the core therefore
  // acts on the clear bit only when the toggle has turned to 1.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_q <= 3'd7;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_q <= 1'b0;
    end else if (cycle) begin
      request_q <= !request_q;
    end
  end

  // A clear rides only on a request that turns the toggle to 1. hresetn turns
  // the toggle to 0, so the core can tell a withdrawn request from a new one
  // and never repeats a clear that it has already taken.
  assign clear_send = clear_request_q && !request_q;

  always_ff @(posedge hclk) begin
    if (cycle) begin
      clear_hold_q <= clear_send;
    end
  end

  // The first cycle after hresetn sends a request but answers none, so only
  // later ones load the snapshot.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      primed_q <= 1'b0;
    end else if (cycle) begin
      primed_q <= 1'b1;
    end
  end

  assign snapshot_load = cycle && primed_q;

  // Snapshot gate
  ldec_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (snapshot_load || !hresetn),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!hresetn) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= hold_q;
    end
  end

  // Clear: requested, sent with the next request that turns the toggle to 1,
  // then one more snapshot, because the snapshot that answers the clearing
  // request was taken before the clear.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_request_q <= 1'b0;
      clear_sent_q    <= 1'b0;
      clear_tail_q    <= 1'b0;
    end else begin
      clear_request_q <= (clear_request_q && !(cycle && clear_send)) || clear_write;
      if (cycle) begin
        clear_sent_q <= clear_send;
        clear_tail_q <= clear_sent_q;
      end
    end
  end

  assign clear_pending = clear_request_q || clear_sent_q || clear_tail_q;

  // A snapshot load takes a held word that was stable at the two hclk edges
  // before it
  snapshot_stable: assert property (
    @(posedge hclk) snapshot_load |-> hold_q == $past(hold_q) && hold_q == $past(hold_q, 2)
  );

  assign {snapshot_busy, snapshot_rows_in, snapshot_rows_pass, snapshot_rows_fail,
          snapshot_rows_cut, snapshot_flagged_bytes} = snapshot_q;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic take;
  logic take_q;
  logic clear_taken_q;
  logic hold_clk;

  ldec_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // Answers in reset too, with the cleared counters
  always_ff @(posedge clk) begin
    acknowledge_q <= request_sync;
  end

  assign take = request_sync != acknowledge_q;

  // Hold gate
  ldec_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {busy, rows_in, rows_pass, rows_fail, rows_cut, flagged_bytes};
  end

  // The clear acts a cycle after the capture, so the answering snapshot is
  // the last one from before the clear. acknowledge_q then holds the toggle
  // value that the take answered, and only a request that turned it to 1
  // carries a clear.
  always_ff @(posedge hold_clk) begin
    clear_taken_q <= clear_hold_q;
  end

  always_ff @(posedge clk) begin
    take_q <= take;
  end

  assign clear_counters = take_q && clear_taken_q && acknowledge_q;

endmodule
