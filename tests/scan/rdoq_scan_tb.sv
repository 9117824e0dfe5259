// ==========================================================================
// rdoq_scan_tb.sv: scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ns/10ps

module rdoq_scan_tb;

  localparam int CHAINS = 48;
  localparam int LIMIT  = 1000;
  localparam int WINDOW = 256;
  localparam int DEPTH  = LIMIT + WINDOW;
  localparam int HALF   = 5;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hrst_n = 1'b1;

  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [127:0] coef_data = '0;
  logic         coef_first = 1'b0;
  logic         coef_last = 1'b0;
  logic         coef_ctu = 1'b0;
  logic [1:0]   coef_table = '0;
  logic [1:0]   coef_size = '0;
  logic [1:0]   coef_comp = '0;
  logic [5:0]   coef_qp = '0;
  logic [15:0]  coef_lambda = '0;
  logic [1:0]   coef_scan = '0;
  logic [7:0]   coef_tag = '0;
  logic         lvl_valid;
  logic         lvl_ready = 1'b0;
  logic [127:0] lvl_data;
  logic         lvl_first;
  logic         lvl_last;
  logic [7:0]   lvl_tag;
  logic         ctx_valid = 1'b0;
  logic         ctx_ready;
  logic [63:0]  ctx_data = '0;
  logic         ctx_first = 1'b0;
  logic         ctx_last = 1'b0;
  logic [1:0]   ctx_table = '0;
  logic         cost_valid;
  logic         cost_ready = 1'b0;
  logic [63:0]  cost_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  rdoq dut (.*);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    length [CHAINS];
  string clock  [CHAINS];
  bit    listed [CHAINS];
  int    errors = 0;
  int    passed = 0;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    flops;
    string name;
    string last;
    string header;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%d %s %d %s\n", chain, name, flops, last) == 4) begin
      if (chain < 0 || chain >= CHAINS || listed[chain]) begin
        $display("SCAN FAIL: chain %0d is out of range or listed twice", chain);
        errors++;
        continue;
      end
      if (name != "clk" && name != "hclk") begin
        $display("SCAN FAIL: chain %0d has clock '%s'", chain, name);
        errors++;
      end
      if (flops < 1 || flops > LIMIT) begin
        $display("SCAN FAIL: chain %0d holds %0d flops", chain, flops);
        errors++;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      clock[chain] = name;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) begin
        $display("SCAN FAIL: chain %0d is missing from %s", k, path);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own random sequence, so a swap between two chains
  // shows as a mismatch even where their lengths are equal.
  logic pattern  [CHAINS][DEPTH];
  logic observed [CHAINS][DEPTH];

  // Only the chains of the named clock are driven and clocked. The other
  // clock is held low, so a flop of the other domain inside a chain does
  // not move and breaks it.
  task automatic shift(input string domain, input int cycles);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (clock[k] == domain) begin
          scan_in[k] = pattern[k][t];
        end
      end
      #(HALF - 1);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
      end
      #1;
      if (domain == "clk") begin
        clk = 1'b1;
      end else begin
        hclk = 1'b1;
      end
      #HALF;
      clk = 1'b0;
      hclk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Every SDFH stage stores the inverse of SI and drives QN into the next
  // SI, through buffers or inverter pairs of repair, and the last QN into
  // scan_out. A chain of L flops thus gives out(t) = in(t - L) ^ (L % 2).
  function automatic bit carries(input int k, input int source, input int delay, input logic invert,
                                 input int cycles);
    for (int t = delay; t < cycles; t++) begin
      if (observed[k][t] !== (pattern[source][t - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string row(input int k);
    return $sformatf("%5d  %s  %5d  %s", k, clock[k] == "clk" ? "clk " : "hclk", length[k],
                     length[k] % 2 != 0 ? "inverted" : "true    ");
  endfunction

  // A failing chain is matched against every input of its clock, at every
  // length and both polarities, to tell a wrong length or a swap from a
  // break.
  task automatic check(input int k, input int cycles);
    logic invert;
    int   wrong;
    int   first;
    bit   found;

    invert = logic'(length[k] % 2);
    wrong = 0;
    first = -1;
    for (int t = length[k]; t < cycles; t++) begin
      if (observed[k][t] !== (pattern[k][t - length[k]] ^ invert)) begin
        wrong++;
        if (first < 0) begin
          first = t;
        end
      end
    end
    if (wrong == 0) begin
      $display("%s  pass", row(k));
      passed++;
      return;
    end

    errors++;
    found = 1'b0;
    for (int offset = 0; offset < CHAINS && !found; offset++) begin
      int source;
      source = (k + offset) % CHAINS;
      if (clock[source] != clock[k]) begin
        continue;
      end
      for (int delay = 1; delay <= cycles - WINDOW / 2 && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (carries(k, source, delay, logic'(polarity), cycles)) begin
            $display("%s  FAIL: carries scan_in[%0d] through %0d stages, %s", row(k), source, delay,
                     polarity != 0 ? "inverted" : "true");
            found = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      $display("%s  FAIL: %0d of %0d bits wrong from cycle %0d (scan_out %b, expected %b)", row(k), wrong,
               cycles - length[k], first, observed[k][first], pattern[k][first - length[k]] ^ invert);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string path;
    int    flops;
    int    netlist_flops;
    int    cycles;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    read_chains(path);
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d faults in %s", errors, path);
    end

    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < DEPTH; t++) begin
        pattern[k][t] = logic'($urandom_range(1));
      end
    end

    $display("chain  clock  flops  polarity  result");
    flops = 0;
    foreach (length[k]) begin
      flops += length[k];
    end
    if ($value$plusargs("flops=%d", netlist_flops) && netlist_flops != flops) begin
      $display("SCAN FAIL: the netlist holds %0d scan flops and the chains %0d", netlist_flops, flops);
      errors++;
    end
    for (int pass = 0; pass < 2; pass++) begin
      string domain;
      domain = pass != 0 ? "hclk" : "clk";
      cycles = WINDOW;
      for (int k = 0; k < CHAINS; k++) begin
        if (clock[k] == domain && length[k] + WINDOW > cycles) begin
          cycles = length[k] + WINDOW;
        end
      end
      shift(domain, cycles);
      for (int k = 0; k < CHAINS; k++) begin
        if (clock[k] == domain) begin
          check(k, cycles);
        end
      end
    end

    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d chains pass", passed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, flops);
    end
    $finish;
  end

endmodule
