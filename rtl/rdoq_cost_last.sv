// ==========================================================================
// rdoq_cost_last.sv: group zeroing, last position and unit total
// ==========================================================================

module rdoq_cost_last (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Position record
  input  logic               record_valid,
  input  logic               unit_first,
  input  logic               unit_last,
  input  logic               group_first,
  input  logic               group_last,
  input  logic               nonzero,
  input  logic [3:0]         pos,
  input  logic [39:0]        chosen_cost,
  input  logic [39:0]        uncoded_cost,
  input  logic [19:0]        sig_one_cost,
  input  logic [25:0]        last_position_cost,
  input  logic [19:0]        csbf_zero_cost,
  input  logic [19:0]        csbf_one_cost,
  input  logic               loop_flag,

  // Best position of the group so far, one cycle after the record
  output logic               restart,

  // Group end, cycles 1 to 4 after the group's last record
  input  logic [4:1]         group_end,
  input  logic               end_unit_first,
  input  logic               end_unit_last,
  input  logic [5:0]         end_group,
  input  logic signed [29:0] normal_delta,
  input  logic signed [29:0] last_delta,
  output logic               zeroed,
  output logic               win_now,
  output logic               empty_now,
  output logic [3:0]         group_last_pos,
  output logic               win,
  output logic               empty,
  output logic [5:0]         best_group,
  output logic [3:0]         best_pos,
  output logic [39:0]        unit_cost
);

  // Sums of 1024 costs below 2^40 and the signed changes fit in 52 bits.
  localparam int SUM_W = 52;
  localparam int GROUP_W = 45;
  localparam int DELTA_W = 48;
  localparam logic [SUM_W-1:0] COST_MAX = SUM_W'((64'd1 << 40) - 64'd1);

  function automatic logic [39:0] saturate(input logic signed [SUM_W-1:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > $signed(COST_MAX)) begin
      return '1;
    end
    return value[39:0];
  endfunction

  // ==========================================================================
  // Running sums
  // ==========================================================================

  logic [SUM_W-1:0]   unit_uncoded;
  logic [GROUP_W-1:0] group_chosen;
  logic [GROUP_W-1:0] group_uncoded;
  logic [SUM_W-1:0]   unit_uncoded_above;
  logic [GROUP_W-1:0] group_chosen_above;
  logic [GROUP_W-1:0] group_uncoded_above;
  logic [SUM_W-1:0]   unit_uncoded_next;
  logic [GROUP_W-1:0] group_chosen_next;
  logic [GROUP_W-1:0] group_uncoded_next;

  assign unit_uncoded_above = unit_first ? '0 : unit_uncoded;
  assign group_chosen_above = group_first ? '0 : group_chosen;
  assign group_uncoded_above = group_first ? '0 : group_uncoded;
  assign unit_uncoded_next = unit_uncoded_above + SUM_W'(uncoded_cost);
  assign group_chosen_next = group_chosen_above + GROUP_W'(chosen_cost);
  assign group_uncoded_next = group_uncoded_above + GROUP_W'(uncoded_cost);

  always_ff @(posedge clk) begin
    if (record_valid) begin
      unit_uncoded <= unit_uncoded_next;
      group_chosen <= group_chosen_next;
      group_uncoded <= group_uncoded_next;
    end
  end

  // ==========================================================================
  // Candidate total inside the group
  // ==========================================================================

  // The group's own sum of cc and the later group terms are added at the group end.
  logic signed [SUM_W-1:0] partial;
  logic                    step_valid;
  logic                    step_nonzero;
  logic                    step_group_first;
  logic [3:0]              step_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= record_valid;
    end
  end

  // Read only with step_valid
  always_ff @(posedge clk) begin
    partial <= $signed(unit_uncoded_above) - $signed(SUM_W'(group_chosen_above))
               + $signed(SUM_W'(last_position_cost)) - $signed(SUM_W'(sig_one_cost));
    step_nonzero <= nonzero;
    step_group_first <= group_first;
    step_pos <= pos;
  end

  // Best candidate of the group, lowest position on equal totals
  logic signed [SUM_W-1:0] group_best;
  logic [3:0]              group_best_pos;
  logic                    group_found;
  logic                    group_found_base;
  logic                    found_now;
  logic signed [SUM_W-1:0] best_now;
  logic [3:0]              best_pos_now;

  assign group_found_base = step_group_first ? 1'b0 : group_found;
  assign restart = step_valid && step_nonzero && (!group_found_base || partial <= group_best);
  assign found_now = group_found_base || restart;
  assign best_now = restart ? partial : group_best;
  assign best_pos_now = restart ? step_pos : group_best_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_found <= 1'b0;
    end else if (step_valid) begin
      group_found <= found_now;
    end
  end

  // Group best, gated on restart. Its 52-bit compare makes a long enable path.
  logic group_best_load;
  logic group_best_clk;

  assign group_best_load = restart;

  rdoq_clock_gate u_group_best_gate (
    .clk         (clk),
    .enable      (group_best_load),
    .test_enable (scan_en),
    .gated_clk   (group_best_clk)
  );

  always_ff @(posedge group_best_clk) begin
    group_best <= partial;
    group_best_pos <= step_pos;
  end

  // ==========================================================================
  // Group end
  // ==========================================================================

  // Group 0 is never zeroed, and its M is its own sum of cc. That sum is
  // read from the running sum in the cycle after the group's last record,
  // before the next record replaces it.
  logic [GROUP_W-1:0] drop_total;
  logic [GROUP_W-1:0] keep_total;
  logic               group_flag;
  logic               group_zero;
  logic [SUM_W-1:0]   empty_total;
  logic               empty_total_load;
  logic               empty_total_clk;

  // The zeroing terms are read only in cycle 1, the empty total until cycle 4
  always_ff @(posedge clk) begin
    drop_total <= group_uncoded_next + GROUP_W'(csbf_zero_cost);
    keep_total <= group_chosen_next + (unit_last ? '0 : GROUP_W'(csbf_one_cost));
    group_flag <= loop_flag;
    group_zero <= unit_last;
  end

  assign empty_total_load = record_valid && unit_last;

  rdoq_clock_gate u_empty_total_gate (
    .clk         (clk),
    .enable      (empty_total_load),
    .test_enable (scan_en),
    .gated_clk   (empty_total_clk)
  );

  always_ff @(posedge empty_total_clk) begin
    empty_total <= unit_uncoded_next;
  end

  // Cycle 1: zeroing, and the totals of the group's best and of the running
  // best, taken with the last position's step
  logic signed [SUM_W-1:0] running;
  logic                    running_valid;
  logic signed [SUM_W-1:0] group_total;
  logic signed [SUM_W-1:0] running_next;
  logic                    prior_valid;
  logic                    group_candidate;
  logic                    zeroed_now;

  assign zeroed_now = !group_zero && (!group_flag || drop_total <= keep_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeroed <= 1'b0;
      prior_valid <= 1'b0;
      group_candidate <= 1'b0;
    end else if (group_end[1]) begin
      zeroed <= zeroed_now;
      prior_valid <= running_valid && !end_unit_first;
      group_candidate <= found_now;
    end
  end

  // The two totals are read only in cycle 2, and the position also in cycle 3
  always_ff @(posedge clk) begin
    group_total <= best_now + $signed(SUM_W'(group_chosen));
    running_next <= running + $signed(SUM_W'(zeroed_now ? drop_total : keep_total));
    if (group_end[1]) begin
      group_last_pos <= best_pos_now;
    end
  end

  // Cycle 2: decision and empty test
  assign win_now = group_candidate && (!prior_valid || group_total <= running_next);
  assign empty_now = !(prior_valid || group_candidate)
                     || (win_now ? $signed(empty_total) <= group_total
                                 : $signed(empty_total) <= running_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
      win <= 1'b0;
      empty <= 1'b0;
    end else if (group_end[2]) begin
      running_valid <= prior_valid || group_candidate;
      win <= win_now;
      if (end_unit_last) begin
        empty <= empty_now;
      end
    end
  end

  // Running best total. Its valid bit and win keep their reset and stay on
  // the lane clock, because they are too few for a gate of their own.
  logic running_load;
  logic running_clk;

  assign running_load = group_end[2];

  rdoq_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (running_load),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= win_now ? group_total : running_next;
  end

  always_ff @(posedge clk) begin
    if (group_end[2] && win_now) begin
      best_group <= end_group;
      best_pos <= group_last_pos;
    end
  end

  // Cycle 3: sum of changes
  logic signed [DELTA_W-1:0] changes;
  logic signed [DELTA_W-1:0] changes_base;
  logic signed [DELTA_W-1:0] normal_change;

  assign changes_base = end_unit_first ? '0 : changes;
  assign normal_change = zeroed ? '0 : DELTA_W'(normal_delta);

  logic changes_load;
  logic changes_clk;

  assign changes_load = group_end[3];

  rdoq_clock_gate u_changes_gate (
    .clk         (clk),
    .enable      (changes_load),
    .test_enable (scan_en),
    .gated_clk   (changes_clk)
  );

  always_ff @(posedge changes_clk) begin
    changes <= win ? DELTA_W'(last_delta) : changes_base + normal_change;
  end

  // Cycle 4: unit total, taken by the record queue in cycle 5
  always_ff @(posedge clk) begin
    unit_cost <= empty ? saturate($signed(empty_total)) : saturate(running + SUM_W'(changes));
  end

endmodule
