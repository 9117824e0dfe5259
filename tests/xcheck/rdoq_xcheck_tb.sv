// ==========================================================================
// rdoq_xcheck_tb.sv: four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module rdoq_xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hrst_n = 1'b0;

  logic         coef_valid;
  logic         coef_ready;
  logic [127:0] coef_data;
  logic         coef_first;
  logic         coef_last;
  logic         coef_ctu;
  logic [1:0]   coef_table;
  logic [1:0]   coef_size;
  logic [1:0]   coef_comp;
  logic [5:0]   coef_qp;
  logic [15:0]  coef_lambda;
  logic [1:0]   coef_scan;
  logic [7:0]   coef_tag;
  logic         lvl_valid;
  logic         lvl_ready;
  logic [127:0] lvl_data;
  logic         lvl_first;
  logic         lvl_last;
  logic [7:0]   lvl_tag;
  logic         ctx_valid;
  logic         ctx_ready;
  logic [63:0]  ctx_data;
  logic         ctx_first;
  logic         ctx_last;
  logic [1:0]   ctx_table;
  logic         cost_valid;
  logic         cost_ready;
  logic [63:0]  cost_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [47:0]  scan_in;
  logic [47:0]  scan_out;

  integer       errors = 0;
  integer       cycle;

  // Stimulus from the random case
  logic [191:0] coef_beats [0:65535];
  logic [95:0]  ctx_beats  [0:16383];
  logic [127:0] segments   [0:255];
  integer       coef_end;
  integer       ctx_end;
  integer       coef_index = 0;
  integer       ctx_index = 0;
  logic         traffic = 1'b0;

  rdoq dut (.*);

  always #0.625 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Control outputs
  task automatic check_controls(input string phase);
    if ($isunknown({coef_ready, ctx_ready, lvl_valid, lvl_last, cost_valid})) begin
      $display("XCHECK FAIL %s: compute control output unknown (coef_ready=%b ctx_ready=%b lvl_valid=%b lvl_last=%b cost_valid=%b)",
               phase, coef_ready, ctx_ready, lvl_valid, lvl_last, cost_valid);
      errors = errors + 1;
    end
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      $display("XCHECK FAIL %s: AHB control output unknown (hreadyout=%b hresp=%b)", phase, ahb_hreadyout, ahb_hresp);
      errors = errors + 1;
    end
  endtask

  // Stream drivers
  always @(negedge clk) begin
    if (traffic) begin
      if (coef_valid && coef_ready)
        coef_index = coef_index + 1;
      if (ctx_valid && ctx_ready)
        ctx_index = ctx_index + 1;
      coef_valid <= coef_index < coef_end;
      ctx_valid  <= ctx_index < ctx_end;
      {coef_tag, coef_scan, coef_lambda, coef_qp, coef_comp, coef_size, coef_table, coef_ctu, coef_last, coef_first, coef_data}
        <= coef_beats[coef_index][168:0];
      {ctx_table, ctx_last, ctx_first, ctx_data} <= ctx_beats[ctx_index][67:0];
      lvl_ready  <= ($urandom % 4) != 0;
      cost_ready <= ($urandom % 4) != 0;
    end
  end

  initial begin
    $readmemh("tests/cases/random/coef.hex", coef_beats);
    $readmemh("tests/cases/random/ctx.hex", ctx_beats);
    $readmemh("tests/cases/random/seg.hex", segments);

    // Idle inputs, data left unknown
    coef_valid  = 1'b0;
    coef_data   = 'x;
    coef_first  = 1'bx;
    coef_last   = 1'bx;
    coef_ctu    = 1'bx;
    coef_table  = 'x;
    coef_size   = 'x;
    coef_comp   = 'x;
    coef_qp     = 'x;
    coef_lambda = 'x;
    coef_scan   = 'x;
    coef_tag    = 'x;
    lvl_ready   = 1'b1;
    ctx_valid   = 1'b0;
    ctx_data    = 'x;
    ctx_first   = 1'bx;
    ctx_last    = 1'bx;
    ctx_table   = 'x;
    cost_ready  = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_haddr   = 'x;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'bx;
    ahb_hsize   = 'x;
    ahb_hburst  = 'x;
    ahb_hprot   = 'x;
    ahb_hwdata  = 'x;
    ahb_hready  = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    // Resets at their minimum length
    repeat (16) @(posedge hclk);
    @(posedge hclk);
    hrst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    // Outputs after the reset tree
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= 8)
        check_controls("after reset");
    end

    // A read of ID
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= 12'h000;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'b010;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(negedge hclk);
    if ($isunknown(ahb_hrdata)) begin
      $display("XCHECK FAIL ID read is unknown: %h", ahb_hrdata);
      errors = errors + 1;
    end
    check_controls("after AHB read");

    // Two CTUs of traffic with back-pressure
    coef_end = segments[2][31:0];
    ctx_end  = segments[2][63:32];
    traffic  = 1'b1;
    for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls("in traffic");
    end
    if (coef_index != coef_end || ctx_index != ctx_end) begin
      $display("XCHECK FAIL traffic stalled at coefficient beat %0d of %0d, context beat %0d of %0d",
               coef_index, coef_end, ctx_index, ctx_end);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

endmodule
