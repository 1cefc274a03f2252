// -----------------------------------------------------------------------------
// ldec_ahb_regs.sv
// AHB-Lite slave and register map
// -----------------------------------------------------------------------------

module ldec_ahb_regs #(
  parameter int          ENGINES  = 6,
  parameter logic [7:0]  REVISION = 8'h01
) (
  input  logic               hclk,
  input  logic               hresetn,

  // AHB-Lite slave
  input  logic               hsel,
  input  logic               hwrite,
  input  logic               hready,
  input  logic [11:2]        haddr,
  input  logic [1:0]         htrans,
  input  logic [31:0]        hwdata,
  output logic               hreadyout,
  output logic               hresp,
  output logic [31:0]        hrdata,

  // CONFIG and CONTROL
  output logic [3:0]         config_max_iter,
  output logic               config_early_stop,
  output logic [5:0]         config_threshold,
  output logic               config_write,
  output logic               clear_write,

  // STATUS and counter snapshot
  input  logic               config_pending,
  input  logic               clear_pending,
  input  logic               core_ready,
  input  logic [ENGINES-1:0] busy,
  input  logic [31:0]        rows_in,
  input  logic [31:0]        rows_pass,
  input  logic [31:0]        rows_fail,
  input  logic [31:0]        rows_cut,
  input  logic [31:0]        flagged_bytes
);

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ID            = 10'h000;
  localparam logic [9:0] CONFIG        = 10'h001;
  localparam logic [9:0] STATUS        = 10'h002;
  localparam logic [9:0] CONTROL       = 10'h003;
  localparam logic [9:0] ROWS_IN       = 10'h004;
  localparam logic [9:0] ROWS_PASS     = 10'h005;
  localparam logic [9:0] ROWS_FAIL     = 10'h006;
  localparam logic [9:0] ROWS_CUT      = 10'h007;
  localparam logic [9:0] FLAGGED_BYTES = 10'h008;

  localparam logic [7:0] ENGINE_COUNT  = 8'(ENGINES);

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       transfer;
  logic       write_q;
  logic [9:0] write_address_q;

  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
    end else begin
      write_q <= transfer && hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && hwrite) begin
      write_address_q <= haddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Data phase writes
  // ---------------------------------------------------------------------------

  logic [3:0] max_iter_q;
  logic       early_stop_q;
  logic [5:0] threshold_q;

  assign config_write = write_q && (write_address_q == CONFIG);
  assign clear_write  = write_q && (write_address_q == CONTROL) && hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      max_iter_q   <= 4'd8;
      early_stop_q <= 1'b1;
      threshold_q  <= 6'd12;
    end else if (config_write) begin
      max_iter_q   <= hwdata[3:0];
      early_stop_q <= hwdata[4];
      threshold_q  <= hwdata[13:8];
    end
  end

  assign config_max_iter   = max_iter_q;
  assign config_early_stop = early_stop_q;
  assign config_threshold  = threshold_q;

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // A read right behind a write sees that write: CONFIG is taken from hwdata,
  // and the pending bits that the write raises next cycle are raised here.
  logic [31:0] config_word;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [7:0]  busy_word;
  logic [31:0] hrdata_q;

  always_comb begin
    config_word = '0;
    if (config_write) begin
      config_word[3:0]  = hwdata[3:0];
      config_word[4]    = hwdata[4];
      config_word[13:8] = hwdata[13:8];
    end else begin
      config_word[3:0]  = max_iter_q;
      config_word[4]    = early_stop_q;
      config_word[13:8] = threshold_q;
    end
  end

  always_comb begin
    busy_word = '0;
    busy_word[ENGINES-1:0] = busy;
  end

  assign status_word = {8'd0, ENGINE_COUNT, busy_word, 5'd0, core_ready,
                        clear_pending || clear_write, config_pending || config_write};

  always_comb begin
    case (haddr[11:2])
      ID:            read_word = {16'h4C44, REVISION, ENGINE_COUNT};
      CONFIG:        read_word = config_word;
      STATUS:        read_word = status_word;
      ROWS_IN:       read_word = rows_in;
      ROWS_PASS:     read_word = rows_pass;
      ROWS_FAIL:     read_word = rows_fail;
      ROWS_CUT:      read_word = rows_cut;
      FLAGGED_BYTES: read_word = flagged_bytes;
      default:       read_word = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (transfer && !hwrite) begin
      hrdata_q <= read_word;
    end
  end

  assign hrdata    = hrdata_q;
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  // SEQ and NONSEQ are handled alike, and undefined bits are ignored
  logic unused_bits;

  assign unused_bits = ^{htrans[0], hwdata[31:14], hwdata[7:5]};

endmodule
