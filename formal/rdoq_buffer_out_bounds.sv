// ==========================================================================
// rdoq_buffer_out_bounds.sv: level FIFO read index range
// ==========================================================================

module rdoq_buffer_out_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] fifo_head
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

  // Head of the level FIFO, for data, first, last and tag
  always_comb begin
    if (reset_done) begin
      fifo_head_range : assert (fifo_head < 2'd3);
    end
  end

endmodule

bind rdoq_buffer_out rdoq_buffer_out_bounds bounds (
  .clk       (clk),
  .rst_n     (rst_n),
  .fifo_head (fifo_head)
);
