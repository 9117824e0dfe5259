// ==========================================================================
// rdoq_core_loop.sv: level decision and context state loop
// ==========================================================================

module rdoq_core_loop (
  input  logic               clk,
  input  logic               rst_n,

  // Operands of the position in the loop stage
  input  logic               l_valid,
  input  logic               l_group_last,
  input  logic               l_unit_last,
  input  logic               l_ge1,
  input  logic               l_ge2,
  input  logic [4:0]         l_rice_up_floor,
  input  logic [4:0]         l_rice_up_ceil,
  input  logic [3:0][20:0]   l_gt_floor,
  input  logic [3:0][20:0]   l_gt_ceil,
  input  logic [13:0]        l_dist_diff,
  input  logic [1:0][22:0]   l_limit_floor,
  input  logic [1:0][22:0]   l_limit_ceil,
  input  logic [15:0][2:0]   l_delta,
  input  logic [15:0]        l_lambda,
  input  logic [17:0]        l_lambda_3,
  input  logic [18:0]        l_lambda_5,
  input  logic [18:0]        l_lambda_7,

  // State seen by the position in the loop stage
  output logic               state_set,
  output logic               state_neighbour,

  // Decision and the state it used, one cycle later
  output logic               d_valid,
  output logic               d_floor,
  output logic               d_ceil,
  output logic               d_full,
  output logic [1:0]         d_g,
  output logic [2:0]         d_rice,
  output logic               d_flag
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // The gt slot and the rate slot are kept one-hot next to the binary
  // state, so that operand selection starts straight from flip-flops.
  // gt slots: 0..2 (g = 1..3), 3 (g = 0), 4 (a = 8); the first position
  // of a group uses slot 0 for set s and slot 1 for set s+1.
  // rate slots: 0 (base 3), 1..5 (base 2, k), 6..10 (base 1, k).
  typedef struct packed {
    logic [4:0]  gt_slot;
    logic [10:0] rate_slot;
    logic [3:0]  count;
    logic        full;
    logic [1:0]  g;
    logic [2:0]  rice;
    logic        flag;
    logic        set;
    logic        neighbour;
  } loop_state_t;

  localparam loop_state_t START = '{
    gt_slot:   5'd1,
    rate_slot: 11'd1,
    count:     4'd0,
    full:      1'b0,
    g:         2'd1,
    rice:      3'd0,
    flag:      1'b0,
    set:       1'b0,
    neighbour: 1'b0
  };

  loop_state_t state;
  loop_state_t state_next;

  // State after a nonzero level
  function automatic loop_state_t advance(loop_state_t now, logic big, logic [4:0] rice_up,
                                         logic group_last, logic unit_last);
    loop_state_t next;
    next = now;
    next.flag = 1'b1;
    if (!now.full) begin
      next.count = now.count + 4'd1;
      next.full  = now.count == 4'd7;
      if (big) begin
        next.g = 2'd0;
      end else if (now.g == 2'd1 || now.g == 2'd2) begin
        next.g = now.g + 2'd1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (now.rice == 3'(k) && rice_up[k]) begin
        next.rice = now.rice + 3'd1;
      end
    end
    return finish(next, group_last, unit_last);
  endfunction

  // Slot encoding, and the start state after the last position of a group
  function automatic loop_state_t finish(loop_state_t next, logic group_last, logic unit_last);
    loop_state_t result;
    result = next;
    if (group_last) begin
      result = START;
      result.set       = !unit_last && next.g == 2'd0;
      result.neighbour = !unit_last && next.flag;
      result.gt_slot   = result.set ? 5'd2 : 5'd1;
    end else begin
      result.gt_slot   = '0;
      result.rate_slot = '0;
      if (next.full) begin
        result.gt_slot[4] = 1'b1;
        result.rate_slot[6 + 32'(next.rice)] = 1'b1;
      end else if (next.g == 2'd0) begin
        result.gt_slot[3] = 1'b1;
        result.rate_slot[1 + 32'(next.rice)] = 1'b1;
      end else begin
        result.gt_slot[32'(next.g) - 1] = 1'b1;
        result.rate_slot[0] = 1'b1;
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Operand selection
  // ------------------------------------------------------------------------

  logic [20:0] gt_floor;
  logic [20:0] gt_ceil;
  logic [2:0]  delta_floor;
  logic [2:0]  delta_ceil;
  logic [18:0] rem_floor;
  logic [18:0] rem_ceil;

  // Remaining-level rate of a bit delta
  function automatic logic [18:0] multiple(logic [2:0] delta);
    case (delta)
      3'd0:    return 19'd0;
      3'd1:    return 19'(l_lambda);
      3'd2:    return 19'(l_lambda) << 1;
      3'd3:    return 19'(l_lambda_3);
      3'd4:    return 19'(l_lambda) << 2;
      3'd5:    return l_lambda_5;
      3'd6:    return 19'(l_lambda_3) << 1;
      default: return l_lambda_7;
    endcase
  endfunction
  logic [22:0] limit_floor;
  logic [22:0] limit_ceil;

  always_comb begin
    gt_floor = '0;
    gt_ceil  = '0;
    for (int j = 0; j < 4; j++) begin
      gt_floor = gt_floor | (l_gt_floor[j] & {21{state.gt_slot[j]}});
      gt_ceil  = gt_ceil  | (l_gt_ceil[j]  & {21{state.gt_slot[j]}});
    end

    // The ceiling uses the bits one step up: F-2 for base 3, F-1 for
    // base 2 and F for base 1
    delta_floor = '0;
    delta_ceil  = l_delta[1] & {3{state.rate_slot[0]}};
    for (int r = 0; r < 11; r++) begin
      delta_floor = delta_floor | (l_delta[r] & {3{state.rate_slot[r]}});
    end
    for (int r = 1; r < 11; r++) begin
      delta_ceil = delta_ceil | (l_delta[r + 5] & {3{state.rate_slot[r]}});
    end
    rem_floor = multiple(delta_floor);
    rem_ceil  = multiple(delta_ceil);

    limit_floor = state.neighbour ? l_limit_floor[1] : l_limit_floor[0];
    limit_ceil  = state.neighbour ? l_limit_ceil[1]  : l_limit_ceil[0];
  end

  // ------------------------------------------------------------------------
  // Compares
  // ------------------------------------------------------------------------

  logic floor_wins;
  logic ceil_wins;
  logic ceil_below_floor;

  // cost(F) < cost(0)
  rdoq_core_sign #(.W(24)) u_floor (
    .x        ({3'd0, gt_floor}),
    .y        ({5'd0, rem_floor}),
    .z        (~{1'b0, limit_floor}),
    .cin      (1'b1),
    .negative (floor_wins)
  );

  // cost(C) < cost(0)
  rdoq_core_sign #(.W(24)) u_ceil (
    .x        ({3'd0, gt_ceil}),
    .y        ({5'd0, rem_ceil}),
    .z        (~{1'b0, limit_ceil}),
    .cin      (1'b1),
    .negative (ceil_wins)
  );

  // cost(C) < cost(F), with the five terms of cost(C) - cost(F) reduced to
  // three rows. The carry row of the first step takes the +1 of the first
  // inverted term.
  logic [23:0] cross_a;
  logic [23:0] cross_b;
  logic [23:0] cross_c;
  logic [23:0] cross_d;
  logic [23:0] cross_sum;
  logic [23:0] cross_carry;
  logic [23:0] cross_sum_2;
  logic [23:0] cross_carry_2;

  assign cross_a       = {3'd0, gt_ceil};
  assign cross_b       = {5'd0, rem_ceil};
  assign cross_c       = {{10{l_dist_diff[13]}}, l_dist_diff};
  assign cross_d       = ~{3'd0, gt_floor};
  assign cross_sum     = cross_a ^ cross_b ^ cross_c;
  assign cross_carry   = {((cross_a[22:0] & cross_b[22:0]) | (cross_a[22:0] & cross_c[22:0])
                           | (cross_b[22:0] & cross_c[22:0])), 1'b1};
  assign cross_sum_2   = cross_sum ^ cross_carry ^ cross_d;
  assign cross_carry_2 = {((cross_sum[22:0] & cross_carry[22:0]) | (cross_sum[22:0] & cross_d[22:0])
                           | (cross_carry[22:0] & cross_d[22:0])), 1'b0};

  rdoq_core_sign #(.W(24)) u_cross (
    .x        (cross_sum_2),
    .y        (cross_carry_2),
    .z        (~{5'd0, rem_floor}),
    .cin      (1'b1),
    .negative (ceil_below_floor)
  );

  // ------------------------------------------------------------------------
  // Decision and next state
  // ------------------------------------------------------------------------

  logic        pick_ceil;
  logic        pick_floor;
  loop_state_t next_zero;
  loop_state_t next_floor;
  loop_state_t next_ceil;

  // Ties keep the smaller level. Without a floor candidate (F = 0) the
  // ceiling is level 1 and only competes with zero.
  assign pick_ceil  = ceil_wins && (ceil_below_floor || !l_ge1);
  assign pick_floor = l_ge1 && floor_wins && !pick_ceil;

  always_comb begin
    next_zero  = finish(state, l_group_last, l_unit_last);
    next_floor = advance(state, l_ge2, l_rice_up_floor, l_group_last, l_unit_last);
    next_ceil  = advance(state, l_ge1, l_rice_up_ceil, l_group_last, l_unit_last);
    if (pick_ceil) begin
      state_next = next_ceil;
    end else if (pick_floor) begin
      state_next = next_floor;
    end else begin
      state_next = next_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= START;
      d_valid <= 1'b0;
    end else begin
      d_valid <= l_valid;
      if (l_valid) begin
        state <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    d_floor     <= pick_floor;
    d_ceil      <= pick_ceil;
    d_full      <= state.full;
    d_g         <= state.g;
    d_rice      <= state.rice;
    d_flag      <= state.flag || pick_floor || pick_ceil;
  end

  assign state_set       = state.set;
  assign state_neighbour = state.neighbour;

endmodule
