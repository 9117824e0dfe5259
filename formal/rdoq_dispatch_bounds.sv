// ==========================================================================
// rdoq_dispatch_bounds.sv: word queue read index range
// ==========================================================================

module rdoq_dispatch_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] read_ptr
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

  // Head of the word queue
  always_comb begin
    if (reset_done) begin
      read_ptr_range : assert (read_ptr < 2'd3);
    end
  end

endmodule

bind rdoq_dispatch rdoq_dispatch_bounds bounds (
  .clk      (clk),
  .rst_n    (rst_n),
  .read_ptr (read_ptr)
);
