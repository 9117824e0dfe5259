// ==========================================================================
// rdoq_core_sign.sv: sign of a three-operand sum
// ==========================================================================

module rdoq_core_sign #(
  parameter int W = 24
) (
  input  logic [W-1:0] x,
  input  logic [W-1:0] y,
  input  logic [W-1:0] z,
  input  logic         cin,
  output logic         negative
);

  localparam int M      = W - 1;
  localparam int LEVELS = $clog2(M);
  localparam int SPAN   = 1 << LEVELS;

  // Carry-save step
  logic [W-1:0] sum;
  logic [W-1:0] carry;

  assign sum   = x ^ y ^ z;
  assign carry = {((x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0])), cin};

  // Carry into the top bit, balanced tree. Padding uses generate 0 and
  // propagate 1 so that it never changes the carry.
  logic [SPAN-1:0] gen [LEVELS+1];
  logic [SPAN-1:0] pro [LEVELS+1];

  assign gen[0] = {{(SPAN - M){1'b0}}, sum[M-1:0] & carry[M-1:0]};
  assign pro[0] = {{(SPAN - M){1'b1}}, sum[M-1:0] ^ carry[M-1:0]};

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int HALF = SPAN >> (l + 1);
    for (genvar i = 0; i < HALF; i++) begin : g_node
      assign gen[l+1][i] = gen[l][2*i+1] | (pro[l][2*i+1] & gen[l][2*i]);
      assign pro[l+1][i] = pro[l][2*i+1] & pro[l][2*i];
    end
    assign gen[l+1][SPAN-1:HALF] = '0;
    assign pro[l+1][SPAN-1:HALF] = '0;
  end

  assign negative = sum[M] ^ carry[M] ^ gen[LEVELS][0];

endmodule
