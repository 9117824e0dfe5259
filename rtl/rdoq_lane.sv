// ==========================================================================
// rdoq_lane.sv: one quantizer lane
// ==========================================================================

module rdoq_lane
  import rdoq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cfg_sdh,

  // Word writes from the dispatcher
  input  logic          dw_valid,
  output logic          dw_ready,
  input  logic [127:0]  dw_data,
  input  logic [6:0]    dw_word,
  input  logic          dw_first,
  input  logic          dw_last,
  input  unit_params_t  dw_params,
  input  logic          dw_abort,
  output logic [8:0]    ls_free_words,
  output logic          ls_free_entry,
  output logic [6:0]    ls_units,
  output logic [11:0]   ls_queued,

  // Context loader
  output logic          release_valid,
  output logic          release_bank,
  input  logic [1:0]    bank_ready,
  input  logic          cw_valid,
  output logic          cw_ready,
  input  logic [6:0]    cw_addr,
  input  logic [63:0]   cw_data,

  // Level beats
  output logic          lo_valid,
  input  logic          lo_ready,
  output logic [127:0]  lo_data,
  output logic          lo_first,
  output logic          lo_last,
  output logic [7:0]    lo_tag,

  // Cost beat
  output logic          lc_valid,
  input  logic          lc_ready,
  output logic [63:0]   lc_data
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The core and cost unit keep their clock for a few cycles after the
  // last record so that their pipelines settle before the gate closes. An
  // aborted unit may leave a context preload running, which needs 14.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  logic       busy;
  logic [3:0] drain;
  logic       gate_enable;
  logic       core_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= DRAIN_CYCLES;
    end else if (busy) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign gate_enable = !rst_n || busy || drain != 4'd0;

  rdoq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic          gd_valid;
  logic          gd_ready;
  logic          gd_unit_first;
  logic          gd_unit_last;
  logic [5:0]    gd_index;
  logic [5:0]    gd_raster;
  logic [2:0]    gd_xs;
  logic [2:0]    gd_ys;
  unit_params_t  gd_params;
  logic [6:0]    gd_slot;
  logic          pv_valid;
  unit_params_t  pv_params;
  logic [6:0]    pv_slot;
  logic          unit_abort;
  logic [1:0]    bank_ok;
  logic          cf_valid;
  logic          cf_ready;
  logic [15:0]   cf_coef;
  logic [3:0]    cf_pos;
  logic [1:0]    cf_xp;
  logic [1:0]    cf_yp;
  logic          cr_en;
  logic [6:0]    cr_addr;
  logic [63:0]   cr_data;
  logic          core_release_valid;
  logic          core_release_bank;

  logic          wb_valid;
  logic          wb_ready;
  logic [5:0]    wb_raster;
  logic [255:0]  wb_levels;
  logic          rc_valid;
  logic          rc_ready;
  logic [39:0]   rc_cost;
  logic [9:0]    rc_last;
  logic          rc_coded;
  logic [5:0]    rc_last_group;
  logic [7:0]    rc_tag;
  logic          early_valid;
  logic [255:0]  early_levels;
  logic [7:0]    early_tag;

  rdoq_lane_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dw_valid           (dw_valid),
    .dw_ready           (dw_ready),
    .dw_data            (dw_data),
    .dw_word            (dw_word),
    .dw_first           (dw_first),
    .dw_last            (dw_last),
    .dw_params          (dw_params),
    .dw_abort           (dw_abort),
    .ls_free_words      (ls_free_words),
    .ls_free_entry      (ls_free_entry),
    .ls_units           (ls_units),
    .ls_queued          (ls_queued),
    .bank_ready         (bank_ready),
    .cw_valid           (cw_valid),
    .cw_ready           (cw_ready),
    .cw_addr            (cw_addr),
    .cw_data            (cw_data),
    .core_release_valid (core_release_valid),
    .core_release_bank  (core_release_bank),
    .release_valid      (release_valid),
    .release_bank       (release_bank),
    .gd_valid           (gd_valid),
    .gd_ready           (gd_ready),
    .gd_unit_first      (gd_unit_first),
    .gd_unit_last       (gd_unit_last),
    .gd_index           (gd_index),
    .gd_raster          (gd_raster),
    .gd_xs              (gd_xs),
    .gd_ys              (gd_ys),
    .gd_params          (gd_params),
    .gd_slot            (gd_slot),
    .pv_valid           (pv_valid),
    .pv_params          (pv_params),
    .pv_slot            (pv_slot),
    .unit_abort         (unit_abort),
    .bank_ok            (bank_ok),
    .cf_valid           (cf_valid),
    .cf_ready           (cf_ready),
    .cf_coef            (cf_coef),
    .cf_pos             (cf_pos),
    .cf_xp              (cf_xp),
    .cf_yp              (cf_yp),
    .cr_en              (cr_en),
    .cr_addr            (cr_addr),
    .cr_data            (cr_data),
    .wb_valid           (wb_valid),
    .wb_ready           (wb_ready),
    .wb_raster          (wb_raster),
    .wb_levels          (wb_levels),
    .rc_valid           (rc_valid),
    .rc_ready           (rc_ready),
    .rc_cost            (rc_cost),
    .rc_last            (rc_last),
    .rc_coded           (rc_coded),
    .rc_last_group      (rc_last_group),
    .rc_tag             (rc_tag),
    .early_valid        (early_valid),
    .early_levels       (early_levels),
    .early_tag          (early_tag),
    .lo_valid           (lo_valid),
    .lo_ready           (lo_ready),
    .lo_data            (lo_data),
    .lo_first           (lo_first),
    .lo_last            (lo_last),
    .lo_tag             (lo_tag),
    .lc_valid           (lc_valid),
    .lc_ready           (lc_ready),
    .lc_data            (lc_data),
    .busy               (busy)
  );

  // ==========================================================================
  // Quantizer core
  // ==========================================================================

  logic          pr_valid;
  logic          pr_unit_first;
  logic          pr_unit_last;
  logic          pr_group_first;
  logic          pr_group_last;
  logic [3:0]    pr_pos;
  logic [5:0]    pr_group;
  logic [5:0]    pr_raster;
  logic [14:0]   pr_level;
  logic          pr_sign;
  logic [39:0]   pr_cc;
  logic [39:0]   pr_u;
  logic [19:0]   pr_sig1;
  logic [25:0]   pr_plast;
  logic [29:0]   pr_up;
  logic [29:0]   pr_down;
  logic [19:0]   pr_csbf0;
  logic [19:0]   pr_csbf1;
  logic          pr_flag;
  logic [1:0]    pr_scan;
  logic [7:0]    pr_tag;

  rdoq_lane_core u_core (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gd_valid       (gd_valid),
    .gd_ready       (gd_ready),
    .gd_unit_first  (gd_unit_first),
    .gd_unit_last   (gd_unit_last),
    .gd_index       (gd_index),
    .gd_raster      (gd_raster),
    .gd_xs          (gd_xs),
    .gd_ys          (gd_ys),
    .gd_params      (gd_params),
    .gd_slot        (gd_slot),
    .pv_valid       (pv_valid),
    .pv_params      (pv_params),
    .pv_slot        (pv_slot),
    .unit_abort     (unit_abort),
    .bank_ok        (bank_ok),
    .cf_valid       (cf_valid),
    .cf_ready       (cf_ready),
    .cf_coef        (cf_coef),
    .cf_pos         (cf_pos),
    .cf_xp          (cf_xp),
    .cf_yp          (cf_yp),
    .cr_en          (cr_en),
    .cr_addr        (cr_addr),
    .cr_data        (cr_data),
    .release_valid  (core_release_valid),
    .release_bank   (core_release_bank),
    .pr_valid       (pr_valid),
    .pr_unit_first  (pr_unit_first),
    .pr_unit_last   (pr_unit_last),
    .pr_group_first (pr_group_first),
    .pr_group_last  (pr_group_last),
    .pr_pos         (pr_pos),
    .pr_group       (pr_group),
    .pr_raster      (pr_raster),
    .pr_level       (pr_level),
    .pr_sign        (pr_sign),
    .pr_cc          (pr_cc),
    .pr_u           (pr_u),
    .pr_sig1        (pr_sig1),
    .pr_plast       (pr_plast),
    .pr_up          (pr_up),
    .pr_down        (pr_down),
    .pr_csbf0       (pr_csbf0),
    .pr_csbf1       (pr_csbf1),
    .pr_flag        (pr_flag),
    .pr_scan        (pr_scan),
    .pr_tag         (pr_tag)
  );

  // ==========================================================================
  // Cost unit
  // ==========================================================================

  rdoq_lane_cost u_cost (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_sdh        (cfg_sdh),
    .pr_valid       (pr_valid),
    .pr_unit_first  (pr_unit_first),
    .pr_unit_last   (pr_unit_last),
    .pr_group_first (pr_group_first),
    .pr_group_last  (pr_group_last),
    .pr_pos         (pr_pos),
    .pr_group       (pr_group),
    .pr_raster      (pr_raster),
    .pr_level       (pr_level),
    .pr_sign        (pr_sign),
    .pr_cc          (pr_cc),
    .pr_u           (pr_u),
    .pr_sig1        (pr_sig1),
    .pr_plast       (pr_plast),
    .pr_up          (pr_up),
    .pr_down        (pr_down),
    .pr_csbf0       (pr_csbf0),
    .pr_csbf1       (pr_csbf1),
    .pr_flag        (pr_flag),
    .pr_scan        (pr_scan),
    .pr_tag         (pr_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_raster      (wb_raster),
    .wb_levels      (wb_levels),
    .early_valid    (early_valid),
    .early_levels   (early_levels),
    .early_tag      (early_tag),
    .rc_valid       (rc_valid),
    .rc_ready       (rc_ready),
    .rc_cost        (rc_cost),
    .rc_last        (rc_last),
    .rc_coded       (rc_coded),
    .rc_last_group  (rc_last_group),
    .rc_tag         (rc_tag)
  );

endmodule
