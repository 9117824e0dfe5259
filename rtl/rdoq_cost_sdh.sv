// ==========================================================================
// rdoq_cost_sdh.sv: streaming change search for sign hiding
// ==========================================================================

module rdoq_cost_sdh (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sdh_enable,

  // Position in stage 1
  input  logic               step_valid,
  input  logic               step_group_first,
  input  logic [3:0]         step_pos,
  input  logic               step_nonzero,
  input  logic               step_magnitude_one,
  input  logic               step_magnitude_odd,
  input  logic               step_sign,
  input  logic signed [29:0] step_pair_cost,
  input  logic               step_pair_up,
  input  logic signed [29:0] step_up_cost,
  input  logic               step_restart,

  // Group result as it stands, and registered on finish
  input  logic               finish,
  output logic               normal_hide_now,
  output logic [3:0]         normal_pos_now,
  output logic               normal_up_now,
  output logic               normal_sign_now,
  output logic               last_hide_now,
  output logic [3:0]         last_pos_now,
  output logic               last_up_now,
  output logic               last_sign_now,
  output logic               normal_hide,
  output logic signed [29:0] normal_cost,
  output logic               last_hide,
  output logic [3:0]         last_pos,
  output logic               last_up,
  output logic               last_sign,
  output logic signed [29:0] last_cost
);

  typedef struct packed {
    logic        valid;
    logic [29:0] cost;
    logic [3:0]  pos;
    logic        up;
    logic        sign;
  } change_t;

  localparam change_t NO_CHANGE = '0;

  // Bits below the valid bit
  localparam int PAYLOAD_W = $bits(change_t) - 1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Keeps the held change on equal costs, because it was tried first.
  function automatic change_t keep_first(input change_t held, input change_t offered);
    if (!held.valid) begin
      return offered;
    end
    if (offered.valid && $signed(offered.cost) < $signed(held.cost)) begin
      return offered;
    end
    return held;
  endfunction

  function automatic logic not_above(input logic first_valid, input logic [29:0] first_cost,
                                      input logic second_valid, input logic [29:0] second_cost);
    return !second_valid || (first_valid && $signed(first_cost) <= $signed(second_cost));
  endfunction

  // All three comparisons run side by side to keep one compare level.
  function automatic change_t first_of_three(input change_t upper, input change_t middle,
                                             input change_t lower);
    logic upper_wins;
    logic middle_wins;
    upper_wins = upper.valid
                 && not_above(upper.valid, upper.cost, middle.valid, middle.cost)
                 && not_above(upper.valid, upper.cost, lower.valid, lower.cost);
    middle_wins = middle.valid && not_above(middle.valid, middle.cost, lower.valid, lower.cost);
    if (upper_wins) begin
      return upper;
    end
    if (middle_wins) begin
      return middle;
    end
    return lower;
  endfunction

  // ==========================================================================
  // Candidates of this position
  // ==========================================================================

  change_t up_change;
  change_t pair_change;
  change_t any_change;
  change_t lowest_change;

  assign up_change = '{valid: 1'b1, cost: step_up_cost, pos: step_pos, up: 1'b1,
                       sign: step_sign};
  assign pair_change = '{valid: 1'b1, cost: step_pair_cost, pos: step_pos, up: step_pair_up,
                         sign: step_sign};

  // A magnitude of 1 may not go down at the lowest nonzero or at the last position.
  assign any_change = step_nonzero ? pair_change : up_change;
  assign lowest_change = (step_nonzero && !step_magnitude_one) ? pair_change : up_change;

  // ==========================================================================
  // Search state
  // ==========================================================================

  // The normal search covers the whole group and the last search restarts at every new
  // best last position. Both share the lowest nonzero and the zeros below it.
  change_t normal_all;
  change_t normal_above;
  change_t last_all;
  change_t last_above;
  change_t lowest;
  change_t zero_below;
  logic [3:0] lowest_pos;
  logic       lowest_sign;
  logic [3:0] normal_top;
  logic [3:0] last_top;
  logic       normal_parity;
  logic       last_parity;
  logic       last_started;

  change_t normal_all_base;
  change_t normal_above_base;
  change_t last_all_base;
  change_t last_above_base;
  change_t lowest_base;
  change_t zero_below_base;
  logic    normal_parity_base;
  logic    last_parity_base;
  logic    last_started_base;

  assign normal_all_base = step_group_first ? NO_CHANGE : normal_all;
  assign normal_above_base = step_group_first ? NO_CHANGE : normal_above;
  assign last_all_base = step_group_first ? NO_CHANGE : last_all;
  assign last_above_base = step_group_first ? NO_CHANGE : last_above;
  assign lowest_base = step_group_first ? NO_CHANGE : lowest;
  assign zero_below_base = step_group_first ? NO_CHANGE : zero_below;
  assign normal_parity_base = step_group_first ? 1'b0 : normal_parity;
  assign last_parity_base = step_group_first ? 1'b0 : last_parity;
  assign last_started_base = step_group_first ? 1'b0 : last_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_all.valid <= 1'b0;
      normal_above.valid <= 1'b0;
      last_all.valid <= 1'b0;
      last_above.valid <= 1'b0;
      lowest.valid <= 1'b0;
      zero_below.valid <= 1'b0;
      normal_parity <= 1'b0;
      last_parity <= 1'b0;
      last_started <= 1'b0;
    end else if (step_valid) begin
      normal_all <= keep_first(normal_all_base, any_change);
      normal_above.valid <= normal_above_base.valid;
      last_all <= keep_first(last_all_base, any_change);
      last_above.valid <= last_above_base.valid;
      lowest.valid <= lowest_base.valid;
      zero_below <= zero_below_base;
      normal_parity <= normal_parity_base;
      last_parity <= last_parity_base;
      last_started <= last_started_base;

      // Zeros below the lowest nonzero count only with its sign
      if (!step_nonzero && lowest_base.valid && step_sign == lowest_sign) begin
        zero_below <= keep_first(zero_below_base, up_change);
      end

      // New lowest nonzero
      if (step_nonzero) begin
        normal_above.valid <= normal_all_base.valid;
        last_above.valid <= last_all_base.valid;
        lowest.valid <= lowest_change.valid;
        zero_below <= NO_CHANGE;
        lowest_pos <= step_pos;
        lowest_sign <= step_sign;
        normal_parity <= normal_parity_base ^ step_magnitude_odd;
        last_parity <= last_parity_base ^ step_magnitude_odd;
        if (!lowest_base.valid) begin
          normal_top <= step_pos;
        end
      end

      // New best last position
      if (step_restart) begin
        last_all <= lowest_change;
        last_above.valid <= NO_CHANGE.valid;
        last_parity <= step_magnitude_odd;
        last_top <= step_pos;
        last_started <= 1'b1;
      end
    end
  end

  // Payloads of normal_above, last_above and lowest. They change only on a new
  // group, a new lowest nonzero or a restart, and are gated on those steps. The
  // valid bits stay above with the reset, and the payloads load only out of reset.
  // A gated step that is not at a nonzero starts a group, so it clears them.
  logic lowest_load;
  logic lowest_clk;
  logic last_above_load;
  logic last_above_clk;

  assign lowest_load = rst_n && step_valid && (step_group_first || step_nonzero);
  assign last_above_load = rst_n && step_valid && (step_group_first || step_nonzero || step_restart);

  rdoq_clock_gate u_lowest_gate (
    .clk         (clk),
    .enable      (lowest_load),
    .test_enable (scan_en),
    .gated_clk   (lowest_clk)
  );

  always_ff @(posedge lowest_clk) begin
    normal_above[PAYLOAD_W-1:0] <= step_nonzero ? normal_all_base[PAYLOAD_W-1:0]
                                                : NO_CHANGE[PAYLOAD_W-1:0];
    lowest[PAYLOAD_W-1:0] <= step_nonzero ? lowest_change[PAYLOAD_W-1:0] : NO_CHANGE[PAYLOAD_W-1:0];
  end

  // Restart is a long enable path, through the 52-bit compare of the last
  // position search.
  rdoq_clock_gate u_last_above_gate (
    .clk         (clk),
    .enable      (last_above_load),
    .test_enable (scan_en),
    .gated_clk   (last_above_clk)
  );

  always_ff @(posedge last_above_clk) begin
    last_above[PAYLOAD_W-1:0] <= (step_nonzero && !step_restart) ? last_all_base[PAYLOAD_W-1:0]
                                                                  : NO_CHANGE[PAYLOAD_W-1:0];
  end

  // ==========================================================================
  // Group result
  // ==========================================================================

  change_t normal_best;
  change_t last_best;
  logic    normal_spread;
  logic    last_spread;

  assign normal_best = first_of_three(normal_above, lowest, zero_below);
  assign last_best = first_of_three(last_above, lowest, zero_below);
  assign normal_spread = {1'b0, normal_top} >= {1'b0, lowest_pos} + 5'd4;
  assign last_spread = {1'b0, last_top} >= {1'b0, lowest_pos} + 5'd4;

  assign normal_hide_now = sdh_enable && lowest.valid && normal_spread
                           && normal_parity != lowest_sign;
  assign last_hide_now = sdh_enable && last_started && last_spread
                         && last_parity != lowest_sign;
  assign normal_pos_now = normal_best.pos;
  assign normal_up_now = normal_best.up;
  assign normal_sign_now = normal_best.sign;
  assign last_pos_now = last_best.pos;
  assign last_up_now = last_best.up;
  assign last_sign_now = last_best.sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_hide <= 1'b0;
      last_hide <= 1'b0;
    end else if (finish) begin
      normal_hide <= normal_hide_now;
      last_hide <= last_hide_now;
    end
  end

  // A hiding group always has a change, so the valid bits are not needed here.
  logic unused_valid;
  assign unused_valid = normal_best.valid ^ last_best.valid;

  // Read only in the cycle after finish
  always_ff @(posedge clk) begin
    normal_cost <= normal_best.cost;
    last_pos <= last_pos_now;
    last_up <= last_up_now;
    last_sign <= last_sign_now;
    last_cost <= last_best.cost;
  end

endmodule
