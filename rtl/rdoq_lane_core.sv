// ==========================================================================
// rdoq_lane_core.sv: lane quantizer, rate lookup and level loop
// ==========================================================================

module rdoq_lane_core
  import rdoq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Group descriptors
  input  logic         gd_valid,
  output logic         gd_ready,
  input  logic         gd_unit_first,
  input  logic         gd_unit_last,
  input  logic [5:0]   gd_index,
  input  logic [5:0]   gd_raster,
  input  logic [2:0]   gd_xs,
  input  logic [2:0]   gd_ys,
  input  unit_params_t gd_params,
  input  logic [6:0]   gd_slot,

  // Newest unit, ahead of its descriptors
  input  logic         pv_valid,
  input  unit_params_t pv_params,
  input  logic [6:0]   pv_slot,
  input  logic         unit_abort,
  input  logic [1:0]   bank_ok,

  // Coefficients
  input  logic         cf_valid,
  output logic         cf_ready,
  input  logic [15:0]  cf_coef,
  input  logic [3:0]   cf_pos,
  input  logic [1:0]   cf_xp,
  input  logic [1:0]   cf_yp,

  // Context SRAM read port
  output logic         cr_en,
  output logic [6:0]   cr_addr,
  input  logic [63:0]  cr_data,

  // Context table release
  output logic         release_valid,
  output logic         release_bank,

  // Per-position records
  output logic         pr_valid,
  output logic         pr_unit_first,
  output logic         pr_unit_last,
  output logic         pr_group_first,
  output logic         pr_group_last,
  output logic [3:0]   pr_pos,
  output logic [5:0]   pr_group,
  output logic [5:0]   pr_raster,
  output logic [14:0]  pr_level,
  output logic         pr_sign,
  output logic [39:0]  pr_cc,
  output logic [39:0]  pr_u,
  output logic [19:0]  pr_sig1,
  output logic [25:0]  pr_plast,
  output logic [29:0]  pr_up,
  output logic [29:0]  pr_down,
  output logic [19:0]  pr_csbf0,
  output logic [19:0]  pr_csbf1,
  output logic         pr_flag,
  output logic [1:0]   pr_scan,
  output logic [7:0]   pr_tag
);

  // ------------------------------------------------------------------------
  // Context reads and rate tables
  // ------------------------------------------------------------------------

  logic                       free_valid;
  logic                       free_id;
  logic [1:0]                 buffer_open;
  logic [1:0]                 info_unit_first;
  logic [1:0]                 info_unit_last;
  logic [1:0][5:0]            info_index;
  logic [1:0][5:0]            info_raster;
  logic [1:0][2:0]            info_xs;
  logic [1:0][2:0]            info_ys;
  logic [1:0]                 info_prev_right;
  logic [1:0]                 info_prev_below;
  unit_params_t [1:0]         info_params;
  logic [1:0][8:0][3:0][19:0] ctx_table;
  logic [1:0][1:0][3:0][23:0] last_table;

  rdoq_core_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .gd_valid        (gd_valid),
    .gd_ready        (gd_ready),
    .gd_unit_first   (gd_unit_first),
    .gd_unit_last    (gd_unit_last),
    .gd_index        (gd_index),
    .gd_raster       (gd_raster),
    .gd_xs           (gd_xs),
    .gd_ys           (gd_ys),
    .gd_params       (gd_params),
    .gd_slot         (gd_slot),
    .pv_valid        (pv_valid),
    .pv_params       (pv_params),
    .pv_slot         (pv_slot),
    .unit_abort      (unit_abort),
    .bank_ok         (bank_ok),
    .cr_en           (cr_en),
    .cr_addr         (cr_addr),
    .cr_data         (cr_data),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .buffer_open     (buffer_open),
    .info_unit_first (info_unit_first),
    .info_unit_last  (info_unit_last),
    .info_index      (info_index),
    .info_raster     (info_raster),
    .info_xs         (info_xs),
    .info_ys         (info_ys),
    .info_prev_right (info_prev_right),
    .info_prev_below (info_prev_below),
    .info_params     (info_params),
    .ctx_table       (ctx_table),
    .last_table      (last_table)
  );

  // ------------------------------------------------------------------------
  // Coefficient intake
  // ------------------------------------------------------------------------

  // Groups alternate between the two table buffers in arrival order
  logic input_id;
  logic take;

  assign cf_ready = buffer_open[input_id];
  assign take     = cf_valid && cf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_id <= 1'b0;
    end else if (take && cf_pos == 4'd0) begin
      input_id <= !input_id;
    end
  end

  // ------------------------------------------------------------------------
  // Loop flags of the groups of the current unit
  // ------------------------------------------------------------------------

  // A flag is always written by its own unit before a later group reads
  // it, so the vector is never cleared.
  logic [63:0] group_flags;
  logic        flag_write;
  logic [5:0]  flag_raster;
  logic        flag_value;

  // Blocks of 16 flags, one gate each
  for (genvar k = 0; k < 4; k++) begin : g_group_flags_gate
    logic group_flags_load;
    logic group_flags_clk;

    assign group_flags_load = !rst_n || (flag_write && flag_raster[5:4] == 2'(k));

    rdoq_clock_gate u_group_flags_gate (
      .clk         (clk),
      .enable      (group_flags_load),
      .test_enable (scan_en),
      .gated_clk   (group_flags_clk)
    );

    always_ff @(posedge group_flags_clk) begin
      if (!rst_n) begin
        group_flags[16*k +: 16] <= '0;
      end else begin
        for (int r = 16 * k; r < 16 * k + 16; r++) begin
          if (flag_write && flag_raster == 6'(r)) begin
            group_flags[r] <= flag_value;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Quantizer
  // ------------------------------------------------------------------------

  logic             q_valid;
  logic             q_id;
  logic [3:0]       q_pos;
  logic [1:0]       q_xp;
  logic [1:0]       q_yp;
  logic             q_sign;
  logic [19:0]      q_m;
  logic [39:0]      q_dist_zero;
  logic [12:0]      q_dist_floor;
  logic [12:0]      q_dist_ceil;
  logic [15:0][2:0] q_delta;
  logic [4:0]       q_bits_base;
  logic             q_ge1;
  logic             q_ge2;
  logic             q_ge3;
  logic [4:0]       q_rice_up_floor;
  logic [4:0]       q_rice_up_ceil;
  logic [1:0][3:0]  q_sig_slot;
  logic             q_known_flag;
  logic             q_prev_neighbour;

  rdoq_core_quant u_quant (
    .clk              (clk),
    .rst_n            (rst_n),
    .take             (take),
    .take_coef        (cf_coef),
    .take_pos         (cf_pos),
    .take_xp          (cf_xp),
    .take_yp          (cf_yp),
    .take_id          (input_id),
    .info_params      (info_params),
    .info_raster      (info_raster),
    .info_xs          (info_xs),
    .info_ys          (info_ys),
    .info_prev_right  (info_prev_right),
    .info_prev_below  (info_prev_below),
    .group_flags      (group_flags),
    .q_valid          (q_valid),
    .q_id             (q_id),
    .q_pos            (q_pos),
    .q_xp             (q_xp),
    .q_yp             (q_yp),
    .q_sign           (q_sign),
    .q_m              (q_m),
    .q_dist_zero      (q_dist_zero),
    .q_dist_floor     (q_dist_floor),
    .q_dist_ceil      (q_dist_ceil),
    .q_delta          (q_delta),
    .q_bits_base      (q_bits_base),
    .q_ge1            (q_ge1),
    .q_ge2            (q_ge2),
    .q_ge3            (q_ge3),
    .q_rice_up_floor     (q_rice_up_floor),
    .q_rice_up_ceil      (q_rice_up_ceil),
    .q_sig_slot       (q_sig_slot),
    .q_known_flag     (q_known_flag),
    .q_prev_neighbour (q_prev_neighbour)
  );

  // ------------------------------------------------------------------------
  // Rate lookup
  // ------------------------------------------------------------------------

  logic              state_set;
  logic              state_neighbour;

  logic              l_valid;
  logic              l_group_last;
  logic              l_unit_last;
  logic              l_ge1;
  logic              l_ge2;
  logic [4:0]        l_rice_up_floor;
  logic [4:0]        l_rice_up_ceil;
  logic [3:0][20:0]  l_gt_floor;
  logic [3:0][20:0]  l_gt_ceil;
  logic [13:0]       l_dist_diff;
  logic [1:0][22:0]  l_limit_floor;
  logic [1:0][22:0]  l_limit_ceil;
  logic [15:0][2:0]  l_delta;
  logic [17:0]       l_lambda_3;
  logic [18:0]       l_lambda_5;
  logic [18:0]       l_lambda_7;
  logic              l_id;
  logic [3:0]        l_pos;
  logic              l_sign;
  logic [19:0]       l_m;
  logic [39:0]       l_dist_zero;
  logic [1:0][19:0]  l_sig_zero;
  logic [1:0][19:0]  l_sig_one;
  logic [15:0]       l_lambda;
  logic [24:0]       l_plast;
  logic [5:0]        l_index;
  logic [5:0]        l_raster;
  logic              l_unit_first;
  logic              l_known_flag;
  logic              l_prev_neighbour;

  rdoq_core_rates u_rates (
    .clk              (clk),
    .rst_n            (rst_n),
    .q_valid          (q_valid),
    .q_id             (q_id),
    .q_pos            (q_pos),
    .q_xp             (q_xp),
    .q_yp             (q_yp),
    .q_sign           (q_sign),
    .q_m              (q_m),
    .q_dist_zero      (q_dist_zero),
    .q_dist_floor     (q_dist_floor),
    .q_dist_ceil      (q_dist_ceil),
    .q_delta          (q_delta),
    .q_bits_base      (q_bits_base),
    .q_ge1            (q_ge1),
    .q_ge2            (q_ge2),
    .q_ge3            (q_ge3),
    .q_rice_up_floor     (q_rice_up_floor),
    .q_rice_up_ceil      (q_rice_up_ceil),
    .q_sig_slot       (q_sig_slot),
    .q_known_flag     (q_known_flag),
    .q_prev_neighbour (q_prev_neighbour),
    .ctx_table        (ctx_table),
    .last_table       (last_table),
    .info_params      (info_params),
    .info_unit_first  (info_unit_first),
    .info_unit_last   (info_unit_last),
    .info_index       (info_index),
    .info_raster      (info_raster),
    .loop_set         (state_set),
    .free_valid       (free_valid),
    .free_id          (free_id),
    .l_valid          (l_valid),
    .l_group_last     (l_group_last),
    .l_unit_last      (l_unit_last),
    .l_ge1            (l_ge1),
    .l_ge2            (l_ge2),
    .l_rice_up_floor     (l_rice_up_floor),
    .l_rice_up_ceil      (l_rice_up_ceil),
    .l_gt_floor       (l_gt_floor),
    .l_gt_ceil        (l_gt_ceil),
    .l_dist_diff      (l_dist_diff),
    .l_limit_floor    (l_limit_floor),
    .l_limit_ceil     (l_limit_ceil),
    .l_delta          (l_delta),
    .l_lambda_3       (l_lambda_3),
    .l_lambda_5       (l_lambda_5),
    .l_lambda_7       (l_lambda_7),
    .l_id             (l_id),
    .l_pos            (l_pos),
    .l_sign           (l_sign),
    .l_m              (l_m),
    .l_dist_zero      (l_dist_zero),
    .l_sig_zero       (l_sig_zero),
    .l_sig_one        (l_sig_one),
    .l_lambda         (l_lambda),
    .l_plast          (l_plast),
    .l_index          (l_index),
    .l_raster         (l_raster),
    .l_unit_first     (l_unit_first),
    .l_known_flag     (l_known_flag),
    .l_prev_neighbour (l_prev_neighbour)
  );

  // ------------------------------------------------------------------------
  // Level loop
  // ------------------------------------------------------------------------

  logic       d_valid;
  logic       d_floor;
  logic       d_ceil;
  logic       d_full;
  logic [1:0] d_g;
  logic [2:0] d_rice;
  logic       d_flag;

  rdoq_core_loop u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .l_valid         (l_valid),
    .l_group_last    (l_group_last),
    .l_unit_last     (l_unit_last),
    .l_ge1           (l_ge1),
    .l_ge2           (l_ge2),
    .l_rice_up_floor    (l_rice_up_floor),
    .l_rice_up_ceil     (l_rice_up_ceil),
    .l_gt_floor      (l_gt_floor),
    .l_gt_ceil       (l_gt_ceil),
    .l_dist_diff     (l_dist_diff),
    .l_limit_floor   (l_limit_floor),
    .l_limit_ceil    (l_limit_ceil),
    .l_delta         (l_delta),
    .l_lambda        (l_lambda),
    .l_lambda_3      (l_lambda_3),
    .l_lambda_5      (l_lambda_5),
    .l_lambda_7      (l_lambda_7),
    .state_set       (state_set),
    .state_neighbour (state_neighbour),
    .d_valid         (d_valid),
    .d_floor         (d_floor),
    .d_ceil          (d_ceil),
    .d_full          (d_full),
    .d_g             (d_g),
    .d_rice          (d_rice),
    .d_flag          (d_flag)
  );

  // ------------------------------------------------------------------------
  // Record
  // ------------------------------------------------------------------------

  rdoq_core_post u_post (
    .clk              (clk),
    .rst_n            (rst_n),
    .l_valid          (l_valid),
    .l_group_last     (l_group_last),
    .l_unit_last      (l_unit_last),
    .l_id             (l_id),
    .l_pos            (l_pos),
    .l_sign           (l_sign),
    .l_m              (l_m),
    .l_dist_zero      (l_dist_zero),
    .l_sig_zero       (l_sig_zero),
    .l_sig_one        (l_sig_one),
    .l_lambda         (l_lambda),
    .l_plast          (l_plast),
    .l_index          (l_index),
    .l_raster         (l_raster),
    .l_unit_first     (l_unit_first),
    .l_known_flag     (l_known_flag),
    .l_prev_neighbour (l_prev_neighbour),
    .state_set        (state_set),
    .state_neighbour  (state_neighbour),
    .ctx_table        (ctx_table),
    .info_params      (info_params),
    .d_valid          (d_valid),
    .d_floor          (d_floor),
    .d_ceil           (d_ceil),
    .d_full           (d_full),
    .d_g              (d_g),
    .d_rice           (d_rice),
    .d_flag           (d_flag),
    .flag_write       (flag_write),
    .flag_raster      (flag_raster),
    .flag_value       (flag_value),
    .pr_valid         (pr_valid),
    .pr_unit_first    (pr_unit_first),
    .pr_unit_last     (pr_unit_last),
    .pr_group_first   (pr_group_first),
    .pr_group_last    (pr_group_last),
    .pr_pos           (pr_pos),
    .pr_group         (pr_group),
    .pr_raster        (pr_raster),
    .pr_level         (pr_level),
    .pr_sign          (pr_sign),
    .pr_cc            (pr_cc),
    .pr_u             (pr_u),
    .pr_sig1          (pr_sig1),
    .pr_plast         (pr_plast),
    .pr_up            (pr_up),
    .pr_down          (pr_down),
    .pr_csbf0         (pr_csbf0),
    .pr_csbf1         (pr_csbf1),
    .pr_flag          (pr_flag),
    .pr_scan          (pr_scan),
    .pr_tag           (pr_tag)
  );

endmodule
