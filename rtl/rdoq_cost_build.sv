// ==========================================================================
// rdoq_cost_build.sv: final levels of one group
// ==========================================================================

module rdoq_cost_build (
  input  logic [239:0] levels,
  input  logic [15:0]  keep,
  input  logic         change_enable,
  input  logic [3:0]   change_raster,
  input  logic         change_up,
  input  logic         change_sign,
  output logic [239:0] result
);

  // Up moves away from zero in the direction of the coefficient's sign.
  logic [14:0] changed_level;
  logic [14:0] step;

  assign step = (change_up ^ change_sign) ? 15'd1 : 15'h7FFF;
  assign changed_level = levels[15*change_raster +: 15] + step;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (!keep[r]) begin
        result[15*r +: 15] = '0;
      end else if (change_enable && change_raster == 4'(r)) begin
        result[15*r +: 15] = changed_level;
      end else begin
        result[15*r +: 15] = levels[15*r +: 15];
      end
    end
  end

endmodule
