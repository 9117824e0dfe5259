// ==========================================================================
// rdoq_core_post.sv: chosen cost and change costs of each position
// ==========================================================================

module rdoq_core_post
  import rdoq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Loop stage payload
  input  logic                       l_valid,
  input  logic                       l_group_last,
  input  logic                       l_unit_last,
  input  logic                       l_id,
  input  logic [3:0]                 l_pos,
  input  logic                       l_sign,
  input  logic [19:0]                l_m,
  input  logic [39:0]                l_dist_zero,
  input  logic [1:0][19:0]           l_sig_zero,
  input  logic [1:0][19:0]           l_sig_one,
  input  logic [15:0]                l_lambda,
  input  logic [24:0]                l_plast,
  input  logic [5:0]                 l_index,
  input  logic [5:0]                 l_raster,
  input  logic                       l_unit_first,
  input  logic                       l_known_flag,
  input  logic                       l_prev_neighbour,
  input  logic                       state_set,
  input  logic                       state_neighbour,
  input  logic [1:0][8:0][3:0][19:0] ctx_table,
  input  unit_params_t [1:0]         info_params,

  // Loop decision
  input  logic                       d_valid,
  input  logic                       d_floor,
  input  logic                       d_ceil,
  input  logic                       d_full,
  input  logic [1:0]                 d_g,
  input  logic [2:0]                 d_rice,
  input  logic                       d_flag,

  // Loop flag of a finished group
  output logic                       flag_write,
  output logic [5:0]                 flag_raster,
  output logic                       flag_value,

  // Per-position record
  output logic                       pr_valid,
  output logic                       pr_unit_first,
  output logic                       pr_unit_last,
  output logic                       pr_group_first,
  output logic                       pr_group_last,
  output logic [3:0]                 pr_pos,
  output logic [5:0]                 pr_group,
  output logic [5:0]                 pr_raster,
  output logic [14:0]                pr_level,
  output logic                       pr_sign,
  output logic [39:0]                pr_cc,
  output logic [39:0]                pr_u,
  output logic [19:0]                pr_sig1,
  output logic [25:0]                pr_plast,
  output logic [29:0]                pr_up,
  output logic [29:0]                pr_down,
  output logic [19:0]                pr_csbf0,
  output logic [19:0]                pr_csbf1,
  output logic                       pr_flag,
  output logic [1:0]                 pr_scan,
  output logic [7:0]                 pr_tag
);

  function automatic logic [3:0] top_bit(logic [14:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] level_bits(logic [14:0] v, logic [2:0] k);
    logic [14:0] limit;
    limit = 15'd3 << k;
    if (v < limit) begin
      return 5'(v >> k) + 5'd1 + {2'd0, k};
    end
    return 5'd4 - {2'd0, k} + {top_bit(v - (15'd2 << k)), 1'b0};
  endfunction

  // ------------------------------------------------------------------------
  // Group copies, taken when the first position of a group is in the loop
  // ------------------------------------------------------------------------

  logic [1:0]            scan_copy;
  logic [7:0]            tag_copy;
  logic                  csbf_select;

  assign csbf_select = l_known_flag || (l_prev_neighbour && state_neighbour);

  always_ff @(posedge clk) begin
    if (l_valid && l_pos == 4'd15 && l_unit_first) begin
      scan_copy <= info_params[l_id].scan;
      tag_copy  <= info_params[l_id].tag;
    end
  end

  // ------------------------------------------------------------------------
  // Loop stage payload register
  // ------------------------------------------------------------------------

  logic             p0_group_last;
  logic             p0_unit_last;
  logic [3:0]       p0_pos;
  logic             p0_sign;
  logic [19:0]      p0_m;
  logic [13:0]      p0_floor;
  logic [5:0]       p0_frac;
  logic [39:0]      p0_dist_zero;
  logic [19:0]      p0_sig_zero;
  logic [19:0]      p0_sig_one;
  logic [15:0]      p0_lambda;
  logic [24:0]      p0_plast;
  logic [5:0]       p0_index;
  logic [5:0]       p0_raster;
  logic             p0_unit_first;
  logic             p0_id;
  logic             p0_set;
  logic             p0_csbf_select;

  always_ff @(posedge clk) begin
    p0_group_last <= l_group_last;
    p0_unit_last  <= l_unit_last;
    p0_pos        <= l_pos;
    p0_sign       <= l_sign;
    p0_m          <= l_m;
    p0_dist_zero  <= l_dist_zero;
    p0_sig_zero   <= l_sig_zero[state_neighbour];
    p0_sig_one    <= l_sig_one[state_neighbour];
    p0_lambda     <= l_lambda;
    p0_plast      <= l_plast;
    p0_index      <= l_index;
    p0_raster     <= l_raster;
    p0_unit_first <= l_unit_first;
    p0_id          <= l_id;
    p0_set         <= state_set;
    p0_csbf_select <= csbf_select;
  end

  assign p0_floor = p0_m[19:6];
  assign p0_frac  = p0_m[5:0];

  assign flag_write  = d_valid && p0_group_last;

  // Group rates, read from the table two cycles after the lookup. The
  // buffer is refilled once its group has left the lookup, and the first
  // product of the refill lands four cycles later, so it still holds them.
  logic [3:0][1:0][19:0] gt1_rate;
  logic [1:0][19:0]      gt2_rate;
  logic [1:0][19:0]      csbf_rate;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int b = 0; b < 2; b++) begin
        gt1_rate[g][b] = ctx_table[p0_id][3 + 2 * 32'(p0_set) + g / 2][2 * (g % 2) + b];
      end
    end
    for (int b = 0; b < 2; b++) begin
      gt2_rate[b]  = ctx_table[p0_id][7][2 * 32'(p0_set) + b];
      csbf_rate[b] = ctx_table[p0_id][8][2 * 32'(p0_csbf_select) + b];
    end
  end
  assign flag_raster = p0_raster;
  assign flag_value  = d_flag;

  // ------------------------------------------------------------------------
  // Stage 1: levels around the choice, distortions, gt rates, bit counts
  // ------------------------------------------------------------------------

  // Index 0 is l-1, 1 is l, 2 is l+1
  logic [14:0]      level;
  logic [2:0][14:0] near;
  logic [2:0]       near_zero;
  logic [2:0][29:0] near_dist;
  logic [2:0][20:0] near_gt;
  logic [2:0][4:0]  near_bits;
  logic [2:0]       near_rem;
  logic [1:0]       base;
  logic             e_flag;
  logic [12:0]      dist_floor;
  logic [12:0]      dist_ceil;
  logic [13:0]      dist_below;
  logic [14:0]      dist_above;

  always_comb begin
    level = d_ceil ? {1'b0, p0_floor} + 15'd1 : d_floor ? {1'b0, p0_floor} : 15'd0;
    near[0] = level - 15'd1;
    near[1] = level;
    near[2] = level + 15'd1;
    e_flag  = d_g == 2'd0;
    base    = d_full ? 2'd1 : (e_flag ? 2'd2 : 2'd3);

    dist_floor = 13'(p0_frac * p0_frac);
    dist_ceil  = 13'((13'd64 - 13'(p0_frac)) * (13'd64 - 13'(p0_frac)));
    dist_below = 14'((14'd64 + 14'(p0_frac)) * (14'd64 + 14'(p0_frac)));
    dist_above = 15'((15'd128 - 15'(p0_frac)) * (15'd128 - 15'(p0_frac)));

    // Level 0 keeps D(0) apart, so that D(1) is held as D(1) - D(0)
    if (d_ceil) begin
      near_dist[0] = 30'(dist_floor);
      near_dist[1] = 30'(dist_ceil);
      near_dist[2] = 30'(dist_above);
    end else if (d_floor) begin
      near_dist[0] = 30'(dist_below);
      near_dist[1] = 30'(dist_floor);
      near_dist[2] = 30'(dist_ceil);
    end else begin
      near_dist[0] = 30'd0;
      near_dist[1] = 30'd0;
      near_dist[2] = 30'd4096 - {3'd0, p0_m, 7'd0};
    end

    for (int i = 0; i < 3; i++) begin
      logic [14:0] value;
      near_zero[i] = near[i] == 15'd0;
      near_rem[i]  = near[i] >= {13'd0, base};
      value        = near[i] - {13'd0, base};
      near_bits[i] = level_bits(value, d_rice);
      near_gt[i]   = '0;
      if (!d_full) begin
        near_gt[i] = 21'(gt1_rate[d_g][near[i] > 15'd1]);
        if (!e_flag && near[i] >= 15'd2) begin
          near_gt[i] = near_gt[i] + 21'(gt2_rate[near[i] > 15'd2]);
        end
      end
    end
  end

  logic             p1_valid;
  logic             p1_group_last;
  logic             p1_unit_last;
  logic [3:0]       p1_pos;
  logic             p1_sign;
  logic [14:0]      p1_level;
  logic [39:0]      p1_dist_zero;
  logic [19:0]      p1_sig_zero;
  logic [19:0]      p1_sig_one;
  logic [15:0]      p1_lambda;
  logic [24:0]      p1_plast;
  logic [5:0]       p1_index;
  logic [5:0]       p1_raster;
  logic             p1_unit_first;
  logic             p1_flag;
  logic [1:0][19:0] p1_csbf;
  logic [2:0]       p1_zero;
  logic [2:0][29:0] p1_dist;
  logic [2:0][20:0] p1_gt;
  logic [2:0][5:0]  p1_factor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_group_last <= p0_group_last;
    p1_unit_last  <= p0_unit_last;
    p1_pos        <= p0_pos;
    p1_sign       <= p0_sign;
    p1_level      <= level;
    p1_dist_zero  <= p0_dist_zero;
    p1_sig_zero   <= p0_sig_zero;
    p1_sig_one    <= p0_sig_one;
    p1_lambda     <= p0_lambda;
    p1_plast      <= p0_plast;
    p1_index      <= p0_index;
    p1_raster     <= p0_raster;
    p1_unit_first <= p0_unit_first;
    p1_flag       <= d_flag;
    p1_csbf       <= (p0_index == 6'd0) ? '0 : csbf_rate;
    p1_zero       <= near_zero;
    p1_dist       <= near_dist;
    p1_gt         <= near_gt;
    for (int i = 0; i < 3; i++) begin
      p1_factor[i] <= near_rem[i] ? 6'(near_bits[i]) + 6'd1 : 6'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: costs of l-1, l and l+1, and the record
  // ------------------------------------------------------------------------

  // Every level other than 0 costs less than 2^23, and D(0) is below 2^14
  // when level 1 is chosen. Only the chosen cost of level 0 needs the full
  // width, so the three costs are taken relative to D(0) for level 0 and
  // kept in 30 bits.
  logic [2:0][29:0] cost;
  logic             level_zero;
  logic [40:0]      chosen;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (p1_zero[i]) begin
        cost[i] = p1_dist[i] + 30'(p1_sig_zero);
      end else begin
        cost[i] = p1_dist[i] + 30'(p1_sig_one) + 30'(p1_gt[i])
                + 30'(22'(p1_lambda) * 22'(p1_factor[i]));
      end
    end
    level_zero = p1_level == 15'd0;
    chosen     = (level_zero ? 41'(p1_dist_zero) : 41'd0) + 41'(cost[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= 1'b0;
    end else begin
      pr_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pr_unit_first  <= p1_unit_first && p1_pos == 4'd15;
    pr_unit_last   <= p1_unit_last;
    pr_group_first <= p1_pos == 4'd15;
    pr_group_last  <= p1_group_last;
    pr_pos         <= p1_pos;
    pr_group       <= p1_index;
    pr_raster      <= p1_raster;
    pr_level       <= p1_level;
    pr_sign        <= p1_sign;
    pr_cc          <= chosen[39:0];
    pr_u           <= p1_dist_zero;
    pr_sig1        <= p1_sig_one;
    pr_plast       <= 26'(p1_plast);
    pr_up          <= cost[2] - cost[1];
    pr_down        <= level_zero ? 30'd0 : cost[0] - cost[1];
    pr_csbf0       <= p1_csbf[0];
    pr_csbf1       <= p1_csbf[1];
    pr_flag        <= p1_flag;
    pr_scan        <= scan_copy;
    pr_tag         <= tag_copy;
  end

endmodule
