// ==========================================================================
// rdoq_lockstep_tb.sv: release and working RTL run in lockstep
// ==========================================================================

`timescale 1ns / 1ps

module rdoq_lockstep_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int  COEF_LINES     = 65536;
  localparam int  CTX_LINES      = 16384;
  localparam int  SEG_LINES      = 1024;
  localparam real CLK_HALF       = 0.625;
  localparam real HCLK_HALF      = 1.25;
  localparam real COMPARE_DELAY  = 0.001;
  localparam int  DRAIN_QUIET    = 3000;
  localparam int  PROGRESS_LIMIT = 100000;
  localparam int  CYCLE_LIMIT    = 20000000;

  // Minimum reset pulse of 16 hclk cycles, which is 32 clk cycles
  localparam int HRESET_MIN = 16;
  localparam int RESET_MIN  = 32;

  localparam logic [11:0] REG_CTRL = 12'h004;

  localparam int REGISTERS = 9;
  localparam logic [11:0] REGISTER_ADDRESS [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h00C
  };

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR4  = 3'd3;

  // Gap modes of the input streams
  localparam int GAP_NONE  = 0;
  localparam int GAP_FILE  = 1;
  localparam int GAP_SHORT = 2;
  localparam int GAP_LONG  = 3;

  // Back-pressure modes of the output streams
  localparam int PRESSURE_FREE   = 0;
  localparam int PRESSURE_NORMAL = 1;
  localparam int PRESSURE_HEAVY  = 2;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int seed;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seed_state(int base, int salt);
    logic [31:0] x;
    x = 32'(base) * 32'h9E37_79B9 + 32'(salt) * 32'h85EB_CA6B + 32'h2545_F491;
    if (x == 32'd0) x = 32'h1;
    return next_random(next_random(x));
  endfunction

  logic [31:0] rand_coef;
  logic [31:0] rand_ctx;
  logic [31:0] rand_junk;
  logic [31:0] rand_level;
  logic [31:0] rand_cost;
  logic [31:0] rand_ahb;
  logic [31:0] rand_reset;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start high, so every input is set on a falling edge before
  // the first rising edge. The hclk phase comes from the seed and keeps
  // every hclk edge at least 25 ps from a clk edge.
  logic clk  = 1'b1;
  logic hclk = 1'b1;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    int step;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    step = (phase_seed * 7) % 19;
    if (step < 0) step = -step;
    #(0.2 + 0.1 * real'(step));
    forever begin
      hclk = ~hclk;
      #(HCLK_HALF);
    end
  end

  // ==========================================================================
  // Designs
  // ==========================================================================

  logic         rst_n  = 1'b0;
  logic         hrst_n = 1'b0;

  logic         coef_valid;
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
  logic         lvl_ready;
  logic         ctx_valid;
  logic [63:0]  ctx_data;
  logic         ctx_first;
  logic         ctx_last;
  logic [1:0]   ctx_table;
  logic         cost_ready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [47:0]  scan_in   = '0;

  // Outputs of release 1.0
  logic         coef_ready_release;
  logic         lvl_valid_release;
  logic [127:0] lvl_data_release;
  logic         lvl_first_release;
  logic         lvl_last_release;
  logic [7:0]   lvl_tag_release;
  logic         ctx_ready_release;
  logic         cost_valid_release;
  logic [63:0]  cost_data_release;
  logic         ahb_hreadyout_release;
  logic [31:0]  ahb_hrdata_release;
  logic         ahb_hresp_release;
  logic [47:0]  scan_out_release;

  // Outputs of the working RTL
  logic         coef_ready_working;
  logic         lvl_valid_working;
  logic [127:0] lvl_data_working;
  logic         lvl_first_working;
  logic         lvl_last_working;
  logic [7:0]   lvl_tag_working;
  logic         ctx_ready_working;
  logic         cost_valid_working;
  logic [63:0]  cost_data_working;
  logic         ahb_hreadyout_working;
  logic [31:0]  ahb_hrdata_working;
  logic         ahb_hresp_working;
  logic [47:0]  scan_out_working;

  ref_rdoq release_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready_release),
    .coef_data     (coef_data),
    .coef_first    (coef_first),
    .coef_last     (coef_last),
    .coef_ctu      (coef_ctu),
    .coef_table    (coef_table),
    .coef_size     (coef_size),
    .coef_comp     (coef_comp),
    .coef_qp       (coef_qp),
    .coef_lambda   (coef_lambda),
    .coef_scan     (coef_scan),
    .coef_tag      (coef_tag),
    .lvl_valid     (lvl_valid_release),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data_release),
    .lvl_first     (lvl_first_release),
    .lvl_last      (lvl_last_release),
    .lvl_tag       (lvl_tag_release),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready_release),
    .ctx_data      (ctx_data),
    .ctx_first     (ctx_first),
    .ctx_last      (ctx_last),
    .ctx_table     (ctx_table),
    .cost_valid    (cost_valid_release),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data_release),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout_release),
    .ahb_hrdata    (ahb_hrdata_release),
    .ahb_hresp     (ahb_hresp_release),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out_release)
  );

  rdoq working_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready_working),
    .coef_data     (coef_data),
    .coef_first    (coef_first),
    .coef_last     (coef_last),
    .coef_ctu      (coef_ctu),
    .coef_table    (coef_table),
    .coef_size     (coef_size),
    .coef_comp     (coef_comp),
    .coef_qp       (coef_qp),
    .coef_lambda   (coef_lambda),
    .coef_scan     (coef_scan),
    .coef_tag      (coef_tag),
    .lvl_valid     (lvl_valid_working),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data_working),
    .lvl_first     (lvl_first_working),
    .lvl_last      (lvl_last_working),
    .lvl_tag       (lvl_tag_working),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready_working),
    .ctx_data      (ctx_data),
    .ctx_first     (ctx_first),
    .ctx_last      (ctx_last),
    .ctx_table     (ctx_table),
    .cost_valid    (cost_valid_working),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data_working),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout_working),
    .ahb_hrdata    (ahb_hrdata_working),
    .ahb_hresp     (ahb_hresp_working),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out_working)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string case_folder;
  int    max_mismatches;
  int    reset_events;

  logic [191:0] coef_mem [COEF_LINES];
  logic [95:0]  ctx_mem  [CTX_LINES];
  logic [127:0] seg_mem  [SEG_LINES];
  logic [31:0]  meta_mem [3];

  int          segments;
  logic [31:0] meta_ctrl;
  int          coef_end;
  int          ctx_end;

  int cycle;
  int hcycle;
  int clk_edges;
  int hclk_edges;
  int mismatches;
  int last_progress;
  bit run_failed;

  // Traffic counts
  int coef_beats;
  int ctx_beats;
  int lvl_beats;
  int cost_beats;
  int coef_valid_cycles;
  int lvl_valid_cycles;
  int cost_valid_cycles;
  int coef_refused_cycles;
  int ctx_refused_cycles;
  int restarts;
  int compute_releases;
  int fabric_releases;
  int events_done;
  int ahb_reads;
  int ahb_writes;
  int ahb_ctrl_writes;
  int ahb_bursts;
  int ahb_waits;
  int ahb_in_reset;
  int level_stalls;
  int cost_stalls;

  task automatic fail(input string what);
    run_failed = 1'b1;
    $display("LOCKSTEP FAIL: %s (clk cycle %0d, hclk cycle %0d, %t)", what, clk_edges, hclk_edges, $realtime);
  endtask

  // ==========================================================================
  // Comparison at every rising edge
  // ==========================================================================

  task automatic compare(input string port, input string domain, input int edge_count,
                         input logic [127:0] release_value, input logic [127:0] working_value, input int width);
    if (release_value === working_value) return;
    mismatches = mismatches + 1;
    $display("LOCKSTEP MISMATCH %s cycle %0d (%t) %s: release %0d'h%0h working %0d'h%0h", domain, edge_count,
             $realtime, port, width, release_value, width, working_value);
    if (mismatches >= max_mismatches) begin
      $display("LOCKSTEP FAIL: stopping after %0d mismatches", mismatches);
      $fatal(1, "rdoq_lockstep_tb: outputs differ");
    end
  endtask

  // A read of ID differs in the revision field alone (bits 7:4): 0 in the
  // release, 1 in the working RTL (release 1.2, interface section 2)
  localparam logic [3:0] REVISION_RELEASE = 4'd0;
  localparam logic [3:0] REVISION_WORKING = 4'd1;

  task automatic compare_id(input int edge_count, input logic [31:0] release_value, input logic [31:0] working_value);
    if (release_value[7:4] === REVISION_RELEASE &&
        working_value === {release_value[31:8], REVISION_WORKING, release_value[3:0]}) return;
    mismatches = mismatches + 1;
    $display("LOCKSTEP MISMATCH hclk cycle %0d (%t) ahb_hrdata (ID read): release 32'h%0h working 32'h%0h, expected revisions %0d and %0d",
             edge_count, $realtime, release_value, working_value, REVISION_RELEASE, REVISION_WORKING);
    if (mismatches >= max_mismatches) begin
      $display("LOCKSTEP FAIL: stopping after %0d mismatches", mismatches);
      $fatal(1, "rdoq_lockstep_tb: outputs differ");
    end
  endtask

  always @(posedge clk) begin
    #(COMPARE_DELAY);
    clk_edges = clk_edges + 1;
    compare("coef_ready", "clk", clk_edges, 128'(coef_ready_release), 128'(coef_ready_working), 1);
    compare("ctx_ready", "clk", clk_edges, 128'(ctx_ready_release), 128'(ctx_ready_working), 1);
    compare("lvl_valid", "clk", clk_edges, 128'(lvl_valid_release), 128'(lvl_valid_working), 1);
    compare("lvl_data", "clk", clk_edges, lvl_data_release, lvl_data_working, 128);
    compare("lvl_first", "clk", clk_edges, 128'(lvl_first_release), 128'(lvl_first_working), 1);
    compare("lvl_last", "clk", clk_edges, 128'(lvl_last_release), 128'(lvl_last_working), 1);
    compare("lvl_tag", "clk", clk_edges, 128'(lvl_tag_release), 128'(lvl_tag_working), 8);
    compare("cost_valid", "clk", clk_edges, 128'(cost_valid_release), 128'(cost_valid_working), 1);
    compare("cost_data", "clk", clk_edges, 128'(cost_data_release), 128'(cost_data_working), 64);
    compare("scan_out", "clk", clk_edges, 128'(scan_out_release), 128'(scan_out_working), 48);
  end

  always @(posedge hclk) begin
    #(COMPARE_DELAY);
    hclk_edges = hclk_edges + 1;
    compare("ahb_hreadyout", "hclk", hclk_edges, 128'(ahb_hreadyout_release), 128'(ahb_hreadyout_working), 1);
    if (id_read_phase) compare_id(hclk_edges, ahb_hrdata_release, ahb_hrdata_working);
    else compare("ahb_hrdata", "hclk", hclk_edges, 128'(ahb_hrdata_release), 128'(ahb_hrdata_working), 32);
    compare("ahb_hresp", "hclk", hclk_edges, 128'(ahb_hresp_release), 128'(ahb_hresp_working), 1);
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic int seg_coef(int s);
    return int'(seg_mem[s][31:0]);
  endfunction

  function automatic int seg_ctx(int s);
    return int'(seg_mem[s][63:32]);
  endfunction

  function automatic int seg_lvl(int s);
    return int'(seg_mem[s][95:64]);
  endfunction

  function automatic int seg_cost(int s);
    return int'(seg_mem[s][127:96]);
  endfunction

  task automatic check_file(input string name, output bit found);
    int fd;
    fd = $fopen({case_folder, "/", name}, "r");
    found = fd != 0;
    if (found) $fclose(fd);
    else fail($sformatf("cannot open %s/%s", case_folder, name));
  endtask

  task automatic load_case();
    bit found;
    foreach (meta_mem[i]) meta_mem[i] = '0;
    check_file("meta.hex", found);
    if (!found) return;
    $readmemh({case_folder, "/meta.hex"}, meta_mem);
    segments  = int'(meta_mem[0]);
    meta_ctrl = meta_mem[1];
    if (segments < 1 || segments >= SEG_LINES) begin
      fail($sformatf("%s holds %0d segments", case_folder, segments));
      return;
    end
    check_file("seg.hex", found);
    if (!found) return;
    $readmemh({case_folder, "/seg.hex"}, seg_mem, 0, segments);
    coef_end = seg_coef(segments);
    ctx_end  = seg_ctx(segments);
    if (coef_end < 1 || coef_end > COEF_LINES || ctx_end < 1 || ctx_end > CTX_LINES) begin
      fail($sformatf("%s: totals of %0d coefficient and %0d context lines", case_folder, coef_end, ctx_end));
      return;
    end
    check_file("coef.hex", found);
    if (!found) return;
    $readmemh({case_folder, "/coef.hex"}, coef_mem, 0, coef_end - 1);
    check_file("ctx.hex", found);
    if (!found) return;
    $readmemh({case_folder, "/ctx.hex"}, ctx_mem, 0, ctx_end - 1);
  endtask

  // ==========================================================================
  // Input streams (clk domain)
  // ==========================================================================

  bit traffic_on;
  int coef_ptr;
  int ctx_ptr;
  int coef_gap;
  int ctx_gap;
  int coef_gap_mode;
  int ctx_gap_mode;
  int compute_hold;
  int tail_segment;
  int tail_level_from;
  int tail_cost_from;

  task automatic draw_gap_mode(inout logic [31:0] state, output int mode);
    state = next_random(state);
    case (state[9:0] % 20)
      0, 1, 2, 3, 4:         mode = GAP_NONE;
      5, 6, 7, 8, 9, 10:     mode = GAP_FILE;
      11, 12, 13, 14, 15, 16: mode = GAP_SHORT;
      default:               mode = GAP_LONG;
    endcase
  endtask

  task automatic draw_gap(inout logic [31:0] state, input int mode, input int file_gap, output int gap);
    state = next_random(state);
    gap = (mode == GAP_NONE) ? 0 : file_gap;
    if (mode == GAP_SHORT && state[9:0] < 10'd300) gap = gap + 1 + int'(state[17:16]);
    if (mode == GAP_LONG && state[9:0] < 10'd20) gap = gap + 16 + int'(state[24:16]);
  endtask

  task automatic next_coef_gap();
    coef_gap = 0;
    if (coef_ptr < coef_end) draw_gap(rand_coef, coef_gap_mode, int'(coef_mem[coef_ptr][184:169]), coef_gap);
  endtask

  task automatic next_ctx_gap();
    ctx_gap = 0;
    if (ctx_ptr < ctx_end) draw_gap(rand_ctx, ctx_gap_mode, int'(ctx_mem[ctx_ptr][83:68]), ctx_gap);
  endtask

  // Both streams start again from the segment that holds the next beat,
  // because the outputs from a segment on do not depend on earlier ones.
  task automatic restart_segment();
    int s;
    s = 0;
    for (int i = 1; i < segments; i++) begin
      if (seg_coef(i) <= coef_ptr) s = i;
    end
    coef_ptr = seg_coef(s);
    ctx_ptr  = seg_ctx(s);
    next_coef_gap();
    next_ctx_gap();
    restarts        = restarts + 1;
    tail_segment    = s;
    tail_level_from = lvl_beats;
    tail_cost_from  = cost_beats;
  endtask

  task automatic junk_coef(input logic valid);
    rand_junk = next_random(rand_junk);
    coef_data[31:0] = rand_junk;
    rand_junk = next_random(rand_junk);
    coef_data[63:32] = rand_junk;
    rand_junk = next_random(rand_junk);
    coef_data[95:64] = rand_junk;
    rand_junk = next_random(rand_junk);
    coef_data[127:96] = rand_junk;
    rand_junk = next_random(rand_junk);
    {coef_first, coef_last, coef_ctu, coef_table, coef_size, coef_comp, coef_qp} = rand_junk[14:0];
    rand_junk = next_random(rand_junk);
    {coef_lambda, coef_scan, coef_tag} = rand_junk[25:0];
    coef_valid = valid;
  endtask

  task automatic junk_ctx(input logic valid);
    rand_junk = next_random(rand_junk);
    ctx_data[31:0] = rand_junk;
    rand_junk = next_random(rand_junk);
    ctx_data[63:32] = rand_junk;
    rand_junk = next_random(rand_junk);
    {ctx_first, ctx_last, ctx_table} = rand_junk[3:0];
    ctx_valid = valid;
  endtask

  task automatic put_coef(input logic [191:0] beat);
    coef_data   = beat[127:0];
    coef_first  = beat[128];
    coef_last   = beat[129];
    coef_ctu    = beat[130];
    coef_table  = beat[132:131];
    coef_size   = beat[134:133];
    coef_comp   = beat[136:135];
    coef_qp     = beat[142:137];
    coef_lambda = beat[158:143];
    coef_scan   = beat[160:159];
    coef_tag    = beat[168:161];
    coef_valid  = 1'b1;
  endtask

  task automatic put_ctx(input logic [95:0] word);
    ctx_data  = word[63:0];
    ctx_first = word[64];
    ctx_last  = word[65];
    ctx_table = word[67:66];
    ctx_valid = 1'b1;
  endtask

  // A beat is taken at the next rising edge when its valid is set here and
  // the ready of release 1.0 is high, since every ready is a flip-flop.
  task automatic drive_streams();
    if (coef_gap > 0 || coef_ptr >= coef_end) begin
      if (coef_gap > 0) coef_gap = coef_gap - 1;
      junk_coef(1'b0);
    end else begin
      put_coef(coef_mem[coef_ptr]);
      if (coef_ready_release) begin
        if (coef_mem[coef_ptr][130]) draw_gap_mode(rand_coef, coef_gap_mode);
        coef_ptr = coef_ptr + 1;
        next_coef_gap();
      end
    end

    if (ctx_gap > 0 || ctx_ptr >= ctx_end) begin
      if (ctx_gap > 0) ctx_gap = ctx_gap - 1;
      junk_ctx(1'b0);
    end else begin
      put_ctx(ctx_mem[ctx_ptr]);
      if (ctx_ready_release) begin
        if (ctx_mem[ctx_ptr][64]) draw_gap_mode(rand_ctx, ctx_gap_mode);
        ctx_ptr = ctx_ptr + 1;
        next_ctx_gap();
      end
    end
  endtask

  // ==========================================================================
  // Output back-pressure
  // ==========================================================================

  int level_mode;
  int level_mode_left;
  int level_stretch;
  int cost_mode;
  int cost_mode_left;
  int cost_stretch;

  // Each output has its own generator and changes mode every few thousand
  // cycles. A stall of 1,000 to 9,000 cycles comes about once in 16,384.
  task automatic pressure(inout logic [31:0] state, inout int mode, inout int mode_left, inout int stretch,
                          inout int stalls, output logic ready);
    state = next_random(state);
    if (mode_left == 0) begin
      mode      = int'(state[3:0]) % 3;
      mode_left = 1024 + int'(state[16:4]);
      state     = next_random(state);
    end else begin
      mode_left = mode_left - 1;
    end
    if (stretch > 0) begin
      stretch = stretch - 1;
      ready   = 1'b0;
    end else if (state[31:18] == 14'd0) begin
      stretch = 1000 + int'(state[15:0]) % 8000;
      stalls  = stalls + 1;
      ready   = 1'b0;
    end else begin
      case (mode)
        PRESSURE_FREE: ready = 1'b1;
        PRESSURE_NORMAL: begin
          if (state[17:9] == 9'd0) begin
            stretch = 20 + int'(state[7:0]) % 180;
            ready   = 1'b0;
          end else begin
            ready = state[15:0] % 16'd100 >= 16'd30;
          end
        end
        default: ready = state[15:0] % 16'd100 >= 16'd75;
      endcase
    end
  endtask

  // ==========================================================================
  // clk domain step
  // ==========================================================================

  task automatic clk_step();
    cycle = cycle + 1;

    // compute reset
    if (compute_hold > 0) begin
      rst_n        = 1'b0;
      compute_hold = compute_hold - 1;
    end else if (!rst_n) begin
      rst_n            = 1'b1;
      compute_releases = compute_releases + 1;
      if (traffic_on) restart_segment();
    end

    pressure(rand_level, level_mode, level_mode_left, level_stretch, level_stalls, lvl_ready);
    pressure(rand_cost, cost_mode, cost_mode_left, cost_stretch, cost_stalls, cost_ready);

    // Random beats go in with random valid only while rst_n is low, because
    // a random marker taken outside reset can leave the block waiting for
    // a table that never comes.
    if (traffic_on && rst_n) begin
      drive_streams();
    end else begin
      rand_junk = next_random(rand_junk);
      junk_coef(!rst_n && rand_junk[0]);
      junk_ctx(!rst_n && rand_junk[1]);
    end

    // transfers at the next rising edge
    if (coef_valid) coef_valid_cycles = coef_valid_cycles + 1;
    if (lvl_valid_release) lvl_valid_cycles = lvl_valid_cycles + 1;
    if (cost_valid_release) cost_valid_cycles = cost_valid_cycles + 1;
    if (coef_valid && !coef_ready_release) coef_refused_cycles = coef_refused_cycles + 1;
    if (ctx_valid && !ctx_ready_release) ctx_refused_cycles = ctx_refused_cycles + 1;
    if (coef_valid && coef_ready_release) coef_beats = coef_beats + 1;
    if (ctx_valid && ctx_ready_release) ctx_beats = ctx_beats + 1;
    if (lvl_valid_release && lvl_ready) lvl_beats = lvl_beats + 1;
    if (cost_valid_release && cost_ready) cost_beats = cost_beats + 1;

    if (!rst_n || (coef_valid && coef_ready_release) || (ctx_valid && ctx_ready_release) ||
        (lvl_valid_release && lvl_ready) || (cost_valid_release && cost_ready)) begin
      last_progress = cycle;
    end
  endtask

  always @(negedge clk) clk_step();

  // ==========================================================================
  // AHB master (hclk domain)
  // ==========================================================================

  // An address phase is set on a falling edge of hclk and taken at the next
  // rising edge when ahb_hready is high, and its write data follows in the
  // next cycle. Low ahb_hready stands for another slave that extends its
  // own data phase, so it is never driven in the data phase of this block.

  int          fabric_hold;
  int          configure_wait = -1;
  int          ahb_level;
  int          ahb_level_left;
  int          burst_left;
  bit          follow_read;
  bit          final_reads;
  int          final_index;
  bit          final_done;
  logic        data_phase_ours;
  logic        data_phase_write;
  logic [11:0] data_phase_addr = 12'h0;
  logic        id_read_phase   = 1'b0;
  logic [31:0] write_data;

  task automatic address_phase(input logic [11:0] addr, input logic write, input logic [2:0] size,
                               input logic [1:0] trans, input logic [2:0] burst);
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    ahb_htrans = trans;
    ahb_hburst = burst;
  endtask

  task automatic random_address(output logic [11:0] addr, output logic [2:0] size);
    rand_ahb = next_random(rand_ahb);
    addr = (rand_ahb[3:0] < 4'd13) ? REGISTER_ADDRESS[int'(rand_ahb[11:4]) % REGISTERS] : rand_ahb[27:16];
    case (rand_ahb[31:29])
      3'd0:    size = 3'd0;
      3'd1:    size = 3'd1;
      default: size = 3'd2;
    endcase
    rand_ahb = next_random(rand_ahb);
    if (size == 3'd2) addr[1:0] = 2'b00;
    else if (size == 3'd1) addr[1:0] = {rand_ahb[0], 1'b0};
    else addr[1:0] = rand_ahb[1:0];
  endtask

  // CTRL writes keep the case's SDH value on most of them
  task automatic random_write_data(input logic [11:0] addr);
    rand_ahb = next_random(rand_ahb);
    write_data = rand_ahb;
    rand_ahb = next_random(rand_ahb);
    if (addr[11:2] == REG_CTRL[11:2] && rand_ahb[2:0] != 3'd0) begin
      if (rand_ahb[3]) write_data[31:1] = '0;
      write_data[0] = meta_ctrl[0];
    end
  endtask

  task automatic new_address_phase();
    logic [11:0] addr;
    logic [2:0]  size;

    rand_ahb = next_random(rand_ahb);
    ahb_hprot = rand_ahb[3:0];
    if (ahb_level_left == 0) begin
      case (int'(rand_ahb[7:4]) % 3)
        0:       ahb_level = 2;
        1:       ahb_level = 25;
        default: ahb_level = 60;
      endcase
      ahb_level_left = 512 + int'(rand_ahb[19:8]);
    end else begin
      ahb_level_left = ahb_level_left - 1;
    end

    rand_ahb = next_random(rand_ahb);
    if (configure_wait == 0 && hrst_n) begin
      configure_wait = -1;
      write_data = meta_ctrl;
      address_phase(REG_CTRL, 1'b1, 3'd2, HTRANS_NONSEQ, HBURST_SINGLE);
    end else if (final_reads) begin
      if (final_index < REGISTERS) begin
        address_phase(REGISTER_ADDRESS[final_index], 1'b0, 3'd2, HTRANS_NONSEQ, HBURST_SINGLE);
        final_index = final_index + 1;
      end else begin
        address_phase(12'h000, 1'b0, 3'd2, HTRANS_IDLE, HBURST_SINGLE);
        ahb_hsel   = 1'b0;
        final_done = 1'b1;
      end
    end else if (burst_left > 0) begin
      if (rand_ahb[2:0] == 3'd0) begin
        ahb_htrans = HTRANS_BUSY;
      end else begin
        ahb_htrans = HTRANS_SEQ;
        ahb_haddr  = ahb_haddr + 12'd4;
        burst_left = burst_left - 1;
        if (ahb_hwrite) random_write_data(ahb_haddr);
      end
    end else if (follow_read) begin
      follow_read = 1'b0;
      address_phase(ahb_haddr, 1'b0, 3'd2, HTRANS_NONSEQ, HBURST_SINGLE);
    end else if (int'(rand_ahb[6:0]) < ahb_level) begin
      random_address(addr, size);
      rand_ahb = next_random(rand_ahb);
      case (int'(rand_ahb[3:0]))
        0, 1, 2, 3, 4, 5, 6: begin
          address_phase(addr, 1'b0, size, HTRANS_NONSEQ, HBURST_SINGLE);
        end
        7, 8, 9: begin
          if (rand_ahb[4]) begin
            addr = REG_CTRL;
            size = 3'd2;
          end
          random_write_data(addr);
          address_phase(addr, 1'b1, size, HTRANS_NONSEQ, HBURST_SINGLE);
        end
        10, 11: begin
          addr = rand_ahb[5] ? REG_CTRL : addr;
          random_write_data(addr);
          address_phase(addr, 1'b1, 3'd2, HTRANS_NONSEQ, HBURST_SINGLE);
          ahb_haddr[1:0] = 2'b00;
          follow_read = 1'b1;
        end
        12, 13, 14: begin
          address_phase({addr[11:4], 4'h0}, 1'b0, 3'd2, HTRANS_NONSEQ, HBURST_INCR4);
          burst_left = 3;
          ahb_bursts = ahb_bursts + 1;
        end
        default: begin
          address_phase({addr[11:4], 4'h0}, 1'b1, 3'd2, HTRANS_NONSEQ, HBURST_INCR4);
          random_write_data(ahb_haddr);
          burst_left = 3;
          ahb_bursts = ahb_bursts + 1;
        end
      endcase
    end else begin
      // idle bus with random address and control
      rand_ahb = next_random(rand_ahb);
      ahb_hsel   = rand_ahb[0] & rand_ahb[1];
      ahb_htrans = ahb_hsel ? HTRANS_IDLE : rand_ahb[3:2];
      ahb_hwrite = rand_ahb[4];
      ahb_hsize  = rand_ahb[7:5];
      ahb_hburst = rand_ahb[10:8];
      ahb_haddr  = rand_ahb[27:16];
    end
  endtask

  task automatic hclk_step();
    logic taken;
    hcycle = hcycle + 1;

    // fabric reset
    if (fabric_hold > 0) begin
      hrst_n      = 1'b0;
      fabric_hold = fabric_hold - 1;
    end else if (!hrst_n) begin
      hrst_n          = 1'b1;
      fabric_releases = fabric_releases + 1;
      rand_ahb = next_random(rand_ahb);
      configure_wait = rand_ahb[0] ? 0 : 1 + int'(rand_ahb[8:4]);
    end else if (configure_wait > 0) begin
      configure_wait = configure_wait - 1;
    end

    // write data of the transfer taken at the last edge
    rand_ahb = next_random(rand_ahb);
    ahb_hwdata = data_phase_write ? write_data : rand_ahb;
    // CTRL.CLEAR (bit 1) is never written, so both releases must agree
    if (data_phase_write && data_phase_addr[11:2] == REG_CTRL[11:2]) ahb_hwdata[1] = 1'b0;

    // The address phase is held while ahb_hready is low
    if (ahb_hready) new_address_phase();

    rand_ahb = next_random(rand_ahb);
    ahb_hready = data_phase_ours || final_reads || rand_ahb[7:0] >= 8'd12;
    if (!ahb_hready) ahb_waits = ahb_waits + 1;

    taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
    data_phase_ours  = taken;
    data_phase_write = taken && ahb_hwrite;
    data_phase_addr  = ahb_haddr;
    id_read_phase    = taken && hrst_n && !ahb_hwrite && ahb_haddr[11:2] == 10'd0;
    if (taken && !hrst_n) ahb_in_reset = ahb_in_reset + 1;
    else if (taken && ahb_hwrite) ahb_writes = ahb_writes + 1;
    else if (taken) ahb_reads = ahb_reads + 1;
    if (taken && hrst_n && ahb_hwrite && ahb_haddr[11:2] == REG_CTRL[11:2]) ahb_ctrl_writes = ahb_ctrl_writes + 1;
  endtask

  always @(negedge hclk) hclk_step();

  // ==========================================================================
  // Reset events
  // ==========================================================================

  // The events are spread over the coefficient beats of the case, each
  // after a further random delay, so they land in traffic, gaps and stalls.
  task automatic compute_pulse(input int extra);
    compute_hold = RESET_MIN + extra;
  endtask

  task automatic fabric_pulse(input int extra);
    fabric_hold = HRESET_MIN + extra;
  endtask

  task automatic reset_event();
    logic [31:0] d;
    rand_reset = next_random(rand_reset);
    d = rand_reset;
    case (int'(d[2:0]) % 6)
      0: compute_pulse(int'(d[11:4]) % 96);
      1: fabric_pulse(int'(d[11:4]) % 48);
      2: begin
        compute_pulse(int'(d[11:4]) % 32);
        fabric_pulse(int'(d[19:12]) % 16);
      end
      3: begin
        fabric_pulse(24 + int'(d[11:4]) % 32);
        repeat (8 + int'(d[19:16])) @(posedge clk);
        compute_pulse(int'(d[23:20]));
      end
      4: begin
        compute_pulse(64 + int'(d[11:4]) % 64);
        repeat (8 + int'(d[19:16])) @(posedge clk);
        fabric_pulse(int'(d[23:20]));
      end
      default: begin
        compute_pulse(int'(d[11:4]) % 32);
        repeat (RESET_MIN - 4 + int'(d[19:16])) @(posedge clk);
        fabric_pulse(int'(d[23:20]));
      end
    endcase
    wait (compute_hold == 0 && fabric_hold == 0);
    repeat (4) @(posedge clk);
    wait (rst_n && hrst_n);
    events_done = events_done + 1;
  endtask

  initial begin : reset_events_process
    int trigger;
    wait (traffic_on);
    for (int e = 0; e < reset_events; e++) begin
      rand_reset = next_random(rand_reset);
      trigger = int'((longint'(e) * 2 + 1) * coef_end / (2 * reset_events)) + int'(rand_reset[7:0]) - 128;
      wait (coef_beats >= trigger || coef_ptr >= coef_end);
      repeat (int'(rand_reset[19:8]) % 2500) @(posedge clk);
      reset_event();
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic bit traffic_done();
    return traffic_on && coef_ptr >= coef_end && ctx_ptr >= ctx_end && events_done == reset_events &&
           rst_n && hrst_n && compute_hold == 0 && fabric_hold == 0;
  endfunction

  task automatic report();
    $display("LOCKSTEP case %s seed %0d", case_folder, seed);
    $display("LOCKSTEP group        clk cycles  hclk cycles  beats     valid     refused");
    $display("LOCKSTEP coefficient  %10d  %11s  %8d  %8d  %8d", clk_edges, "-", coef_beats, coef_valid_cycles,
             coef_refused_cycles);
    $display("LOCKSTEP context      %10d  %11s  %8d  %8s  %8d", clk_edges, "-", ctx_beats, "-", ctx_refused_cycles);
    $display("LOCKSTEP level        %10d  %11s  %8d  %8d  %8s", clk_edges, "-", lvl_beats, lvl_valid_cycles, "-");
    $display("LOCKSTEP cost         %10d  %11s  %8d  %8d  %8s", clk_edges, "-", cost_beats, cost_valid_cycles, "-");
    $display("LOCKSTEP ahb          %10s  %11d  %8d  %8s  %8s", "-", hclk_edges, ahb_reads + ahb_writes, "-", "-");
    $display("LOCKSTEP scan         %10d  %11s  %8s  %8s  %8s", clk_edges, "-", "-", "-", "-");
    $display("LOCKSTEP ahb reads %0d writes %0d (CTRL %0d) bursts %0d wait states %0d in reset %0d", ahb_reads,
             ahb_writes, ahb_ctrl_writes, ahb_bursts, ahb_waits, ahb_in_reset);
    $display("LOCKSTEP resets rst_n %0d hrst_n %0d (power-on included) events %0d restarts %0d", compute_releases,
             fabric_releases, events_done, restarts);
    $display("LOCKSTEP long stalls level %0d cost %0d", level_stalls, cost_stalls);
    $display("LOCKSTEP from segment %0d on: level %0d of %0d, cost %0d of %0d in the case files", tail_segment,
             lvl_beats - tail_level_from, seg_lvl(segments) - seg_lvl(tail_segment), cost_beats - tail_cost_from,
             seg_cost(segments) - seg_cost(tail_segment));
    $display("LOCKSTEP totals coef=%0d ctx=%0d lvl=%0d cost=%0d ahb_read=%0d ahb_write=%0d rst_n=%0d hrst_n=%0d",
             coef_beats, ctx_beats, lvl_beats, cost_beats, ahb_reads, ahb_writes, compute_releases - 1,
             fabric_releases - 1);
  endtask

  // A run passes only when it compared something on every group
  task automatic final_checks();
    if (clk_edges == 0 || hclk_edges == 0) fail("no edge compared");
    if (coef_beats == 0 || ctx_beats == 0) fail("no input beat taken");
    if (lvl_beats == 0 || cost_beats == 0) fail("no output beat taken");
    if (ahb_reads == 0 || ahb_writes == 0) fail("no AHB read or write");
    if (events_done != reset_events) fail($sformatf("%0d of %0d reset events applied", events_done, reset_events));
    if (reset_events > 0 && (compute_releases < 2 || fabric_releases < 2)) fail("a reset kind was never applied");
    if (!final_done) fail("final register reads not done");
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/random";
    if (!$value$plusargs("max_mismatches=%d", max_mismatches)) max_mismatches = 4;
    if (!$value$plusargs("resets=%d", reset_events)) reset_events = 6;

    rand_coef  = seed_state(seed, 1);
    rand_ctx   = seed_state(seed, 2);
    rand_junk  = seed_state(seed, 3);
    rand_level = seed_state(seed, 4);
    rand_cost  = seed_state(seed, 5);
    rand_ahb   = seed_state(seed, 6);
    rand_reset = seed_state(seed, 7);

    // power-on state of the inputs
    compute_hold = RESET_MIN + 8;
    fabric_hold  = HRESET_MIN + 2;
    ahb_hready   = 1'b1;
    ahb_hsel     = 1'b0;
    ahb_htrans   = HTRANS_IDLE;
    ahb_haddr    = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hburst   = HBURST_SINGLE;
    ahb_hprot    = '0;
    ahb_hwdata   = '0;
    lvl_ready    = 1'b0;
    cost_ready   = 1'b0;
    junk_coef(1'b0);
    junk_ctx(1'b0);

    load_case();
    if (run_failed) begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "rdoq_lockstep_tb: case not loaded");
    end

    // power-on resets, then the case's CTRL value
    wait (rst_n && hrst_n);
    repeat (64) @(posedge clk);
    wait (configure_wait < 0);
    coef_gap_mode = GAP_FILE;
    ctx_gap_mode  = GAP_FILE;
    coef_ptr = 0;
    ctx_ptr  = 0;
    next_coef_gap();
    next_ctx_gap();
    last_progress = cycle;
    @(posedge clk);
    traffic_on = 1'b1;

    // traffic, with a watchdog on progress
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer for %0d clk cycles at coefficient line %0d of %0d, context line %0d of %0d",
                       PROGRESS_LIMIT, coef_ptr, coef_end, ctx_ptr, ctx_end));
        break;
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
        break;
      end
    end

    // drain until both outputs have been idle for a while
    begin
      int quiet;
      quiet = 0;
      while (!run_failed && quiet < DRAIN_QUIET) begin
        @(posedge clk);
        quiet = (lvl_valid_release || cost_valid_release) ? 0 : quiet + 1;
        if (cycle - last_progress > PROGRESS_LIMIT) fail("outputs still valid at the end of the drain");
      end
    end

    // every register read once more
    final_reads = 1'b1;
    wait (final_done);
    repeat (4) @(posedge hclk);

    report();
    final_checks();
    if (run_failed || mismatches > 0) begin
      $display("LOCKSTEP FAIL");
      $fatal(1, "rdoq_lockstep_tb: run failed");
    end
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
