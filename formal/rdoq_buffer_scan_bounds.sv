// ==========================================================================
// rdoq_buffer_scan_bounds.sv: read queue index range
// ==========================================================================

module rdoq_buffer_scan_bounds (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] queue_head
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

  // Head of the read queue, for the address and the scan
  always_comb begin
    if (reset_done) begin
      queue_head_range : assert (queue_head < 2'd3);
    end
  end

endmodule

bind rdoq_buffer_scan rdoq_buffer_scan_bounds bounds (
  .clk        (clk),
  .rst_n      (rst_n),
  .queue_head (queue_head)
);
