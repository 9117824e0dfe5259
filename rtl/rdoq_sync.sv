// ==========================================================================
// rdoq_sync.sv: two-flop synchronizer
// ==========================================================================

module rdoq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  // Only stage_first may see the other clock domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first  <= '0;
      stage_second <= '0;
    end else begin
      stage_first  <= data_in;
      stage_second <= stage_first;
    end
  end

  assign data_out = stage_second;

endmodule
