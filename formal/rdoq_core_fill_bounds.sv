// ==========================================================================
// rdoq_core_fill_bounds.sv: last-position context read index range
// ==========================================================================

module rdoq_core_fill_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] rate_block
);

  // First cycle
  logic reset_done;

  initial reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  // Reset is asserted in the first cycle, so every register with a reset
  // holds its reset value after the first edge. All other inputs are free.
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

  // Block of the last-position contexts. The register has no reset but is
  // loaded on every edge, so it is undefined only before the first edge.
  always_comb begin
    if (reset_done) begin
      rate_block_range : assert (rate_block <= 3'd4);
    end
  end

endmodule

bind rdoq_core_fill rdoq_core_fill_bounds bounds (
  .clk        (clk),
  .rst_n      (rst_n),
  .rate_block (rate_block)
);
