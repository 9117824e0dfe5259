// ==========================================================================
// rdoq_lane_cost.sv: zeroing, last position and sign hiding
// ==========================================================================

module rdoq_lane_cost
  import rdoq_pkg::*;
#(
  parameter int WB_DEPTH = 2,
  parameter int RC_DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_sdh,

  // Position records
  input  logic               pr_valid,
  input  logic               pr_unit_first,
  input  logic               pr_unit_last,
  input  logic               pr_group_first,
  input  logic               pr_group_last,
  input  logic [3:0]         pr_pos,
  input  logic [5:0]         pr_group,
  input  logic [5:0]         pr_raster,
  input  logic [14:0]        pr_level,
  input  logic               pr_sign,
  input  logic [39:0]        pr_cc,
  input  logic [39:0]        pr_u,
  input  logic [19:0]        pr_sig1,
  input  logic [25:0]        pr_plast,
  input  logic signed [29:0] pr_up,
  input  logic signed [29:0] pr_down,
  input  logic [19:0]        pr_csbf0,
  input  logic [19:0]        pr_csbf1,
  input  logic               pr_flag,
  input  logic [1:0]         pr_scan,
  input  logic [7:0]         pr_tag,

  // Group write-backs
  output logic               wb_valid,
  input  logic               wb_ready,
  output logic [5:0]         wb_raster,
  output logic [255:0]       wb_levels,

  // Final levels of a unit's group 0
  output logic               early_valid,
  output logic [255:0]       early_levels,
  output logic [7:0]         early_tag,

  // Unit records
  output logic               rc_valid,
  input  logic               rc_ready,
  output logic [39:0]        rc_cost,
  output logic [9:0]         rc_last,
  output logic               rc_coded,
  output logic [5:0]         rc_last_group,
  output logic [7:0]         rc_tag
);

  localparam int WB_COUNT_W = $clog2(WB_DEPTH + 1);
  localparam int RC_COUNT_W = $clog2(RC_DEPTH + 1);

  typedef struct packed {
    logic         unit_done;
    logic [5:0]   raster;
    logic [239:0] levels;
  } writeback_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [5:0]  last_group;
    logic        coded;
    logic [9:0]  last;
    logic [39:0] cost;
  } unit_record_t;

  // ==========================================================================
  // Scan inside a group
  // ==========================================================================

  // Raster index 4 * yp + xp of each diagonal scan position, and the reverse
  localparam logic [3:0] DIAGONAL_RASTER [16] = '{
    4'd0, 4'd4, 4'd1, 4'd8, 4'd5, 4'd2, 4'd12, 4'd9,
    4'd6, 4'd3, 4'd13, 4'd10, 4'd7, 4'd14, 4'd11, 4'd15
  };
  localparam logic [3:0] DIAGONAL_POS [16] = '{
    4'd0, 4'd2, 4'd5, 4'd9, 4'd1, 4'd4, 4'd8, 4'd12,
    4'd3, 4'd7, 4'd11, 4'd14, 4'd6, 4'd10, 4'd13, 4'd15
  };

  function automatic logic [3:0] raster_of(input logic [1:0] scan, input logic [3:0] pos);
    case (scan)
      SCAN_HOR: return pos;
      SCAN_VER: return {pos[1:0], pos[3:2]};
      default:  return DIAGONAL_RASTER[pos];
    endcase
  endfunction

  function automatic logic [3:0] pos_of(input logic [1:0] scan, input logic [3:0] raster);
    case (scan)
      SCAN_HOR: return raster;
      SCAN_VER: return {raster[1:0], raster[3:2]};
      default:  return DIAGONAL_POS[raster];
    endcase
  endfunction

  // Magnitudes stay below 2^14, so levels are kept in 15 bits and widened
  // to the 16 bits of the ring word on the way out.
  function automatic logic [255:0] widen(input logic [239:0] levels);
    logic [255:0] words;
    for (int r = 0; r < 16; r++) begin
      words[16*r +: 16] = {levels[15*r + 14], levels[15*r +: 15]};
    end
    return words;
  endfunction

  // ==========================================================================
  // Record
  // ==========================================================================

  // Every record field leaves the core from a flip-flop, so the arithmetic
  // below starts on them directly.
  logic               record_valid;
  logic               record_unit_first;
  logic               record_unit_last;
  logic               record_group_first;
  logic               record_group_last;
  logic [3:0]         record_pos;
  logic [5:0]         record_group;
  logic [5:0]         record_group_raster;
  logic [14:0]        record_magnitude;
  logic               record_sign;
  logic [39:0]        record_cc;
  logic [39:0]        record_u;
  logic [19:0]        record_sig1;
  logic [25:0]        record_plast;
  logic signed [29:0] record_up;
  logic signed [29:0] record_down;
  logic [19:0]        record_csbf0;
  logic [19:0]        record_csbf1;
  logic               record_flag;
  logic [1:0]         record_params_scan;
  logic [7:0]         record_params_tag;

  assign record_valid        = pr_valid;
  assign record_unit_first   = pr_unit_first;
  assign record_unit_last    = pr_unit_last;
  assign record_group_first  = pr_group_first;
  assign record_group_last   = pr_group_last;
  assign record_pos          = pr_pos;
  assign record_group        = pr_group;
  assign record_group_raster = pr_raster;
  assign record_magnitude    = pr_level;
  assign record_sign         = pr_sign;
  assign record_cc           = pr_cc;
  assign record_u            = pr_u;
  assign record_sig1         = pr_sig1;
  assign record_plast        = pr_plast;
  assign record_up           = pr_up;
  assign record_down         = pr_down;
  assign record_csbf0        = pr_csbf0;
  assign record_csbf1        = pr_csbf1;
  assign record_flag         = pr_flag;
  assign record_params_scan  = pr_scan;
  assign record_params_tag   = pr_tag;

  // ==========================================================================
  // Unit state
  // ==========================================================================

  logic [1:0] unit_scan;
  logic [7:0] unit_tag;
  logic [1:0] record_scan;
  logic       first_group;

  assign record_scan = record_unit_first ? record_params_scan : unit_scan;

  always_ff @(posedge clk) begin
    if (record_valid && record_unit_first) begin
      unit_scan <= record_params_scan;
      unit_tag <= record_params_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_group <= 1'b0;
    end else if (record_valid && (record_unit_first || record_group_first)) begin
      first_group <= record_unit_first;
    end
  end

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  logic [239:0]       slot;
  logic               step_valid;
  logic               step_group_first;
  logic [3:0]         step_pos;
  logic               step_nonzero;
  logic               step_magnitude_one;
  logic               step_magnitude_odd;
  logic               step_sign;
  logic signed [29:0] step_pair_cost;
  logic               step_pair_up;
  logic signed [29:0] step_up_cost;
  logic [3:0]         record_position_raster;
  logic [14:0]        record_level;
  logic               record_nonzero;

  assign record_position_raster = raster_of(record_scan, record_pos);
  assign record_level = record_sign ? -record_magnitude : record_magnitude;
  assign record_nonzero = record_magnitude != '0;

  // Level slot, one gate a position. A variable part-select on the left side
  // is avoided because some simulators of the word-level netlist mishandle
  // its negative shift.
  for (genvar position = 0; position < 16; position++) begin : g_slot_gate
    logic slot_load;
    logic slot_clk;

    assign slot_load = record_valid && record_position_raster == 4'(position);

    rdoq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[15*position +: 15] <= record_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= record_valid;
    end
  end

  // Down goes first on equal change costs. The step is read only with
  // step_valid, so it is loaded in every cycle.
  always_ff @(posedge clk) begin
    step_group_first <= record_group_first;
    step_pos <= record_pos;
    step_nonzero <= record_nonzero;
    step_magnitude_one <= record_magnitude == 15'd1;
    step_magnitude_odd <= record_magnitude[0];
    step_sign <= record_sign;
    step_pair_up <= record_up < record_down;
    step_pair_cost <= (record_up < record_down) ? record_up : record_down;
    step_up_cost <= record_up;
  end

  // ==========================================================================
  // Group end pipeline
  // ==========================================================================

  logic [5:1] group_end;
  logic [5:0] end_group;
  logic [5:0] end_raster;
  logic [1:0] end_scan;
  logic       end_unit_first;
  logic       end_unit_last;
  logic [7:0] end_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_end <= '0;
    end else begin
      group_end <= {group_end[4:1], record_valid && record_group_last};
    end
  end

  // Group end fields
  logic end_load;
  logic end_clk;

  assign end_load = record_valid && record_group_last;

  rdoq_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_load),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_group <= record_group;
    end_raster <= record_group_raster;
    end_scan <= record_scan;
    end_unit_first <= first_group;
    end_unit_last <= record_unit_last;
  end

  always_ff @(posedge clk) begin
    if (record_valid && record_unit_last) begin
      end_tag <= unit_tag;
    end
  end

  // Cycle 1: the slot is refilled by the next group from this cycle on
  logic [239:0] group_levels;
  logic         group_levels_load;
  logic         group_levels_clk;

  assign group_levels_load = group_end[1];

  rdoq_clock_gate u_group_levels_gate (
    .clk         (clk),
    .enable      (group_levels_load),
    .test_enable (scan_en),
    .gated_clk   (group_levels_clk)
  );

  always_ff @(posedge group_levels_clk) begin
    group_levels <= slot;
  end

  // ==========================================================================
  // Change search and decision
  // ==========================================================================

  logic               restart;
  logic               normal_hide;
  logic signed [29:0] normal_cost;
  logic               last_hide;
  logic [3:0]         last_pos;
  logic               last_up;
  logic               last_sign;
  logic signed [29:0] last_cost;
  logic               normal_hide_now;
  logic [3:0]         normal_pos_now;
  logic               normal_up_now;
  logic               normal_sign_now;
  logic               last_hide_now;
  logic [3:0]         last_pos_now;
  logic               last_up_now;
  logic               last_sign_now;
  logic               zeroed;
  logic               win_now;
  logic               empty_now;
  logic [3:0]         group_last_pos;
  logic               win;
  logic               empty;
  logic [5:0]         best_group;
  logic [3:0]         best_pos;
  logic [39:0]        unit_cost;

  rdoq_cost_sdh u_sdh (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sdh_enable         (cfg_sdh),
    .step_valid         (step_valid),
    .step_group_first   (step_group_first),
    .step_pos           (step_pos),
    .step_nonzero       (step_nonzero),
    .step_magnitude_one (step_magnitude_one),
    .step_magnitude_odd (step_magnitude_odd),
    .step_sign          (step_sign),
    .step_pair_cost     (step_pair_cost),
    .step_pair_up       (step_pair_up),
    .step_up_cost       (step_up_cost),
    .step_restart       (restart),
    .finish             (group_end[2]),
    .normal_hide_now    (normal_hide_now),
    .normal_pos_now     (normal_pos_now),
    .normal_up_now      (normal_up_now),
    .normal_sign_now    (normal_sign_now),
    .last_hide_now      (last_hide_now),
    .last_pos_now       (last_pos_now),
    .last_up_now        (last_up_now),
    .last_sign_now      (last_sign_now),
    .normal_hide        (normal_hide),
    .normal_cost        (normal_cost),
    .last_hide          (last_hide),
    .last_pos           (last_pos),
    .last_up            (last_up),
    .last_sign          (last_sign),
    .last_cost          (last_cost)
  );

  rdoq_cost_last u_last (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .unit_first         (record_unit_first),
    .unit_last          (record_unit_last),
    .group_first        (record_group_first),
    .group_last         (record_group_last),
    .nonzero            (record_nonzero),
    .pos                (record_pos),
    .chosen_cost        (record_cc),
    .uncoded_cost       (record_u),
    .sig_one_cost       (record_sig1),
    .last_position_cost (record_plast),
    .csbf_zero_cost     (record_csbf0),
    .csbf_one_cost      (record_csbf1),
    .loop_flag          (record_flag),
    .restart            (restart),
    .group_end          (group_end[4:1]),
    .end_unit_first     (end_unit_first),
    .end_unit_last      (end_unit_last),
    .end_group          (end_group),
    .normal_delta       (normal_hide ? normal_cost : '0),
    .last_delta         (last_hide ? last_cost : '0),
    .zeroed             (zeroed),
    .win_now            (win_now),
    .empty_now          (empty_now),
    .group_last_pos     (group_last_pos),
    .win                (win),
    .empty              (empty),
    .best_group         (best_group),
    .best_pos           (best_pos),
    .unit_cost          (unit_cost)
  );

  // ==========================================================================
  // Final levels
  // ==========================================================================

  // Cycle 2 builds the group as one below the last group, cycle 3 as the last group.
  // For group 0, cycle 2 builds whichever the decision chose, with the sign hiding
  // results as they leave the search.
  logic         build_late;
  logic         build_last;
  logic         build_zero;
  logic [15:0]  build_keep;
  logic         change_enable;
  logic [3:0]   change_pos;
  logic         change_up;
  logic         change_sign;
  logic [239:0] build_result;

  assign build_late = group_end[3];
  assign build_last = build_late || (end_unit_last && win_now);
  assign build_zero = !build_late && ((end_unit_last && empty_now) || (!build_last && zeroed));

  always_comb begin
    if (build_late) begin
      change_enable = last_hide;
      change_pos = last_pos;
      change_up = last_up;
      change_sign = last_sign;
    end else if (build_last) begin
      change_enable = last_hide_now;
      change_pos = last_pos_now;
      change_up = last_up_now;
      change_sign = last_sign_now;
    end else begin
      change_enable = normal_hide_now && !zeroed;
      change_pos = normal_pos_now;
      change_up = normal_up_now;
      change_sign = normal_sign_now;
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      build_keep[r] = !build_zero && (!build_last || pos_of(end_scan, 4'(r)) <= group_last_pos);
    end
  end

  rdoq_cost_build u_build (
    .levels        (group_levels),
    .keep          (build_keep),
    .change_enable (change_enable),
    .change_raster (raster_of(end_scan, change_pos)),
    .change_up     (change_up),
    .change_sign   (change_sign),
    .result        (build_result)
  );

  // Last group kept for the rewrite after the unit decision
  logic [239:0] best_levels;
  logic [5:0]   best_raster;
  logic         best_load;
  logic         best_clk;

  assign best_load = group_end[3] && !end_unit_last && win;

  rdoq_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_levels <= build_result;
    best_raster <= end_raster;
  end

  // The final levels of group 0 are offered to the output as they are built.
  // The buffer takes them only when it waits for exactly this unit, which
  // holds when no earlier record is still queued here.
  logic [RC_COUNT_W-1:0] rc_count;

  assign early_valid = group_end[2] && end_unit_last && rc_count == '0;
  assign early_levels = widen(build_result);
  assign early_tag = end_tag;

  // ==========================================================================
  // Queues
  // ==========================================================================

  // A record waits for the write-back that completes its unit, and the next unit's
  // write-backs wait for the record, because the buffer tells units apart by this order.
  // The queues have no back-pressure. Group ends are at least 16 records apart, and
  // only the scan and parameter reads go ahead of write-backs and records at the
  // ring port, at most five in 16 cycles. A unit end thus drains its two write-backs
  // and its record within 13 cycles, and the write-back queue never holds more than two.
  logic                  wb_push;
  logic [WB_COUNT_W-1:0] wb_count;
  logic                  unused_count;
  writeback_t            wb_entry;
  logic                  wb_pop;
  logic                  wb_head_valid;
  writeback_t            wb_head;
  logic                  rc_push;
  unit_record_t          rc_entry;
  logic                  rc_pop;
  logic                  rc_head_valid;
  unit_record_t          rc_head;
  logic                  unit_written;

  always_comb begin
    wb_push = 1'b0;
    wb_entry = '{unit_done: 1'b0, raster: end_raster, levels: build_result};
    if (group_end[2] && !end_unit_last) begin
      wb_push = 1'b1;
    end
    if (group_end[2] && end_unit_last) begin
      wb_push = 1'b1;
      wb_entry.unit_done = empty_now || win_now;
    end
    if (group_end[3] && end_unit_last) begin
      wb_push = !empty && !win;
      wb_entry = '{unit_done: 1'b1, raster: best_raster, levels: best_levels};
    end
  end

  assign rc_push = group_end[5] && end_unit_last;
  assign rc_entry = '{tag:        end_tag,
                      last_group: empty ? 6'd0 : best_group,
                      coded:      !empty,
                      last:       empty ? 10'd0 : {best_group, best_pos},
                      cost:       unit_cost};

  rdoq_cost_queue #(
    .DEPTH (WB_DEPTH),
    .WIDTH ($bits(writeback_t))
  ) u_wb_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (wb_push),
    .push_data  (wb_entry),
    .pop        (wb_pop),
    .head_valid (wb_head_valid),
    .head_data  (wb_head),
    .count      (wb_count)
  );

  rdoq_cost_queue #(
    .DEPTH (RC_DEPTH),
    .WIDTH ($bits(unit_record_t))
  ) u_rc_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (rc_push),
    .push_data  (rc_entry),
    .pop        (rc_pop),
    .head_valid (rc_head_valid),
    .head_data  (rc_head),
    .count      (rc_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_written <= 1'b0;
    end else if (wb_pop && wb_head.unit_done) begin
      unit_written <= 1'b1;
    end else if (rc_pop) begin
      unit_written <= 1'b0;
    end
  end

  assign unused_count = ^wb_count;

  assign wb_valid = wb_head_valid && !unit_written;
  assign wb_raster = wb_head.raster;
  assign wb_levels = widen(wb_head.levels);
  assign wb_pop = wb_valid && wb_ready;
  assign rc_valid = rc_head_valid && unit_written;
  assign rc_cost = rc_head.cost;
  assign rc_last = rc_head.last;
  assign rc_coded = rc_head.coded;
  assign rc_last_group = rc_head.last_group;
  assign rc_tag = rc_head.tag;
  assign rc_pop = rc_valid && rc_ready;

endmodule
