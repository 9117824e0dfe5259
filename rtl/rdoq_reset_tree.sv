// ==========================================================================
// rdoq_reset_tree.sv: two-stage registered compute reset
// ==========================================================================

module rdoq_reset_tree #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [OUTPUTS-1:0] rst_n_out
);

  logic root;

  // Root stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root <= 1'b0;
    end else begin
      root <= 1'b1;
    end
  end

  // One register for each consumer group. The raw reset also clears this
  // stage so that assertion reaches every group after one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_out <= '0;
    end else begin
      rst_n_out <= {OUTPUTS{root}};
    end
  end

endmodule
