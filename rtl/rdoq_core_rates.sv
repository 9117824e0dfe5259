// ==========================================================================
// rdoq_core_rates.sv: rate lookup and loop operand preparation
// ==========================================================================

module rdoq_core_rates
  import rdoq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Quantizer stage
  input  logic                       q_valid,
  input  logic                       q_id,
  input  logic [3:0]                 q_pos,
  input  logic [1:0]                 q_xp,
  input  logic [1:0]                 q_yp,
  input  logic                       q_sign,
  input  logic [19:0]                q_m,
  input  logic [39:0]                q_dist_zero,
  input  logic [12:0]                q_dist_floor,
  input  logic [12:0]                q_dist_ceil,
  input  logic [15:0][2:0]           q_delta,
  input  logic [4:0]                 q_bits_base,
  input  logic                       q_ge1,
  input  logic                       q_ge2,
  input  logic                       q_ge3,
  input  logic [4:0]                 q_rice_up_floor,
  input  logic [4:0]                 q_rice_up_ceil,
  input  logic [1:0][3:0]            q_sig_slot,
  input  logic                       q_known_flag,
  input  logic                       q_prev_neighbour,

  // Tables and group information
  input  logic [1:0][8:0][3:0][19:0] ctx_table,
  input  logic [1:0][1:0][3:0][23:0] last_table,
  input  unit_params_t [1:0]         info_params,
  input  logic [1:0]                 info_unit_first,
  input  logic [1:0]                 info_unit_last,
  input  logic [1:0][5:0]            info_index,
  input  logic [1:0][5:0]            info_raster,

  // Set of the group in the loop
  input  logic                       loop_set,

  // Buffer release after the last lookup of a group
  output logic                       free_valid,
  output logic                       free_id,

  // Loop operands
  output logic                       l_valid,
  output logic                       l_group_last,
  output logic                       l_unit_last,
  output logic                       l_ge1,
  output logic                       l_ge2,
  output logic [4:0]                 l_rice_up_floor,
  output logic [4:0]                 l_rice_up_ceil,
  output logic [3:0][20:0]           l_gt_floor,
  output logic [3:0][20:0]           l_gt_ceil,
  output logic [13:0]                l_dist_diff,
  output logic [1:0][22:0]           l_limit_floor,
  output logic [1:0][22:0]           l_limit_ceil,
  output logic [15:0][2:0]           l_delta,
  output logic [17:0]                l_lambda_3,
  output logic [18:0]                l_lambda_5,
  output logic [18:0]                l_lambda_7,

  // Payload for the record
  output logic                       l_id,
  output logic [3:0]                 l_pos,
  output logic                       l_sign,
  output logic [19:0]                l_m,
  output logic [39:0]                l_dist_zero,
  output logic [1:0][19:0]           l_sig_zero,
  output logic [1:0][19:0]           l_sig_one,
  output logic [15:0]                l_lambda,
  output logic [24:0]                l_plast,
  output logic [5:0]                 l_index,
  output logic [5:0]                 l_raster,
  output logic                       l_unit_first,
  output logic                       l_known_flag,
  output logic                       l_prev_neighbour
);

  // ------------------------------------------------------------------------
  // Table lookup
  // ------------------------------------------------------------------------

  logic [8:0][3:0][19:0] table_now;
  logic [15:0]           lambda;
  logic                  first;

  assign table_now  = ctx_table[q_id];
  assign lambda     = info_params[q_id].lambda;
  assign first      = q_pos == 4'd15;
  assign free_valid = q_valid && q_pos == 4'd0;
  assign free_id    = q_id;

  logic [1:0][19:0]      sig_zero;
  logic [1:0][19:0]      sig_one;
  logic [1:0][3:0][1:0][19:0] gt1;
  logic [1:0][1:0][19:0] gt2;
  logic [23:0]           last_x;
  logic [23:0]           last_y;
  logic                  vertical;

  // Significance slots 6 to 9 live in words 5 and 6
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [3:0] word;
      logic [3:0] slot;
      slot = q_sig_slot[v];
      case (slot[3:1])
        3'd0:    word = 4'd0;
        3'd1:    word = 4'd1;
        3'd2:    word = 4'd2;
        3'd3:    word = 4'd5;
        default: word = 4'd6;
      endcase
      sig_zero[v] = table_now[word][{slot[0], 1'b0}];
      sig_one[v]  = table_now[word][{slot[0], 1'b1}];
    end

    for (int s = 0; s < 2; s++) begin
      for (int g = 0; g < 4; g++) begin
        for (int b = 0; b < 2; b++) begin
          gt1[s][g][b] = table_now[3 + 2 * s + g / 2][2 * (g % 2) + b];
        end
      end
      for (int b = 0; b < 2; b++) begin
        gt2[s][b] = table_now[7][2 * s + b];
      end
    end

    vertical = info_params[q_id].scan == SCAN_VER;
    last_x = last_table[q_id][0][vertical ? q_yp : q_xp];
    last_y = last_table[q_id][1][vertical ? q_xp : q_yp];
  end

  // ------------------------------------------------------------------------
  // gt rates of the candidates, by gt slot
  // ------------------------------------------------------------------------

  // Slots 0 to 2 hold g = 1..3 and slot 3 holds g = 0, all for the set that
  // the loop has already chosen. The first position of a group always has
  // g = 1 but its set is decided in the loop, so slots 0 and 1 then hold
  // set s and set s+1. Slot 4 (a = 8) has no gt rates.
  logic [3:0][1:0][19:0] slot_gt1;
  logic [3:0][1:0][19:0] slot_gt2;
  logic [3:0]            slot_has_gt2;
  logic [3:0][20:0]      gt_floor;
  logic [3:0][20:0]      gt_ceil;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_gt1[j]     = gt1[loop_set][j + 1];
      slot_gt2[j]     = gt2[loop_set];
      slot_has_gt2[j] = 1'b1;
    end
    slot_gt1[3]     = gt1[loop_set][0];
    slot_gt2[3]     = gt2[loop_set];
    slot_has_gt2[3] = 1'b0;
    if (first) begin
      slot_gt1[0] = gt1[0][1];
      slot_gt2[0] = gt2[0];
      slot_gt1[1] = gt1[1][1];
      slot_gt2[1] = gt2[1];
    end

    for (int j = 0; j < 4; j++) begin
      logic [20:0] floor_two;
      logic [20:0] ceil_two;
      floor_two   = (slot_has_gt2[j] && q_ge2) ? 21'(slot_gt2[j][q_ge3]) : 21'd0;
      ceil_two    = (slot_has_gt2[j] && q_ge1) ? 21'(slot_gt2[j][q_ge2]) : 21'd0;
      gt_floor[j] = 21'(slot_gt1[j][q_ge2]) + floor_two;
      gt_ceil[j]  = 21'(slot_gt1[j][q_ge1]) + ceil_two;
    end
  end

  // ------------------------------------------------------------------------
  // Limits of the compares with level 0
  // ------------------------------------------------------------------------

  // A nonzero candidate costs less than 2^23. The limit is
  // cost(0) - D - P(sig, 1) - lambda * (1 + bits base), clamped to
  // [0, 2^22], which keeps every compare exact.
  function automatic logic [22:0] clamp_limit(logic big, logic [26:0] value);
    if (big || (!value[26] && value[25:0] > 26'h400000)) begin
      return 23'h400000;
    end
    if (value[26]) begin
      return 23'd0;
    end
    return value[22:0];
  endfunction

  logic [20:0]      base_rate;
  logic             zero_big;
  logic [1:0][22:0] limit_floor;
  logic [1:0][22:0] limit_ceil;

  assign base_rate = 21'(lambda) * (21'(q_bits_base) + 21'd1);
  assign zero_big  = q_dist_zero[39:24] != 16'd0;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      logic [26:0] common;
      common = 27'(q_dist_zero[23:0]) + 27'(sig_zero[v]) - 27'(sig_one[v]) - 27'(base_rate);
      limit_floor[v] = clamp_limit(zero_big, common - 27'(q_dist_floor));
      limit_ceil[v]  = clamp_limit(zero_big, common - 27'(q_dist_ceil));
    end
  end

  // ------------------------------------------------------------------------
  // Loop operand registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    l_group_last     <= q_pos == 4'd0;
    l_unit_last      <= q_pos == 4'd0 && info_unit_last[q_id];
    l_ge1            <= q_ge1;
    l_ge2            <= q_ge2;
    l_rice_up_floor     <= q_rice_up_floor;
    l_rice_up_ceil      <= q_rice_up_ceil;
    l_gt_floor       <= gt_floor;
    l_gt_ceil        <= gt_ceil;
    l_dist_diff      <= 14'(q_dist_ceil) - 14'(q_dist_floor);
    l_limit_floor    <= limit_floor;
    l_limit_ceil     <= limit_ceil;
    l_delta          <= q_delta;
    l_lambda_3       <= 18'(lambda) + (18'(lambda) << 1);
    l_lambda_5       <= 19'(lambda) + (19'(lambda) << 2);
    l_lambda_7       <= (19'(lambda) << 3) - 19'(lambda);
    l_id             <= q_id;
    l_pos            <= q_pos;
    l_sign           <= q_sign;
    l_m              <= q_m;
    l_dist_zero      <= q_dist_zero;
    l_sig_zero       <= sig_zero;
    l_sig_one        <= sig_one;
    l_lambda         <= lambda;
    l_plast          <= 25'(last_x) + 25'(last_y);
    l_index          <= info_index[q_id];
    l_raster         <= info_raster[q_id];
    l_unit_first     <= info_unit_first[q_id];
    l_known_flag     <= q_known_flag;
    l_prev_neighbour <= q_prev_neighbour;
  end

endmodule
