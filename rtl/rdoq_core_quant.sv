// ==========================================================================
// rdoq_core_quant.sv: quantizer, distortions and remaining-level bits
// ==========================================================================

module rdoq_core_quant
  import rdoq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Coefficient taken from the lane buffer
  input  logic                take,
  input  logic [15:0]         take_coef,
  input  logic [3:0]          take_pos,
  input  logic [1:0]          take_xp,
  input  logic [1:0]          take_yp,
  input  logic                take_id,

  // Group information and loop flags of the unit
  input  unit_params_t [1:0]  info_params,
  input  logic [1:0][5:0]     info_raster,
  input  logic [1:0][2:0]     info_xs,
  input  logic [1:0][2:0]     info_ys,
  input  logic [1:0]          info_prev_right,
  input  logic [1:0]          info_prev_below,
  input  logic [63:0]         group_flags,

  // Stage 4 registers
  output logic                q_valid,
  output logic                q_id,
  output logic [3:0]          q_pos,
  output logic [1:0]          q_xp,
  output logic [1:0]          q_yp,
  output logic                q_sign,
  output logic [19:0]         q_m,
  output logic [39:0]         q_dist_zero,
  output logic [12:0]         q_dist_floor,
  output logic [12:0]         q_dist_ceil,
  output logic [15:0][2:0]    q_delta,
  output logic [4:0]          q_bits_base,
  output logic                q_ge1,
  output logic                q_ge2,
  output logic                q_ge3,
  output logic [4:0]          q_rice_up_floor,
  output logic [4:0]          q_rice_up_ceil,
  output logic [1:0][3:0]     q_sig_slot,
  output logic                q_known_flag,
  output logic                q_prev_neighbour
);

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------

  function automatic logic [14:0] scale_of(logic [5:0] qp);
    case (qp % 6'd6)
      0:       return 15'd26214;
      1:       return 15'd23302;
      2:       return 15'd20560;
      3:       return 15'd18396;
      4:       return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [3:0] top_bit(logic [13:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (value[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Remaining-level bits of v with Rice parameter k
  function automatic logic [4:0] level_bits(logic [13:0] v, int k);
    if (v < 14'(3 << k)) begin
      return 5'((v >> k) + 14'(1 + k));
    end
    return 5'(4 - k) + {top_bit(v - 14'(2 << k)), 1'b0};
  endfunction

  localparam logic [15:0][3:0] SIG_4X4 = {
    4'd8, 4'd8, 4'd7, 4'd7, 4'd8, 4'd8, 4'd6, 4'd6,
    4'd5, 4'd4, 4'd3, 4'd2, 4'd5, 4'd4, 4'd1, 4'd0
  };

  // ------------------------------------------------------------------------
  // Stage 1: |c| * S, partial products
  // ------------------------------------------------------------------------

  // The coefficient comes straight from the feed flip-flops of the buffer.
  logic [5:0]   take_qp;
  logic [1:0]   take_size;
  logic [14:0]  take_scale;
  logic         take_negative;
  logic [4:0]   take_shift;
  logic [30:0]  s2_product;

  assign take_qp       = info_params[take_id].qp;
  assign take_size     = info_params[take_id].size;
  assign take_scale    = scale_of(take_qp);
  assign take_negative = take_coef[15];
  assign take_shift    = 5'd13 + 5'(take_qp / 6'd6) - {3'd0, take_size};

  // |c| * S = (c ^ sign) * S + sign * S
  rdoq_core_mul #(.AW(15), .BW(16), .CW(15), .PW(31)) u_scale_mul (
    .clk (clk),
    .a   (take_scale),
    .b   (take_coef ^ {16{take_negative}}),
    .c   (take_negative ? take_scale : 15'd0),
    .p   (s2_product)
  );

  logic        s1_valid;
  logic        s1_id;
  logic [3:0]  s1_pos;
  logic [1:0]  s1_xp;
  logic [1:0]  s1_yp;
  logic        s1_sign;
  logic [4:0]  s1_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    s1_id    <= take_id;
    s1_pos   <= take_pos;
    s1_xp    <= take_xp;
    s1_yp    <= take_yp;
    s1_sign  <= take_negative;
    s1_shift <= take_shift;
  end

  // ------------------------------------------------------------------------
  // Stage 2: final add and shift to m
  // ------------------------------------------------------------------------

  logic        s2_valid;
  logic        s2_id;
  logic [3:0]  s2_pos;
  logic [1:0]  s2_xp;
  logic [1:0]  s2_yp;
  logic        s2_sign;
  logic [19:0] s2_m;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_id   <= s1_id;
    s2_pos  <= s1_pos;
    s2_xp   <= s1_xp;
    s2_yp   <= s1_yp;
    s2_sign <= s1_sign;
    s2_m    <= 20'(s2_product >> s1_shift);
  end

  // ------------------------------------------------------------------------
  // Stage 3: levels, m squared, remaining-level bits
  // ------------------------------------------------------------------------

  logic [13:0]       s2_floor;
  logic [15:0][4:0]  s2_bits;
  logic [39:0]       s4_square;

  assign s2_floor = s2_m[19:6];

  // Bits in the order of the rate products: (F-3, k 0), then F-2, F-1
  // and F for k 0 to 4
  always_comb begin
    s2_bits[0] = level_bits(s2_floor - 14'd3, 0);
    for (int k = 0; k < 5; k++) begin
      s2_bits[1 + k]  = level_bits(s2_floor - 14'd2, k);
      s2_bits[6 + k]  = level_bits(s2_floor - 14'd1, k);
      s2_bits[11 + k] = level_bits(s2_floor, k);
    end
  end

  rdoq_core_mul #(.AW(20), .BW(20), .CW(1), .PW(40), .SQUARE(1'b1)) u_square_mul (
    .clk (clk),
    .a   (s2_m),
    .b   (s2_m),
    .c   (1'b0),
    .p   (s4_square)
  );

  logic              s3_valid;
  logic              s3_id;
  logic [3:0]        s3_pos;
  logic [1:0]        s3_xp;
  logic [1:0]        s3_yp;
  logic              s3_sign;
  logic [19:0]       s3_m;
  logic [15:0][4:0]  s3_bits;
  logic              s3_ge1;
  logic              s3_ge2;
  logic              s3_ge3;
  logic [4:0]        s3_rice_up_floor;
  logic [4:0]        s3_rice_up_ceil;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_id   <= s2_id;
    s3_pos  <= s2_pos;
    s3_xp   <= s2_xp;
    s3_yp   <= s2_yp;
    s3_sign <= s2_sign;
    s3_m    <= s2_m;
    s3_bits <= s2_bits;
    s3_ge1  <= s2_floor >= 14'd1;
    s3_ge2  <= s2_floor >= 14'd2;
    s3_ge3  <= s2_floor >= 14'd3;
    for (int k = 0; k < 5; k++) begin
      s3_rice_up_floor[k] <= s2_floor > 14'(3 << k);
      s3_rice_up_ceil[k]  <= s2_floor >= 14'(3 << k);
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: bit deltas, small squares, significance context slots
  // ------------------------------------------------------------------------

  // The 16 bit counts of one position lie within 7 of their least value,
  // so each rate product is lambda times a 3-bit delta plus a shared base.
  // Below F = 3 some products are gated to zero and the base is 0.
  logic [4:0]        s3_base;
  logic [15:0][2:0]  s3_delta;
  logic [15:0]       s3_gated;

  always_comb begin
    s3_base = s3_bits[0];
    for (int k = 1; k < 5; k++) begin
      if (s3_bits[k + 1] < s3_base) begin
        s3_base = s3_bits[k + 1];
      end
    end
    if (!s3_ge3) begin
      s3_base = 5'd0;
    end
    s3_gated = '0;
    s3_gated[0] = !s3_ge3;
    for (int k = 0; k < 5; k++) begin
      s3_gated[1 + k] = !s3_ge2;
      s3_gated[6 + k] = !s3_ge1;
    end
    for (int i = 0; i < 16; i++) begin
      s3_delta[i] = s3_gated[i] ? 3'd0 : 3'(s3_bits[i] - s3_base);
    end
  end

  // Significance context slot for both values of the previous group flag
  logic [1:0]   s3_size;
  logic         s3_luma;
  logic [2:0]   s3_xs;
  logic [2:0]   s3_ys;
  logic [5:0]   s3_raster;
  logic [3:0]   s3_width;
  logic         s3_right_known;
  logic         s3_below_known;
  logic         s3_odd_base;
  logic [1:0][3:0] s3_slot;

  assign s3_size   = info_params[s3_id].size;
  assign s3_luma   = info_params[s3_id].comp == 2'd0;
  assign s3_xs     = info_xs[s3_id];
  assign s3_ys     = info_ys[s3_id];
  assign s3_raster = info_raster[s3_id];
  assign s3_width  = 4'd1 << s3_size;

  always_comb begin
    s3_right_known = 1'b0;
    s3_below_known = 1'b0;
    if ({1'b0, s3_xs} + 4'd1 < s3_width && !info_prev_right[s3_id]) begin
      s3_right_known = group_flags[s3_raster + 6'd1];
    end
    if ({1'b0, s3_ys} + 4'd1 < s3_width && !info_prev_below[s3_id]) begin
      s3_below_known = group_flags[s3_raster + 6'(s3_width)];
    end

    if (s3_luma) begin
      s3_odd_base = s3_xs == 3'd0 && s3_ys == 3'd0;
    end else begin
      s3_odd_base = s3_size != 2'd1;
    end

    for (int v = 0; v < 2; v++) begin
      logic       right;
      logic       below;
      logic [1:0] step;
      right = info_prev_right[s3_id] ? 1'(v) : s3_right_known;
      below = info_prev_below[s3_id] ? 1'(v) : s3_below_known;
      case ({below, right})
        2'b00:   step = (s3_xp == 2'd0 && s3_yp == 2'd0) ? 2'd2
                      : ({1'b0, s3_xp} + {1'b0, s3_yp} < 3'd3) ? 2'd1 : 2'd0;
        2'b01:   step = (s3_yp == 2'd0) ? 2'd2 : (s3_yp == 2'd1) ? 2'd1 : 2'd0;
        2'b10:   step = (s3_xp == 2'd0) ? 2'd2 : (s3_xp == 2'd1) ? 2'd1 : 2'd0;
        default: step = 2'd2;
      endcase
      if (s3_size == 2'd0) begin
        s3_slot[v] = SIG_4X4[{s3_yp, s3_xp}] + {3'd0, !s3_luma};
      end else if (s3_xs == 3'd0 && s3_ys == 3'd0 && s3_xp == 2'd0 && s3_yp == 2'd0) begin
        s3_slot[v] = s3_luma ? 4'd4 : 4'd5;
      end else begin
        s3_slot[v] = {2'd0, step} + {3'd0, s3_odd_base};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_id             <= s3_id;
    q_pos            <= s3_pos;
    q_xp             <= s3_xp;
    q_yp             <= s3_yp;
    q_sign           <= s3_sign;
    q_m              <= s3_m;
    q_dist_floor     <= 13'(s3_m[5:0] * s3_m[5:0]);
    q_dist_ceil      <= 13'((13'd64 - 13'(s3_m[5:0])) * (13'd64 - 13'(s3_m[5:0])));
    q_delta          <= s3_delta;
    q_bits_base      <= s3_base;
    q_ge1            <= s3_ge1;
    q_ge2            <= s3_ge2;
    q_ge3            <= s3_ge3;
    q_rice_up_floor     <= s3_rice_up_floor;
    q_rice_up_ceil      <= s3_rice_up_ceil;
    q_sig_slot       <= s3_slot;
    q_known_flag     <= s3_right_known || s3_below_known;
    q_prev_neighbour <= info_prev_right[s3_id] || info_prev_below[s3_id];
    q_dist_zero      <= s4_square;
  end

endmodule
