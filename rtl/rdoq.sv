// ==========================================================================
// rdoq.sv: rate-distortion optimized quantizer top level
// ==========================================================================

module rdoq #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // Coefficient input
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [127:0] coef_data,
  input  logic         coef_first,
  input  logic         coef_last,
  input  logic         coef_ctu,
  input  logic [1:0]   coef_table,
  input  logic [1:0]   coef_size,
  input  logic [1:0]   coef_comp,
  input  logic [5:0]   coef_qp,
  input  logic [15:0]  coef_lambda,
  input  logic [1:0]   coef_scan,
  input  logic [7:0]   coef_tag,

  // Level output
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [127:0] lvl_data,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [7:0]   lvl_tag,

  // Context-table input
  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic [63:0]  ctx_data,
  input  logic         ctx_first,
  input  logic         ctx_last,
  input  logic [1:0]   ctx_table,

  // Cost output
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [63:0]  cost_data,

  // Configuration
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Order queue depth. Two lanes hold up to 128 units between them, which
  // may all finish while a long unit in the third lane holds the output.
  localparam int ORDER_DEPTH = 128;
  localparam int FREE_BITS   = $clog2(ORDER_DEPTH) + 1;

  // Reset groups
  localparam int RESET_DISPATCH = 0;
  localparam int RESET_CONTEXT  = 1;
  localparam int RESET_OUTPUT   = 2;
  localparam int RESET_REGS     = 3;
  localparam int RESET_LANE     = 4;
  localparam int RESETS         = RESET_LANE + LANES;

  // Scan chains are stitched after placement, and test_mode only sets the
  // case analysis of the flow. Neither may reach logic here.
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in, ahb_hburst, ahb_hprot};

  // --------------------------------------------------------------------------
  // Compute reset
  // --------------------------------------------------------------------------

  logic [RESETS-1:0] reset_n;

  rdoq_reset_tree #(
    .OUTPUTS (RESETS)
  ) reset_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_out (reset_n)
  );

  // --------------------------------------------------------------------------
  // Stream ports
  // --------------------------------------------------------------------------

  localparam int COEF_BITS = 169;
  localparam int CTX_BITS  = 68;
  localparam int LVL_BITS  = 138;

  logic                 coef_buf_valid;
  logic                 coef_buf_ready;
  logic                 coef_buf_first;
  logic                 coef_buf_last;
  logic                 coef_buf_ctu;
  logic [127:0]         coef_buf_data;
  logic [1:0]           coef_buf_table;
  logic [1:0]           coef_buf_size;
  logic [1:0]           coef_buf_comp;
  logic [5:0]           coef_buf_qp;
  logic [15:0]          coef_buf_lambda;
  logic [1:0]           coef_buf_scan;
  logic [7:0]           coef_buf_tag;

  rdoq_skid #(
    .WIDTH (COEF_BITS)
  ) coef_skid (
    .clk        (clk),
    .rst_n      (reset_n[RESET_DISPATCH]),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .in_valid   (coef_valid),
    .in_ready   (coef_ready),
    .in_data    ({coef_tag, coef_scan, coef_lambda, coef_qp, coef_comp, coef_size,
                  coef_table, coef_ctu, coef_last, coef_first, coef_data}),
    .out_valid  (coef_buf_valid),
    .out_ready  (coef_buf_ready),
    .out_data   ({coef_buf_tag, coef_buf_scan, coef_buf_lambda, coef_buf_qp, coef_buf_comp,
                  coef_buf_size, coef_buf_table, coef_buf_ctu, coef_buf_last, coef_buf_first,
                  coef_buf_data})
  );

  logic                 ctx_buf_valid;
  logic                 ctx_buf_ready;
  logic [63:0]          ctx_buf_data;
  logic                 ctx_buf_first;
  logic                 ctx_buf_last;
  logic [1:0]           ctx_buf_table;

  rdoq_skid #(
    .WIDTH (CTX_BITS)
  ) ctx_skid (
    .clk        (clk),
    .rst_n      (reset_n[RESET_CONTEXT]),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .in_valid   (ctx_valid),
    .in_ready   (ctx_ready),
    .in_data    ({ctx_table, ctx_last, ctx_first, ctx_data}),
    .out_valid  (ctx_buf_valid),
    .out_ready  (ctx_buf_ready),
    .out_data   ({ctx_buf_table, ctx_buf_last, ctx_buf_first, ctx_buf_data})
  );

  logic                 lvl_buf_valid;
  logic                 lvl_buf_ready;
  logic [127:0]         lvl_buf_data;
  logic                 lvl_buf_first;
  logic                 lvl_buf_last;
  logic [7:0]           lvl_buf_tag;

  rdoq_skid #(
    .WIDTH (LVL_BITS)
  ) lvl_skid (
    .clk        (clk),
    .rst_n      (reset_n[RESET_OUTPUT]),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .in_valid   (lvl_buf_valid),
    .in_ready   (lvl_buf_ready),
    .in_data    ({lvl_buf_tag, lvl_buf_last, lvl_buf_first, lvl_buf_data}),
    .out_valid  (lvl_valid),
    .out_ready  (lvl_ready),
    .out_data   ({lvl_tag, lvl_last, lvl_first, lvl_data})
  );

  logic                 cost_buf_valid;
  logic                 cost_buf_ready;
  logic [63:0]          cost_buf_data;

  rdoq_skid #(
    .WIDTH (64)
  ) cost_skid (
    .clk        (clk),
    .rst_n      (reset_n[RESET_OUTPUT]),
    .port_rst_n (rst_n),
    .scan_en    (scan_en),
    .in_valid   (cost_buf_valid),
    .in_ready   (cost_buf_ready),
    .in_data    (cost_buf_data),
    .out_valid  (cost_valid),
    .out_ready  (cost_ready),
    .out_data   (cost_data)
  );

  // --------------------------------------------------------------------------
  // Dispatcher
  // --------------------------------------------------------------------------

  logic [LANES-1:0]         dw_valid;
  logic [LANES-1:0]         dw_ready;
  logic [127:0]             dw_data;
  logic [6:0]               dw_word;
  logic                     dw_first;
  logic                     dw_last;
  rdoq_pkg::unit_params_t   dw_params;
  logic [LANES-1:0]         dw_abort;

  logic [LANES-1:0][8:0]    ls_free_words;
  logic [LANES-1:0]         ls_free_entry;
  logic [LANES-1:0][6:0]    ls_units;
  logic [LANES-1:0][11:0]   ls_queued;

  logic                     ctu_valid;
  logic [1:0]               ctu_number;
  logic                     assign_valid;
  logic [LANE_BITS-1:0]     assign_lane;
  logic                     assign_bank;
  logic [LANES-1:0][3:0]    lane_tables;
  logic                     marker_ok;

  logic                     ord_valid;
  logic [LANE_BITS-1:0]     ord_lane;
  logic [FREE_BITS-1:0]     ord_free;

  logic [31:0]              units_in;
  logic [31:0]              units_out;
  logic [31:0]              beats_dropped;
  logic [31:0]              loads_dropped;
  logic [31:0]              ctus;
  logic                     counters_clear;

  rdoq_dispatch #(
    .LANES       (LANES),
    .ORDER_DEPTH (ORDER_DEPTH)
  ) dispatch (
    .clk            (clk),
    .rst_n          (reset_n[RESET_DISPATCH]),
    .scan_en        (scan_en),
    .coef_valid     (coef_buf_valid),
    .coef_ready     (coef_buf_ready),
    .coef_data      (coef_buf_data),
    .coef_first     (coef_buf_first),
    .coef_last      (coef_buf_last),
    .coef_ctu       (coef_buf_ctu),
    .coef_table     (coef_buf_table),
    .coef_size      (coef_buf_size),
    .coef_comp      (coef_buf_comp),
    .coef_qp        (coef_buf_qp),
    .coef_lambda    (coef_buf_lambda),
    .coef_scan      (coef_buf_scan),
    .coef_tag       (coef_buf_tag),
    .dw_valid       (dw_valid),
    .dw_ready       (dw_ready),
    .dw_data        (dw_data),
    .dw_word        (dw_word),
    .dw_first       (dw_first),
    .dw_last        (dw_last),
    .dw_params      (dw_params),
    .dw_abort       (dw_abort),
    .ls_free_words  (ls_free_words),
    .ls_free_entry  (ls_free_entry),
    .ls_units       (ls_units),
    .ls_queued      (ls_queued),
    .ctu_valid      (ctu_valid),
    .ctu_number     (ctu_number),
    .assign_valid   (assign_valid),
    .assign_lane    (assign_lane),
    .assign_bank    (assign_bank),
    .lane_tables    (lane_tables),
    .marker_ok      (marker_ok),
    .ord_valid      (ord_valid),
    .ord_lane       (ord_lane),
    .ord_free       (ord_free),
    .counters_clear (counters_clear),
    .units_in       (units_in),
    .beats_dropped  (beats_dropped),
    .ctus           (ctus)
  );

  // --------------------------------------------------------------------------
  // Context loader
  // --------------------------------------------------------------------------

  logic [LANES-1:0]         release_valid;
  logic [LANES-1:0]         release_bank;
  logic [LANES-1:0][1:0]    bank_ready;
  logic [LANES-1:0]         cw_valid;
  logic [LANES-1:0]         cw_ready;
  logic [6:0]               cw_addr;
  logic [63:0]              cw_data;

  rdoq_ctx_load #(
    .LANES (LANES)
  ) ctx_load (
    .clk            (clk),
    .rst_n          (reset_n[RESET_CONTEXT]),
    .scan_en        (scan_en),
    .ctx_valid      (ctx_buf_valid),
    .ctx_ready      (ctx_buf_ready),
    .ctx_data       (ctx_buf_data),
    .ctx_first      (ctx_buf_first),
    .ctx_last       (ctx_buf_last),
    .ctx_table      (ctx_buf_table),
    .ctu_valid      (ctu_valid),
    .ctu_number     (ctu_number),
    .assign_valid   (assign_valid),
    .assign_lane    (assign_lane),
    .assign_bank    (assign_bank),
    .lane_tables    (lane_tables),
    .marker_ok      (marker_ok),
    .release_valid  (release_valid),
    .release_bank   (release_bank),
    .bank_ready     (bank_ready),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_addr        (cw_addr),
    .cw_data        (cw_data),
    .counters_clear (counters_clear),
    .loads_dropped  (loads_dropped)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic                     cfg_sdh;

  logic [LANES-1:0]         lo_valid;
  logic [LANES-1:0]         lo_ready;
  logic [LANES-1:0][127:0]  lo_data;
  logic [LANES-1:0]         lo_first;
  logic [LANES-1:0]         lo_last;
  logic [LANES-1:0][7:0]    lo_tag;
  logic [LANES-1:0]         lc_valid;
  logic [LANES-1:0]         lc_ready;
  logic [LANES-1:0][63:0]   lc_data;

  for (genvar i = 0; i < LANES; i++) begin : lane

    rdoq_lane core (
      .clk           (clk),
      .rst_n         (reset_n[RESET_LANE + i]),
      .scan_en       (scan_en),
      .cfg_sdh       (cfg_sdh),
      .dw_valid      (dw_valid[i]),
      .dw_ready      (dw_ready[i]),
      .dw_data       (dw_data),
      .dw_word       (dw_word),
      .dw_first      (dw_first),
      .dw_last       (dw_last),
      .dw_params     (dw_params),
      .dw_abort      (dw_abort[i]),
      .ls_free_words (ls_free_words[i]),
      .ls_free_entry (ls_free_entry[i]),
      .ls_units      (ls_units[i]),
      .ls_queued     (ls_queued[i]),
      .release_valid (release_valid[i]),
      .release_bank  (release_bank[i]),
      .bank_ready    (bank_ready[i]),
      .cw_valid      (cw_valid[i]),
      .cw_ready      (cw_ready[i]),
      .cw_addr       (cw_addr),
      .cw_data       (cw_data),
      .lo_valid      (lo_valid[i]),
      .lo_ready      (lo_ready[i]),
      .lo_data       (lo_data[i]),
      .lo_first      (lo_first[i]),
      .lo_last       (lo_last[i]),
      .lo_tag        (lo_tag[i]),
      .lc_valid      (lc_valid[i]),
      .lc_ready      (lc_ready[i]),
      .lc_data       (lc_data[i])
    );

  end

  // --------------------------------------------------------------------------
  // Output merge
  // --------------------------------------------------------------------------

  rdoq_out_merge #(
    .LANES (LANES),
    .DEPTH (ORDER_DEPTH)
  ) out_merge (
    .clk            (clk),
    .rst_n          (reset_n[RESET_OUTPUT]),
    .scan_en        (scan_en),
    .ord_valid      (ord_valid),
    .ord_lane       (ord_lane),
    .ord_free       (ord_free),
    .lo_valid       (lo_valid),
    .lo_ready       (lo_ready),
    .lo_data        (lo_data),
    .lo_first       (lo_first),
    .lo_last        (lo_last),
    .lo_tag         (lo_tag),
    .lc_valid       (lc_valid),
    .lc_ready       (lc_ready),
    .lc_data        (lc_data),
    .lvl_valid      (lvl_buf_valid),
    .lvl_ready      (lvl_buf_ready),
    .lvl_data       (lvl_buf_data),
    .lvl_first      (lvl_buf_first),
    .lvl_last       (lvl_buf_last),
    .lvl_tag        (lvl_buf_tag),
    .cost_valid     (cost_buf_valid),
    .cost_ready     (cost_buf_ready),
    .cost_data      (cost_buf_data),
    .cost_sent      (cost_valid && cost_ready),
    .counters_clear (counters_clear),
    .units_out      (units_out)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  rdoq_regs #(
    .LANES (LANES)
  ) regs (
    .clk            (clk),
    .rst_n          (reset_n[RESET_REGS]),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .units_in       (units_in),
    .units_out      (units_out),
    .beats_dropped  (beats_dropped),
    .loads_dropped  (loads_dropped),
    .ctus           (ctus),
    .cfg_sdh        (cfg_sdh),
    .counters_clear (counters_clear)
  );

endmodule
