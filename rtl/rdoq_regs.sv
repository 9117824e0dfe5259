// ==========================================================================
// rdoq_regs.sv: AHB-Lite slave, registers and clock crossings
// ==========================================================================

module rdoq_regs #(
  parameter int LANES = 3
) (
  // Compute clock
  input  logic        clk,
  input  logic        rst_n,

  // Fabric clock
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Compute-domain counters
  input  logic [31:0] units_in,
  input  logic [31:0] units_out,
  input  logic [31:0] beats_dropped,
  input  logic [31:0] loads_dropped,
  input  logic [31:0] ctus,

  // Configuration in the compute domain
  output logic        cfg_sdh,
  output logic        counters_clear
);

  // Word offsets
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_UNITS_IN      = 10'h004;
  localparam logic [9:0] ADDR_UNITS_OUT     = 10'h005;
  localparam logic [9:0] ADDR_BEATS_DROPPED = 10'h006;
  localparam logic [9:0] ADDR_LOADS_DROPPED = 10'h007;
  localparam logic [9:0] ADDR_CTUS          = 10'h008;

  // Revision 1 adds CTRL.CLEAR
  localparam logic [3:0]  REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = 32'h5244_0100 | {24'd0, REVISION, 4'(LANES)};

  // ------------------------------------------------------------------------
  // Reset views of the other domain
  // ------------------------------------------------------------------------

  logic compute_running;
  logic fabric_running;

  rdoq_sync compute_reset_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .data_in  (rst_n),
    .data_out (compute_running)
  );

  rdoq_sync fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (hrst_n),
    .data_out (fabric_running)
  );

  // ------------------------------------------------------------------------
  // AHB address phase
  // ------------------------------------------------------------------------

  logic       access_valid;
  logic       access_write;
  logic [9:0] access_word;
  logic [1:0] access_byte;
  logic [1:0] access_size;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_word  <= '0;
      access_byte  <= '0;
      access_size  <= '0;
    end else begin
      access_valid <= ahb_hsel && ahb_htrans[1] && ahb_hready;
      if (ahb_hsel && ahb_hready) begin
        access_write <= ahb_hwrite;
        access_word  <= ahb_haddr[11:2];
        access_byte  <= ahb_haddr[1:0];
        access_size  <= ahb_hsize[1:0];
      end
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // Sequential and non-sequential transfers are treated alike, and only
  // CTRL bits 1:0 are written
  logic unused_inputs;
  assign unused_inputs = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:2]};

  // ------------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------------

  logic byte_zero;
  logic ctrl_written;
  logic clear_written;
  logic ctrl_sdh;

  // Byte lane 0 select
  always_comb begin
    case (access_size)
      2'd0:    byte_zero = access_byte == 2'd0;
      2'd1:    byte_zero = !access_byte[1];
      default: byte_zero = 1'b1;
    endcase
  end

  assign ctrl_written  = access_valid && access_write && access_word == ADDR_CTRL && byte_zero;
  assign clear_written = ctrl_written && ahb_hwdata[1];

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_sdh <= 1'b1;
    end else if (ctrl_written) begin
      ctrl_sdh <= ahb_hwdata[0];
    end
  end

  // ------------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------------

  logic             cfg_busy;
  logic [4:0][31:0] counter_copies;
  logic             copy_loaded;

  rdoq_regs_config config_crossing (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .compute_running (compute_running),
    .ctrl_sdh        (ctrl_sdh),
    .ctrl_written    (ctrl_written),
    .clear_written   (clear_written),
    .copy_loaded     (copy_loaded),
    .cfg_busy        (cfg_busy),
    .clk             (clk),
    .rst_n           (rst_n),
    .fabric_running  (fabric_running),
    .cfg_sdh         (cfg_sdh),
    .counters_clear  (counters_clear)
  );

  rdoq_regs_counters #(
    .COUNT (5)
  ) counter_crossing (
    .clk             (clk),
    .rst_n           (rst_n),
    .fabric_running  (fabric_running),
    .counts          ({ctus, loads_dropped, beats_dropped, units_out, units_in}),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .compute_running (compute_running),
    .copies          (counter_copies),
    .copy_loaded     (copy_loaded)
  );

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------

  // Read data comes from registers during the data phase, so a read right
  // after a write of CTRL already sees the new value
  always_comb begin
    ahb_hrdata = '0;
    if (access_valid && !access_write) begin
      case (access_word)
        ADDR_ID:            ahb_hrdata = ID_VALUE;
        ADDR_CTRL:          ahb_hrdata = {31'd0, ctrl_sdh};
        ADDR_STATUS:        ahb_hrdata = {30'd0, !compute_running, cfg_busy};
        ADDR_UNITS_IN:      ahb_hrdata = counter_copies[0];
        ADDR_UNITS_OUT:     ahb_hrdata = counter_copies[1];
        ADDR_BEATS_DROPPED: ahb_hrdata = counter_copies[2];
        ADDR_LOADS_DROPPED: ahb_hrdata = counter_copies[3];
        ADDR_CTUS:          ahb_hrdata = counter_copies[4];
        default:            ahb_hrdata = '0;
      endcase
    end
  end

endmodule
