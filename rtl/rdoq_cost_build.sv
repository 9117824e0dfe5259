// ==========================================================================
// rdoq_cost_build.sv: final levels of one group
// ==========================================================================

module rdoq_cost_build (
  input  logic [255:0] levels,
  input  logic [15:0]  keep,
  input  logic         change_enable,
  input  logic [3:0]   change_raster,
  input  logic         change_up,
  input  logic         change_sign,
  output logic [255:0] result
);

  // Up moves away from zero in the direction of the coefficient's sign.
  logic [15:0] changed_level;
  logic [15:0] step;

  assign step = (change_up ^ change_sign) ? 16'd1 : 16'hFFFF;
  assign changed_level = levels[16*change_raster +: 16] + step;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (!keep[r]) begin
        result[16*r +: 16] = '0;
      end else if (change_enable && change_raster == 4'(r)) begin
        result[16*r +: 16] = changed_level;
      end else begin
        result[16*r +: 16] = levels[16*r +: 16];
      end
    end
  end

endmodule
