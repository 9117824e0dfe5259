// ==========================================================================
// rdoq_core_mul.sv: two-stage carry-save multiplier with addend
// ==========================================================================

module rdoq_core_mul #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter int CW = 1,
  parameter int PW = AW + BW,
  parameter int DROP = 0,
  parameter bit SQUARE = 1'b0
) (
  input  logic          clk,
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  input  logic [CW-1:0] c,
  output logic [PW-DROP-1:0] p
);

  localparam int ROWS = BW + 1;

  function automatic int rows_after(int level);
    int n;
    n = ROWS;
    for (int i = 0; i < level; i++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int levels;
    n = ROWS;
    levels = 0;
    while (n > 2) begin
      n = 2 * (n / 3) + n % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Partial products
  logic [PW-1:0] partial [ROWS];

  // With SQUARE set, a and b must carry the same value. Each cross
  // product a[i] * a[j] is then taken once, doubled.
  for (genvar i = 0; i < BW; i++) begin : g_partial
    if (SQUARE) begin : g_square
      assign partial[i] = b[i] ? ((PW'(a) >> (i + 1)) << (2 * i + 2)) | (PW'(1) << (2 * i)) : '0;
    end else begin : g_product
      assign partial[i] = b[i] ? (PW'(a) << i) : '0;
    end
  end
  assign partial[BW] = PW'(c);

  // Reduction tree, one row array per level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = rows_after(l);
    localparam int T = N / 3;
    logic [PW-1:0] rows_in  [N];
    logic [PW-1:0] rows_out [2*T+N%3];
    for (genvar r = 0; r < N; r++) begin : g_take
      if (l == 0) begin : g_first
        assign rows_in[r] = partial[r];
      end else begin : g_next
        assign rows_in[r] = g_level[l-1].rows_out[r];
      end
    end
    for (genvar t = 0; t < T; t++) begin : g_adder
      logic [PW-1:0] x;
      logic [PW-1:0] y;
      logic [PW-1:0] z;
      assign x = rows_in[3*t];
      assign y = rows_in[3*t+1];
      assign z = rows_in[3*t+2];
      assign rows_out[2*t]   = x ^ y ^ z;
      assign rows_out[2*t+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 0; r < N % 3; r++) begin : g_pass
      assign rows_out[2*T+r] = rows_in[3*T+r];
    end
  end

  // Carry-save register and final add. The dropped low bits are added
  // ahead of the register, which then keeps only their carry.
  logic [PW-1:DROP] sum_q;
  logic [PW-1:DROP] carry_q;
  logic             low_q;

  if (DROP > 0) begin : g_low
    logic [DROP:0] low_sum;

    assign low_sum = {1'b0, g_level[LEVELS-1].rows_out[0][DROP-1:0]}
                   + {1'b0, g_level[LEVELS-1].rows_out[1][DROP-1:0]};

    always_ff @(posedge clk) begin
      low_q <= low_sum[DROP];
    end
  end else begin : g_no_low
    assign low_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    sum_q   <= g_level[LEVELS-1].rows_out[0][PW-1:DROP];
    carry_q <= g_level[LEVELS-1].rows_out[1][PW-1:DROP];
  end

  assign p = sum_q + carry_q + (PW - DROP)'(low_q);

endmodule
