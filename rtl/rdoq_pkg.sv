// ==========================================================================
// rdoq_pkg.sv: shared types and constants of the rdoq block
// ==========================================================================

package rdoq_pkg;

  // Unit parameters
  typedef struct packed {
    logic [1:0]  size;
    logic [1:0]  comp;
    logic [5:0]  qp;
    logic [15:0] lambda;
    logic [1:0]  scan;
    logic [7:0]  tag;
    logic        bank;
  } unit_params_t;

  // Scan types
  localparam logic [1:0] SCAN_DIAG = 2'd0;
  localparam logic [1:0] SCAN_HOR  = 2'd1;
  localparam logic [1:0] SCAN_VER  = 2'd2;

  // Context table layout
  localparam int CTX_SIG_LUMA    = 0;
  localparam int CTX_SIG_CHROMA  = 27;
  localparam int CTX_GT1_LUMA    = 42;
  localparam int CTX_GT1_CHROMA  = 58;
  localparam int CTX_GT2_LUMA    = 66;
  localparam int CTX_GT2_CHROMA  = 70;
  localparam int CTX_LASTX       = 72;
  localparam int CTX_LASTY       = 90;
  localparam int CTX_CSBF_LUMA   = 108;
  localparam int CTX_CSBF_CHROMA = 110;

  // Cost widths
  localparam int COST_BITS = 40;

endpackage
