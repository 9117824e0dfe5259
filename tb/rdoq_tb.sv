// ==========================================================================
// rdoq_tb.sv: self-checking testbench of the rdoq block
// ==========================================================================

`timescale 1ns / 1ps

module rdoq_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int COEF_LINES = 65536;
  localparam int CTX_LINES  = 16384;
  localparam int LVL_LINES  = 65536;
  localparam int COST_LINES = 8192;
  localparam int SEG_LINES  = 1024;
  localparam int META_LINES = 3;

  localparam real HCLK_HALF      = 1.25;
  localparam real RESET_MIN_NS   = 40.0;
  localparam int  HRESET_CYCLES  = 16;
  localparam int  STALL_LIMIT    = 20000;
  localparam int  DRAIN_HCLK     = 160;
  localparam int  LATENCY_LIMIT  = 32;
  localparam int  COMPUTE_RESETS = 4;
  localparam int  FABRIC_RESETS  = 4;
  localparam int  BOTH_EVENTS    = 5;
  localparam int  COPY_AGE_HCLK  = 32;
  localparam int  COPY_SYNC_HCLK = 2;
  localparam int  HOLD_EXTRA     = 24;
  localparam int  PROBE_UNITS    = 10;
  localparam int  PROBE_GAP      = 64;
  localparam real WORKLOAD_MIN   = 2.8;
  localparam int  TABLE_DELAY    = 12;
  localparam int  MARKER_DELAY   = 100;
  localparam int  CUT_SETTLE     = 16;
  localparam int  CUT_WAIT       = 600;
  localparam int  STUCK_LIMIT    = 3000;
  localparam int  WAIT_SEGMENT   = 2;
  localparam int  WAIT_READ_HCLK = 48;
  localparam real WATCHDOG_STEP  = 1000.0;

  // Counter clear (+clear, interface sections 2 and 3). CFG_BUSY must fall
  // within 80 hclk cycles of the last CTRL write. A beat reaches its counter
  // once CLEAR_SLACK more beats have been taken at its port and
  // CLEAR_PIPE_CLK clk cycles have passed, which bounds the instant of each
  // counted event as seen from the ports.
  localparam int  CLEAR_BUSY_HCLK  = 80;
  localparam int  CLEAR_SLACK      = 2;
  localparam int  CLEAR_PIPE_CLK   = 8;
  localparam int  CLEAR_EVENTS     = 6;
  localparam int  CLEAR_ORIGINS    = 4;
  localparam int  LOG_LINES        = 131072;
  localparam int  COUNTERS         = 5;

  // Segments whose markers are lost in the compute resets of marker_reset.
  // After each, the coder sends again the table of the lost CTU, or only
  // the tables from the next CTU on.
  localparam int LOST_MARKERS                   = 3;
  localparam int LOST_SEGMENT    [LOST_MARKERS] = '{1, 4, 9};
  localparam bit LOST_NEXT_TABLE [LOST_MARKERS] = '{1'b0, 1'b0, 1'b1};

  // A beat that waits behind the input register of a stream port lets one
  // more beat in before its ready falls.
  localparam int PORT_SLACK = 1;

  // Edges after rst_n rises, and after it falls, before the hold rule and
  // the unknown-value checks apply.
  localparam int RESET_GRACE = 4;

  // The tree holds every unit in reset from the first edge that samples
  // rst_n low, so the handshake outputs are low from that edge on.
  localparam int RESET_LOW_EDGES = 1;

  // STATUS.COMPUTE_RESET must follow rst_n 8 hclk cycles after it falls and
  // 12 after it rises
  localparam real STATUS_SET_NS   = 20.0;
  localparam real STATUS_CLEAR_NS = 30.0;

  // Registers
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_UNITS_IN      = 12'h010;
  localparam logic [11:0] REG_UNITS_OUT     = 12'h014;
  localparam logic [11:0] REG_BEATS_DROPPED = 12'h018;
  localparam logic [11:0] REG_LOADS_DROPPED = 12'h01C;
  localparam logic [11:0] REG_CTUS          = 12'h020;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CTRL_CLEAR = 32'h0000_0002;
  localparam logic [31:0] ID_VALUE   = 32'h5244_0113;
  // Identifier and revision 1 (release 1.2) above the lane count
  localparam logic [27:0] ID_UPPER   = 28'h5244_011;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'd0;
  localparam logic [2:0] HSIZE_HALF    = 3'd1;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR4  = 3'd3;

  typedef enum int {
    T_WORKLOAD,
    T_LATENCY,
    T_RANDOM,
    T_DIRECTED,
    T_CTX,
    T_NOSDH,
    T_FRAMING,
    T_RESET_COMPUTE,
    T_RESET_FABRIC,
    T_RESET_BOTH,
    T_AHB,
    T_MARKER_RESET,
    T_MARKER_MALFORMED
  } test_t;

  typedef enum int {
    MODE_IDLE,
    MODE_RANDOM,
    MODE_CASE
  } mode_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start high so that every driver acts on a falling edge
  // before the first rising edge samples anything.
  logic clk    = 1'b1;
  logic hclk   = 1'b1;
  logic rst_n  = 1'b1;
  logic hrst_n = 1'b1;
  real  clk_period;
  real  hclk_phase;

  function automatic real phase_of(int value);
    int step;
    step = (value * 7) % 19;
    if (step < 0) step = -step;
    return 0.2 + 0.1 * real'(step);
  endfunction

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    forever begin
      // verilator lint_off ZERODLY
      #(period / 2.0);
      // verilator lint_on ZERODLY
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    // verilator lint_off ZERODLY
    #(phase_of(phase_seed));
    // verilator lint_on ZERODLY
    forever begin
      hclk = ~hclk;
      #(HCLK_HALF);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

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

  rdoq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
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
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .lvl_first     (lvl_first),
    .lvl_last      (lvl_last),
    .lvl_tag       (lvl_tag),
    .ctx_valid     (ctx_valid),
    .ctx_ready     (ctx_ready),
    .ctx_data      (ctx_data),
    .ctx_first     (ctx_first),
    .ctx_last      (ctx_last),
    .ctx_table     (ctx_table),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and case files
  // ==========================================================================

  string test_name;
  string case_name;
  test_t test;
  int    seed;
  bit    back_pressure;
  bit    gaps_on;
  bit    cut_on;
  bit    stray_on;
  bit    poll_on;
  bit    out_bound_on;
  bit    clear_on;
  int    max_errors;
  int    segment_limit;

  logic [191:0] coef_mem [COEF_LINES];
  logic [95:0]  ctx_mem  [CTX_LINES];
  logic [159:0] lvl_mem  [LVL_LINES];
  logic [63:0]  cost_mem [COST_LINES];
  logic [127:0] seg_mem  [SEG_LINES];
  logic [31:0]  meta_mem [META_LINES];

  int          segments;
  logic [31:0] meta_ctrl;
  logic [31:0] meta_flags;
  int          run_first_seg;
  int          run_last_seg;
  int          reset_cycles;
  int          error_count;
  real         watchdog_end_ns = 1.0e9;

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

  function automatic int unit_beats(logic [1:0] size);
    int width;
    width = 4 << size;
    return width * width / 8;
  endfunction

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

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int cycle;
  int hcycle;

  task automatic fail(input string what);
    error_count = error_count + 1;
    $display("BENCH FAIL: %s (clk cycle %0d, %0t)", what, cycle, $realtime);
    if (error_count >= max_errors) begin
      $fatal(1, "rdoq_tb: stopping after %0d errors", error_count);
    end
  endtask

  // ==========================================================================
  // Expected counters from the case files
  // ==========================================================================

  // Counts what the block must report for coefficient lines coef_from to
  // coef_to - 1 and context lines ctx_from to ctx_to - 1, sent right after a
  // compute reset, so a unit ahead of the first marker is dropped. Only a
  // beat with coef_first, coef_last and coef_ctu is a marker. Any other beat
  // with coef_ctu drops everything up to the next marker.
  int exp_units;
  int exp_beats_dropped;
  int exp_loads_dropped;
  int exp_ctus;
  int exp_cost_beats;

  int cnt_units;
  int cnt_level_beats;
  int cnt_beats_dropped;
  int cnt_loads_dropped;
  int cnt_markers;

  task automatic count_lines(input int coef_from, input int coef_to, input int ctx_from, input int ctx_to);
    int  good_beats;
    int  needed;
    int  seen;
    bit  in_unit;
    bit  marker_seen;
    int  good_loads;
    int  words;
    bit  in_load;
    int  coef_total;
    int  ctx_total;
    logic [191:0] beat;
    logic [95:0]  word;

    // coefficient stream framing
    cnt_units       = 0;
    cnt_level_beats = 0;
    cnt_markers     = 0;
    good_beats      = 0;
    needed          = 0;
    seen            = 0;
    in_unit         = 1'b0;
    marker_seen     = 1'b0;
    for (int i = coef_from; i < coef_to; i++) begin
      beat = coef_mem[i];
      if (beat[130]) begin
        in_unit     = 1'b0;
        marker_seen = beat[128] && beat[129];
        if (marker_seen) cnt_markers = cnt_markers + 1;
      end else if (beat[128]) begin
        in_unit = !beat[129] && marker_seen;
        needed  = unit_beats(beat[134:133]);
        seen    = 1;
      end else if (in_unit) begin
        seen = seen + 1;
        if (beat[129] || seen == needed) begin
          in_unit = 1'b0;
          if (beat[129] && seen == needed) begin
            cnt_units       = cnt_units + 1;
            good_beats      = good_beats + needed;
            cnt_level_beats = cnt_level_beats + needed;
          end
        end
      end
    end
    coef_total = coef_to - coef_from;
    if (in_unit) begin
      $display("note: coef lines %0d..%0d end inside a unit, its %0d beats are not counted as dropped", coef_from,
               coef_to - 1, seen);
      coef_total = coef_total - seen;
    end

    // context stream framing
    good_loads = 0;
    words      = 0;
    in_load    = 1'b0;
    for (int i = ctx_from; i < ctx_to; i++) begin
      word = ctx_mem[i];
      if (word[64]) begin
        in_load = !word[65];
        words   = 1;
      end else if (in_load) begin
        words = words + 1;
        if (word[65] || words == 64) begin
          in_load = 1'b0;
          if (word[65] && words == 64) good_loads = good_loads + 1;
        end
      end
    end
    ctx_total = ctx_to - ctx_from;
    if (in_load) ctx_total = ctx_total - words;

    cnt_beats_dropped = coef_total - good_beats - cnt_markers;
    cnt_loads_dropped = ctx_total - 64 * good_loads;
  endtask

  // Expected counters for input from the given lines to the end of segment
  // last - 1, whose outputs are those of segments out_first to last - 1
  task automatic count_span(input int coef_from, input int ctx_from, input int out_first, input int last);
    count_lines(coef_from, seg_coef(last), ctx_from, seg_ctx(last));
    exp_units         = cnt_units;
    exp_ctus          = cnt_markers;
    exp_beats_dropped = cnt_beats_dropped;
    exp_loads_dropped = cnt_loads_dropped;
    exp_cost_beats    = seg_cost(last) - seg_cost(out_first);
    if (cnt_units != exp_cost_beats || cnt_level_beats != seg_lvl(last) - seg_lvl(out_first)) begin
      fail($sformatf("case %s: %0d good units and %0d level beats by framing, but %0d cost and %0d level lines",
                     case_name, cnt_units, cnt_level_beats, exp_cost_beats, seg_lvl(last) - seg_lvl(out_first)));
    end
  endtask

  task automatic count_segments(input int first, input int last);
    count_span(seg_coef(first), seg_ctx(first), first, last);
  endtask

  // ==========================================================================
  // Stream engine (clk domain)
  // ==========================================================================

  // Every input of the clk domain changes on the falling edge. A transfer
  // happens on the next rising edge when valid and ready are both high at
  // the falling edge, because every ready and valid output is a flip-flop.

  mode_t       engine_mode;
  mode_t       requested_mode;
  bit          engine_started;
  bit          random_inputs_on;
  logic [31:0] rand_stream;
  logic [31:0] rand_junk;
  logic [31:0] rand_lvl;
  logic [31:0] rand_cost;
  logic [31:0] rand_reset;

  // case pointers
  int coef_ptr;
  int coef_end;
  int coef_gap;
  int ctx_ptr;
  int ctx_end;
  int ctx_gap;
  int lvl_ptr;
  int lvl_end;
  int cost_ptr;
  int cost_end;
  bit case_done;
  int case_start_cycle;
  int case_done_cycle;
  int last_progress;

  // reset state
  int  reset_left;
  int  reset_requests;
  int  reset_served;
  int  rst_low_seen;
  int  rst_high_seen;
  real rst_fall_ns;
  real rst_rise_ns;
  int  compute_resets;
  bit  compute_armed;
  bit  post_reset_quiet;
  int  restart_seg;
  int  planned_resets;
  int  next_reset_cycle;
  int  count_from_seg;
  int  case_wraps;

  // beats sent by the bench on top of the case
  logic [31:0] rand_inject;
  int  cut_base;
  int  cut_left;
  int  cut_size;
  int  cut_done_at;
  bit  cut_pending;
  int  cut_wait;
  bit  cut_ctu_seen;
  int  cut_unit_cycle;
  logic [1:0] marker_table;
  int  loads_seen;
  int  stray_left;
  int  stray_done_at;
  bit  stray_first;
  bit  coef_is_stray;
  logic [1:0] stray_size;
  int  extra_beats_dropped;
  int  extra_loads_dropped;

  // markers lost in compute resets
  int  lost_count;
  bit  lost_taken;
  int  lost_seg;
  int  lost_restart_seg;
  int  lost_coef_from;
  int  lost_ctx_from;
  bit  first_marker_wait;
  int  first_marker_ctx;
  int  stuck_cycles;

  // probe segment: held outputs and a load into an idle block
  bit  hold_active;
  int  hold_seen;
  bit  ctx_strict;
  int  restart_requested;

  // input framing as sent
  bit in_unit;
  bit in_marker_seen;
  int in_needed;
  int in_seen;
  int in_coefs;
  int ctx_words;

  // output bookkeeping
  int           lvl_unit_beat;
  int           lvl_units;
  bit           lvl_held;
  logic [137:0] lvl_held_beat;
  bit           cost_held;
  logic [63:0]  cost_held_beat;
  int           lvl_stretch;
  int           cost_stretch;

  // transfer times for the counter reads
  int           cost_sent;
  real          cost_sent_ns [COST_LINES];
  int           units_sent;
  real          units_sent_ns [COST_LINES];

  // Beats taken at the ports since the last compute reset ended, for the
  // windows of the counter clear (+clear only). Each coefficient entry holds
  // {first, last, ctu, size} and each context entry {first, last}.
  int          coef_log_n;
  real         coef_log_ns   [LOG_LINES];
  logic [4:0]  coef_log_bits [LOG_LINES];
  int          ctx_log_n;
  real         ctx_log_ns    [LOG_LINES];
  logic [1:0]  ctx_log_bits  [LOG_LINES];
  int          out_log_n;
  real         out_log_ns    [LOG_LINES];
  byte         log_class     [LOG_LINES];
  real         epoch_ns;
  real         settled_ns;

  // Possible instants of the last clear that took effect, each bounded by
  // [origin_lo_ns, origin_hi_ns]: the counters count the events after it.
  int          origin_n;
  real         origin_lo_ns [CLEAR_ORIGINS];
  real         origin_hi_ns [CLEAR_ORIGINS];

  // engine and AHB master agree on a compute reset that follows a clear
  bit          clear_reset_ask;
  bit          clear_reset_go;

  // figures
  int    coef_count;
  int    first_coef_cycle;
  int    last_lvl_cycle;
  int    coef_stalls;
  int    ctx_stalls;
  int    latency_done [COST_LINES];
  int    latency_coefs [COST_LINES];
  int    latency_in;
  int    latency_out;
  int    latency_worst;
  int    latency_worst_unit;

  function automatic int segment_after(int pointer);
    for (int s = run_first_seg; s < run_last_seg; s++) begin
      if (seg_coef(s) >= pointer) return s;
    end
    for (int s = run_last_seg - 1; s > run_first_seg; s--) begin
      if (seg_coef(s) <= pointer) return s;
    end
    return run_first_seg;
  endfunction

  task automatic point_at_segment(input int s, input bit with_gaps);
    coef_ptr = seg_coef(s);
    ctx_ptr  = seg_ctx(s);
    lvl_ptr  = seg_lvl(s);
    cost_ptr = seg_cost(s);
    coef_gap = (with_gaps && coef_ptr < coef_end) ? int'(coef_mem[coef_ptr][184:169]) : 0;
    ctx_gap  = (with_gaps && ctx_ptr < ctx_end) ? int'(ctx_mem[ctx_ptr][83:68]) : 0;
    in_unit       = 1'b0;
    ctx_words     = 0;
    cut_base      = -1;
    cut_done_at   = -1;
    cut_pending   = 1'b0;
    stray_left    = 0;
    stray_done_at = -1;
    lvl_units     = seg_cost(s);
    lvl_unit_beat = 0;
    latency_in    = 0;
    latency_out   = 0;
  endtask

  task automatic start_case();
    in_marker_seen = 1'b0;
    coef_end = seg_coef(run_last_seg);
    ctx_end  = seg_ctx(run_last_seg);
    lvl_end  = seg_lvl(run_last_seg);
    cost_end = seg_cost(run_last_seg);
    point_at_segment(run_first_seg, gaps_on);
    count_from_seg   = run_first_seg;
    case_wraps       = 0;
    case_done        = 1'b0;
    case_start_cycle = cycle;
    last_progress    = cycle;
    next_reset_cycle = cycle + 200;
  endtask

  // After a lost marker the coder goes on with the units of that CTU and
  // sends the tables again from that CTU or the next. The outputs resume
  // with the next segment.
  task automatic restart_after_lost(input int s, input bit next_table);
    point_at_segment(s + 1, 1'b0);
    coef_ptr          = seg_coef(s) + 1;
    ctx_ptr           = next_table ? seg_ctx(s + 1) : seg_ctx(s);
    lost_restart_seg  = s;
    lost_coef_from    = coef_ptr;
    lost_ctx_from     = ctx_ptr;
    in_marker_seen    = 1'b0;
    post_reset_quiet  = 1'b1;
    first_marker_wait = 1'b1;
    first_marker_ctx  = 0;
    last_progress     = cycle;
  endtask

  task automatic junk_coef();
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
  endtask

  task automatic junk_ctx();
    rand_junk = next_random(rand_junk);
    ctx_data[31:0] = rand_junk;
    rand_junk = next_random(rand_junk);
    ctx_data[63:32] = rand_junk;
    rand_junk = next_random(rand_junk);
    {ctx_first, ctx_last, ctx_table} = rand_junk[3:0];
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
  endtask

  task automatic put_ctx(input logic [95:0] word);
    ctx_data  = word[63:0];
    ctx_first = word[64];
    ctx_last  = word[65];
    ctx_table = word[67:66];
  endtask

  // ready low on about 30% of cycles, partly in long stretches
  task automatic pressure(input logic [31:0] draw, inout int stretch, output logic ready);
    if (stretch > 0) begin
      stretch = stretch - 1;
      ready = 1'b0;
    end else if (draw[31:22] == 10'd0) begin
      stretch = 20 + int'(draw[7:0]) % 180;
      ready = 1'b0;
    end else begin
      ready = draw[15:0] % 16'd100 >= 16'd20;
    end
  endtask

  // A whole 64-word load starts at this context line
  function automatic bit good_load(int start);
    if (start + 63 >= ctx_end) return 1'b0;
    if (!ctx_mem[start][64] || ctx_mem[start][65]) return 1'b0;
    for (int i = 1; i < 63; i++) begin
      if (ctx_mem[start + i][64] || ctx_mem[start + i][65]) return 1'b0;
    end
    return !ctx_mem[start + 63][64] && ctx_mem[start + 63][65];
  endfunction

  // Stray unit heads go in front of a unit's first beat, after a marker, so
  // that the dispatcher has already given them a lane when the real first
  // beat cuts them.
  task automatic plan_stray();
    logic [191:0] beat;
    beat = coef_mem[coef_ptr];
    if (!stray_on || stray_left > 0 || coef_ptr == stray_done_at || !in_marker_seen) return;
    if (!beat[128] || beat[130]) return;
    stray_done_at = coef_ptr;
    rand_inject = next_random(rand_inject);
    if (rand_inject[1:0] == 2'd0) return;
    stray_size  = rand_inject[5:4];
    stray_left  = 1 + int'(rand_inject[15:8]) % (unit_beats(stray_size) > 12 ? 12 : unit_beats(stray_size) - 1);
    stray_first = 1'b1;
  endtask

  task automatic put_stray();
    junk_coef();
    coef_first = stray_first;
    coef_last  = 1'b0;
    coef_ctu   = 1'b0;
    if (stray_first) coef_size = stray_size;
  endtask

  // input beats of the case
  task automatic drive_case_inputs();
    coef_is_stray = 1'b0;
    if (coef_ptr < coef_end && coef_gap == 0) plan_stray();
    if (coef_ptr < coef_end && coef_gap == 0 && stray_left > 0) begin
      put_stray();
      coef_is_stray = 1'b1;
      coef_valid = 1'b1;
    end else if (coef_ptr < coef_end && coef_gap == 0) begin
      put_coef(coef_mem[coef_ptr]);
      coef_valid = 1'b1;
    end else begin
      if (coef_gap > 0) coef_gap = coef_gap - 1;
      junk_coef();
      coef_valid = 1'b0;
    end
    if (cut_pending) begin
      cut_wait = cut_wait + 1;
      if ((cut_unit_cycle >= 0 && cycle >= cut_unit_cycle + CUT_SETTLE) || cut_wait >= CUT_WAIT) begin
        cut_pending         = 1'b0;
        ctx_ptr             = cut_base;
        cut_done_at         = cut_base;
        cut_base            = -1;
        ctx_gap             = 0;
        extra_loads_dropped = extra_loads_dropped + cut_size;
      end
    end
    if (!cut_pending && ctx_ptr < ctx_end && ctx_gap == 0) begin
      put_ctx(ctx_mem[ctx_ptr]);
      ctx_valid = 1'b1;
    end else begin
      if (ctx_gap > 0) ctx_gap = ctx_gap - 1;
      junk_ctx();
      ctx_valid = 1'b0;
    end
  endtask

  task automatic drive_random_inputs();
    junk_coef();
    junk_ctx();
    rand_stream = next_random(rand_stream);
    coef_valid  = random_inputs_on && rand_stream[0];
    ctx_valid   = random_inputs_on && rand_stream[1];
    lvl_ready   = rand_stream[2] | rand_stream[3];
    cost_ready  = rand_stream[4] | rand_stream[5];
    if (random_inputs_on && rand_stream[10:8] == 3'd0) begin
      coef_first = 1'b1;
      coef_ctu   = 1'b1;
      coef_last  = 1'b1;
    end
  endtask

  // bookkeeping of one coefficient beat sent in the case
  task automatic note_coef_beat(input logic [191:0] beat);
    if (first_coef_cycle < 0) first_coef_cycle = cycle;
    if (beat[130]) begin
      in_unit        = 1'b0;
      in_marker_seen = beat[128] && beat[129];
      if (in_marker_seen) begin
        marker_table = beat[132:131];
        if (cut_base >= 0 && beat[132:131] == ctx_mem[cut_base][67:66]) cut_ctu_seen = 1'b1;
      end
    end else if (beat[128]) begin
      if (in_marker_seen) post_reset_quiet = 1'b0;
      in_needed  = unit_beats(beat[134:133]);
      in_coefs   = in_needed * 8;
      in_seen    = 1;
      in_unit    = !beat[129] && in_marker_seen;
      coef_count = coef_count + in_coefs;
    end else if (in_unit) begin
      in_seen = in_seen + 1;
      if (beat[129] || in_seen == in_needed) begin
        in_unit = 1'b0;
        if (beat[129] && in_seen == in_needed && cut_base >= 0 && cut_ctu_seen && cut_unit_cycle < 0) begin
          cut_unit_cycle = cycle;
        end
        if (beat[129] && in_seen == in_needed && units_sent < COST_LINES) begin
          units_sent_ns[units_sent] = $realtime + clk_period / 2.0;
          units_sent = units_sent + 1;
        end
        if (beat[129] && in_seen == in_needed && latency_in < COST_LINES) begin
          latency_done[latency_in]  = cycle;
          latency_coefs[latency_in] = in_coefs;
          latency_in = latency_in + 1;
        end
      end
    end
  endtask

  function automatic string lane_diff(input logic [127:0] seen, input logic [127:0] expected);
    string text;
    text = "";
    for (int j = 0; j < 8; j++) begin
      if (seen[16*j +: 16] !== expected[16*j +: 16]) begin
        text = {text, $sformatf(" lane%0d %0d/%0d", j, $signed(seen[16*j +: 16]), $signed(expected[16*j +: 16]))};
      end
    end
    return text;
  endfunction

  task automatic check_level_beat();
    logic [159:0] expected;
    logic [137:0] seen;
    seen = {lvl_tag, lvl_last, lvl_first, lvl_data};
    if (engine_mode != MODE_CASE || lvl_ptr >= lvl_end) begin
      fail($sformatf("extra level beat (tag %02h first %b last %b data %032h)", lvl_tag, lvl_first, lvl_last,
                     lvl_data));
      return;
    end
    expected = lvl_mem[lvl_ptr];
    if (expected[128]) lvl_unit_beat = 0;
    if (seen !== expected[137:0]) begin
      fail($sformatf("level beat %0d (unit %0d beat %0d): seen tag %02h first %b last %b, expected tag %02h first %b last %b; lanes seen/expected:%s",
                     lvl_ptr, lvl_units, lvl_unit_beat, lvl_tag, lvl_first, lvl_last, expected[137:130],
                     expected[128], expected[129], lane_diff(lvl_data, expected[127:0])));
    end
    if (expected[128]) begin
      if (latency_out < latency_in && test == T_LATENCY) begin
        $display("latency: unit %0d of %0d coefficients, first level beat %0d cycles after its last coefficient beat",
                 latency_out, latency_coefs[latency_out], cycle - latency_done[latency_out]);
      end
      if (latency_out < latency_in) begin
        if (cycle - latency_done[latency_out] - latency_coefs[latency_out] > latency_worst) begin
          latency_worst      = cycle - latency_done[latency_out] - latency_coefs[latency_out];
          latency_worst_unit = latency_out;
        end
        latency_out = latency_out + 1;
      end
    end
    lvl_unit_beat  = lvl_unit_beat + 1;
    if (expected[129]) lvl_units = lvl_units + 1;
    last_lvl_cycle = cycle;
    lvl_ptr = lvl_ptr + 1;
  endtask

  task automatic check_cost_beat();
    logic [63:0] expected;
    if (engine_mode != MODE_CASE || cost_ptr >= cost_end) begin
      fail($sformatf("extra cost beat %016h", cost_data));
      return;
    end
    expected = cost_mem[cost_ptr];
    if (cost_data !== expected) begin
      fail($sformatf("cost beat %0d: seen total %0d tag %02h last %0d coded %b rsvd %02h, expected total %0d tag %02h last %0d coded %b rsvd %02h",
                     cost_ptr, cost_data[39:0], cost_data[47:40], cost_data[57:48], cost_data[58], cost_data[63:59],
                     expected[39:0], expected[47:40], expected[57:48], expected[58], expected[63:59]));
    end
    cost_ptr = cost_ptr + 1;
  endtask

  // Both readies stay low until the first level beat has been offered and
  // held for a while. The beat must be offered within the latency budget of
  // its unit even so, because a valid never waits for its ready.
  task automatic hold_outputs();
    int deadline;
    lvl_ready  = 1'b0;
    cost_ready = 1'b0;
    if (lvl_valid === 1'b1 && hold_seen < 0) hold_seen = cycle;
    if (hold_seen >= 0) begin
      if (cycle >= hold_seen + HOLD_EXTRA) hold_active = 1'b0;
    end else if (latency_in > 0) begin
      deadline = latency_done[0] + latency_coefs[0] + LATENCY_LIMIT;
      if (cycle > deadline) begin
        fail($sformatf("lvl_valid still low %0d cycles after the last coefficient beat of a %0d-coefficient unit, with lvl_ready held low",
                       cycle - latency_done[0], latency_coefs[0]));
        hold_active = 1'b0;
      end
    end
  endtask

  // Beats taken at the next rising edge, as the ports see them
  task automatic log_takes(input bit coef_take, input bit ctx_take, input bit cost_take);
    real edge_ns;
    edge_ns = $realtime + clk_period / 2.0;
    if (coef_take || ctx_take || cost_take) settled_ns = -1.0;
    if (coef_take && coef_log_n < LOG_LINES) begin
      coef_log_ns[coef_log_n]   = edge_ns;
      coef_log_bits[coef_log_n] = {coef_first, coef_last, coef_ctu, coef_size};
      coef_log_n = coef_log_n + 1;
    end
    if (ctx_take && ctx_log_n < LOG_LINES) begin
      ctx_log_ns[ctx_log_n]   = edge_ns;
      ctx_log_bits[ctx_log_n] = {ctx_first, ctx_last};
      ctx_log_n = ctx_log_n + 1;
    end
    if (cost_take && out_log_n < LOG_LINES) begin
      out_log_ns[out_log_n] = edge_ns;
      out_log_n = out_log_n + 1;
    end
    if (coef_log_n == LOG_LINES || ctx_log_n == LOG_LINES || out_log_n == LOG_LINES) begin
      fail("more beats than the clear windows can log");
    end
  endtask

  task automatic engine_step();
    bit coef_take;
    bit ctx_take;
    bit lvl_take;
    bit cost_take;
    bit trigger;
    bit starting;

    cycle = cycle + 1;

    // start-up
    starting = !engine_started;
    if (!engine_started) begin
      engine_started = 1'b1;
      if (test == T_RESET_BOTH) begin
        rst_n = 1'b1;
      end else begin
        rst_n = 1'b0;
        reset_left = reset_cycles;
      end
    end

    // reset as sampled at the last rising edge
    if (rst_n) begin
      rst_low_seen  = 0;
      rst_high_seen = rst_high_seen + 1;
    end else begin
      rst_low_seen  = rst_low_seen + 1;
      rst_high_seen = 0;
    end
    if (rst_low_seen >= RESET_GRACE) begin
      if (!compute_armed && test == T_RESET_BOTH) $asserton;
      compute_armed = 1'b1;
    end
    // the start-up's own rst_n is sampled at the next edge
    if (rst_low_seen >= RESET_LOW_EDGES && !starting) begin
      if (coef_ready !== 1'b0 || ctx_ready !== 1'b0 || lvl_valid !== 1'b0 || cost_valid !== 1'b0) begin
        fail($sformatf("handshake output high %0d cycles into compute reset: coef_ready %b ctx_ready %b lvl_valid %b cost_valid %b",
                       rst_low_seen, coef_ready, ctx_ready, lvl_valid, cost_valid));
      end
    end

    // output hold rule
    if (compute_armed) begin
      if ($isunknown({coef_ready, ctx_ready, lvl_valid, cost_valid})) begin
        fail($sformatf("unknown handshake output: coef_ready %b ctx_ready %b lvl_valid %b cost_valid %b", coef_ready,
                       ctx_ready, lvl_valid, cost_valid));
      end
      if (rst_low_seen == 0 && rst_high_seen > RESET_GRACE) begin
        if (lvl_held && lvl_valid !== 1'b1) begin
          fail("lvl_valid fell before lvl_ready");
        end else if (lvl_held && {lvl_tag, lvl_last, lvl_first, lvl_data} !== lvl_held_beat) begin
          fail("level beat changed while lvl_valid was high and lvl_ready low");
        end
        if (cost_held && cost_valid !== 1'b1) begin
          fail("cost_valid fell before cost_ready");
        end else if (cost_held && cost_data !== cost_held_beat) begin
          fail("cost beat changed while cost_valid was high and cost_ready low");
        end
      end
    end

    // compute reset requests and triggers
    if (reset_requests > reset_served && reset_left == 0 && rst_n) begin
      reset_served = reset_served + 1;
      reset_left   = reset_cycles;
    end
    if (test == T_RESET_COMPUTE && engine_mode == MODE_CASE && !case_done && rst_n && reset_left == 0 &&
        planned_resets < COMPUTE_RESETS && cycle >= next_reset_cycle) begin
      case (planned_resets)
        0:       trigger = in_unit && in_needed == 128 && in_seen >= 40 && in_seen <= 90;
        1:       trigger = ctx_words >= 16 && ctx_words <= 48;
        default: trigger = 1'b1;
      endcase
      if (!trigger && !clear_reset_ask && cycle >= next_reset_cycle + STALL_LIMIT) begin
        $display("note: no point of the planned kind for compute reset %0d, taking the current one", planned_resets + 1);
        trigger = 1'b1;
      end
      // With +clear the AHB master first writes CLEAR, so that the reset
      // meets it pending or crossing (clear_reset_compute).
      if (clear_reset_go) begin
        trigger = 1'b1;
      end else if (trigger && clear_on) begin
        clear_reset_ask = 1'b1;
        trigger = 1'b0;
      end
      if (trigger) begin
        clear_reset_ask = 1'b0;
        clear_reset_go  = 1'b0;
        reset_left     = reset_cycles;
        restart_seg    = segment_after(coef_ptr);
        planned_resets = planned_resets + 1;
        $display("compute reset %0d at cycle %0d: coef beat %0d (unit beat %0d of %0d), ctx word %0d, restart at segment %0d",
                 planned_resets, cycle, coef_ptr, in_unit ? in_seen : 0, in_unit ? in_needed : 0, ctx_words,
                 restart_seg);
      end
    end

    // rst_n falls right after a lost marker was taken
    if (lost_taken && rst_n && reset_left == 0) begin
      lost_taken = 1'b0;
      reset_left = reset_cycles;
      $display("compute reset after the marker of segment %0d at cycle %0d: level %0d/%0d cost %0d/%0d seen of the segments before",
               lost_seg, cycle, lvl_ptr, seg_lvl(lost_seg), cost_ptr, seg_cost(lost_seg));
      if (lost_count > 1 && (lvl_ptr != seg_lvl(lost_seg) || cost_ptr != seg_cost(lost_seg))) begin
        fail($sformatf("outputs of segments %0d to %0d incomplete when the marker of segment %0d was taken: level %0d/%0d cost %0d/%0d",
                       lost_restart_seg + 1, lost_seg - 1, lost_seg, lvl_ptr, seg_lvl(lost_seg), cost_ptr,
                       seg_cost(lost_seg)));
      end
    end

    // rst_n for the next rising edge
    if (reset_left > 0) begin
      if (rst_n) rst_fall_ns = $realtime;
      rst_n = 1'b0;
      reset_left = reset_left - 1;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      rst_rise_ns = $realtime;
      compute_resets = compute_resets + 1;
      if (clear_on) begin
        // The reset zeroed the counters and dropped any clear it met
        coef_log_n      = 0;
        ctx_log_n       = 0;
        out_log_n       = 0;
        epoch_ns        = $realtime;
        settled_ns      = -1.0;
        origin_n        = 1;
        origin_lo_ns[0] = $realtime;
        origin_hi_ns[0] = $realtime;
      end
      extra_beats_dropped = 0;
      extra_loads_dropped = 0;
      cost_sent = 0;
      units_sent = 0;
      if (engine_mode == MODE_CASE && restart_seg >= 0) begin
        point_at_segment(restart_seg, 1'b0);
        in_marker_seen   = 1'b0;
        count_from_seg   = restart_seg;
        case_wraps       = 0;
        restart_seg      = -1;
        post_reset_quiet = 1'b1;
        last_progress    = cycle;
        rand_reset = next_random(rand_reset);
        next_reset_cycle = cycle + 300 + int'(rand_reset % 32'd1500);
      end else if (engine_mode == MODE_CASE && test == T_MARKER_RESET && lost_seg >= 0) begin
        restart_after_lost(lost_seg, LOST_NEXT_TABLE[lost_count - 1]);
        lost_seg = -1;
      end
    end

    // mode changes
    if (requested_mode != engine_mode) begin
      engine_mode = requested_mode;
      if (engine_mode == MODE_CASE) start_case();
    end else if (restart_requested > 0 && engine_mode == MODE_CASE) begin
      restart_requested = 0;
      start_case();
    end

    // inputs for the next rising edge
    if (engine_mode == MODE_CASE) begin
      drive_case_inputs();
      rand_lvl  = next_random(rand_lvl);
      rand_cost = next_random(rand_cost);
      lvl_ready  = 1'b1;
      cost_ready = 1'b1;
      if (back_pressure) begin
        pressure(rand_lvl, lvl_stretch, lvl_ready);
        pressure(rand_cost, cost_stretch, cost_ready);
      end
      if (hold_active) hold_outputs();
    end else if (engine_mode == MODE_RANDOM) begin
      drive_random_inputs();
    end else begin
      junk_coef();
      junk_ctx();
      coef_valid = 1'b0;
      ctx_valid  = 1'b0;
      lvl_ready  = 1'b1;
      cost_ready = 1'b1;
    end

    // no output may precede the first unit after a compute reset
    if (post_reset_quiet && (lvl_valid === 1'b1 || cost_valid === 1'b1)) begin
      fail($sformatf("output valid after compute reset before any unit was sent: lvl_valid %b cost_valid %b",
                     lvl_valid, cost_valid));
    end

    // transfers on the next rising edge
    coef_take = coef_valid && coef_ready === 1'b1;
    ctx_take  = ctx_valid && ctx_ready === 1'b1;
    lvl_take  = lvl_valid === 1'b1 && lvl_ready;
    cost_take = cost_valid === 1'b1 && cost_ready;

    if (engine_mode == MODE_CASE) begin
      if (coef_valid && !coef_take) coef_stalls = coef_stalls + 1;
      if (ctx_valid && !ctx_take) ctx_stalls = ctx_stalls + 1;
      if (ctx_strict && ctx_valid && !ctx_take) begin
        fail($sformatf("ctx_ready low at word %0d of a load into an idle block after a compute reset",
                       ctx_ptr - seg_ctx(run_first_seg)));
      end
      if (ctx_strict && coef_valid && !coef_take && !coef_is_stray && coef_mem[coef_ptr][130]) begin
        fail("coef_ready low for the first marker after a compute reset");
      end
      if (coef_take && coef_is_stray) begin
        stray_left          = stray_left - 1;
        stray_first         = 1'b0;
        extra_beats_dropped = extra_beats_dropped + 1;
      end else if (coef_take) begin
        if (test == T_MARKER_RESET && lost_count < LOST_MARKERS && coef_ptr == seg_coef(LOST_SEGMENT[lost_count]) &&
            rst_n && reset_left == 0) begin
          lost_seg   = LOST_SEGMENT[lost_count];
          lost_count = lost_count + 1;
          lost_taken = 1'b1;
        end
        if (first_marker_wait && coef_mem[coef_ptr][130:128] == 3'b111) begin
          first_marker_wait = 1'b0;
          $display("first marker after the reset taken at cycle %0d, after %0d context words", cycle, first_marker_ctx);
          if (first_marker_ctx > 128 + 1 + PORT_SLACK) begin
            fail($sformatf("%0d context words taken after a compute reset before its first marker, more than two loads",
                           first_marker_ctx));
          end
        end
        note_coef_beat(coef_mem[coef_ptr]);
        coef_ptr = coef_ptr + 1;
        coef_gap = (gaps_on && coef_ptr < coef_end) ? int'(coef_mem[coef_ptr][184:169]) : 0;
      end
      if (ctx_take) begin
        if (first_marker_wait) first_marker_ctx = first_marker_ctx + 1;
        ctx_words = ctx_mem[ctx_ptr][64] ? 1 : ctx_words + 1;
        if (cut_base < 0 && cut_on && ctx_ptr != cut_done_at && good_load(ctx_ptr)) begin
          loads_seen = loads_seen + 1;
          rand_inject = next_random(rand_inject);
          if (loads_seen % 2 == 1) begin
            cut_base       = ctx_ptr;
            cut_size       = 8 + int'(rand_inject[15:0]) % 40;
            cut_left       = cut_size;
            cut_ctu_seen   = in_marker_seen && marker_table == ctx_mem[ctx_ptr][67:66];
            cut_unit_cycle = -1;
          end
        end
        ctx_ptr = ctx_ptr + 1;
        if (cut_base >= 0) begin
          cut_left = cut_left - 1;
          if (cut_left == 0) begin
            cut_pending = 1'b1;
            cut_wait    = 0;
          end
        end
        ctx_gap = (gaps_on && ctx_ptr < ctx_end) ? int'(ctx_mem[ctx_ptr][83:68]) : 0;
      end
    end
    // both inputs refused with no output to send
    if (engine_mode == MODE_CASE && rst_n && rst_high_seen > RESET_GRACE && coef_valid && coef_ready === 1'b0 &&
        ctx_valid && ctx_ready === 1'b0 && lvl_valid === 1'b0 && cost_valid === 1'b0) begin
      stuck_cycles = stuck_cycles + 1;
    end else begin
      stuck_cycles = 0;
    end
    if (stuck_cycles == STUCK_LIMIT) begin
      fail($sformatf("coef_ready and ctx_ready low for %0d cycles with both streams offered and no output valid: coef %0d/%0d ctx %0d/%0d, level %0d/%0d cost %0d/%0d",
                     STUCK_LIMIT, coef_ptr, coef_end, ctx_ptr, ctx_end, lvl_ptr, lvl_end, cost_ptr, cost_end));
    end

    if (compute_armed && engine_mode != MODE_RANDOM) begin
      if (lvl_take) check_level_beat();
      if (cost_take) check_cost_beat();
    end
    if (cost_take && cost_sent < COST_LINES) begin
      cost_sent_ns[cost_sent] = $realtime + clk_period / 2.0;
      cost_sent = cost_sent + 1;
    end
    if (clear_on) log_takes(coef_take, ctx_take, cost_take);
    if (coef_take || ctx_take || lvl_take || cost_take) last_progress = cycle;

    lvl_held       = lvl_valid === 1'b1 && !lvl_ready;
    lvl_held_beat  = {lvl_tag, lvl_last, lvl_first, lvl_data};
    cost_held      = cost_valid === 1'b1 && !cost_ready;
    cost_held_beat = cost_data;

    // end of the case
    if (engine_mode == MODE_CASE && !case_done && coef_ptr >= coef_end && ctx_ptr >= ctx_end &&
        lvl_ptr >= lvl_end && cost_ptr >= cost_end) begin
      if (test == T_RESET_COMPUTE && planned_resets < COMPUTE_RESETS) begin
        $display("case finished at cycle %0d with %0d compute resets applied, sending it again", cycle,
                 planned_resets);
        point_at_segment(run_first_seg, gaps_on);
        case_wraps = case_wraps + 1;
      end else begin
        case_done       = 1'b1;
        case_done_cycle = cycle;
      end
    end

    // progress watchdog
    if (engine_mode == MODE_CASE && !case_done && cycle - last_progress > STALL_LIMIT) begin
      last_progress = cycle;
      fail($sformatf("no transfer for %0d cycles: sent coef %0d/%0d ctx %0d/%0d, received level %0d/%0d cost %0d/%0d; coef_ready %b ctx_ready %b lvl_valid %b cost_valid %b",
                     STALL_LIMIT, coef_ptr, coef_end, ctx_ptr, ctx_end, lvl_ptr, lvl_end, cost_ptr, cost_end,
                     coef_ready, ctx_ready, lvl_valid, cost_valid));
      $fatal(1, "rdoq_tb: traffic stalled");
    end
  endtask

  always @(negedge clk) engine_step();

  // ==========================================================================
  // AHB master (hclk domain)
  // ==========================================================================

  // An address phase is driven on a falling edge of hclk and sampled on the
  // next rising edge. Its write data follows one cycle later, and read data
  // is taken at the falling edge inside the data phase.

  logic        hrst_next;
  logic [31:0] pending_wdata;
  logic [2:0]  burst_kind;
  bit          fabric_armed;
  logic [31:0] rand_ahb;

  task automatic ahb_step(input logic sel, input logic [1:0] trans, input logic write, input logic [11:0] addr,
                          input logic [2:0] size, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    hcycle = hcycle + 1;
    rdata = ahb_hrdata;
    if (!hrst_n) fabric_armed = 1'b1;
    if (fabric_armed) begin
      if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b (hrst_n %b)", ahb_hreadyout, hrst_n));
      if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b (hrst_n %b)", ahb_hresp, hrst_n));
    end
    if (!hrst_n && hrst_next) hrst_rise_ns = $realtime;
    hrst_n     = hrst_next;
    ahb_hwdata = pending_wdata;
    ahb_hsel   = sel;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = size;
    ahb_hburst = burst_kind;
    ahb_hprot  = 4'b0011;
    ahb_hready = 1'b1;
    pending_wdata = wdata;
  endtask

  function automatic logic [31:0] ahb_junk();
    rand_ahb = next_random(rand_ahb);
    return rand_ahb;
  endfunction

  task automatic ahb_idle(input int count);
    logic [31:0] unused;
    for (int i = 0; i < count; i++) begin
      ahb_step(1'b0, HTRANS_IDLE, ahb_junk() % 2 == 0, 12'(ahb_junk()), HSIZE_WORD, ahb_junk(), unused);
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = HSIZE_WORD);
    logic [31:0] unused;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, addr, size, data, unused);
    ahb_idle(1);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, addr, HSIZE_WORD, ahb_junk(), data);
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), data);
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %08h from %03h, expected %08h under mask %08h", what, data, addr, expected, mask));
    end
  endtask

  // write then read of one address in back-to-back cycles
  task automatic ahb_write_read(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] result);
    logic [31:0] unused;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, addr, HSIZE_WORD, data, unused);
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, addr, HSIZE_WORD, ahb_junk(), unused);
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), result);
  endtask

  task automatic wait_config_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      ahb_read(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: STATUS.CFG_BUSY still set after 80 hclk cycles", what));
  endtask

  // Pulse hrst_n for the minimum length. The first access after the release
  // is placed in the first hclk cycle with hrst_n high. A write of 0 to CTRL
  // during the reset must be ignored.
  task automatic fabric_reset(input int variant, input int compute_at);
    logic [31:0] data;
    logic [31:0] unused;
    int  h;
    real w_ns;
    real f_ns;
    hrst_next = 1'b0;
    for (int i = 0; i < HRESET_CYCLES; i++) begin
      if (i == compute_at) reset_requests = reset_requests + 1;
      if (i == 4) ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, unused);
      else ahb_idle(1);
      if (hrst_n) fail("hrst_n high inside a fabric reset");
    end
    hrst_next = 1'b1;
    // clear_after_fabric_reset: a CLEAR in the first cycle after hrst_n
    // takes effect, and CFG_BUSY covers it
    if (variant < 0) begin
      clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      clear_wait_busy("clear_after_fabric_reset", h, CLEAR_BUSY_HCLK, f_ns, data);
      clear_origin_set(w_ns, f_ns);
      return;
    end
    case (variant % 3)
      0: begin
        check_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL read in the first cycle after hrst_n");
      end
      1: begin
        ahb_write_read(REG_CTRL, meta_ctrl, data);
        if (data[0] !== meta_ctrl[0]) begin
          fail($sformatf("CTRL write and read in the first cycles after hrst_n: read %08h, wrote %08h", data,
                         meta_ctrl));
        end
      end
      default: begin
        ahb_read(REG_ID, data);
        if (data[31:4] !== ID_UPPER) fail($sformatf("ID read in the first cycle after hrst_n: %08h", data));
      end
    endcase
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic power_on();
    hrst_next = 1'b0;
    ahb_idle(HRESET_CYCLES + 2);
    hrst_next = 1'b1;
    ahb_idle(2);
    while (compute_resets == 0) ahb_idle(1);
    ahb_idle(24);
  endtask

  task automatic configure();
    ahb_write(REG_CTRL, meta_ctrl);
    check_read(REG_CTRL, meta_ctrl, 32'h1, "CTRL after configuration");
    wait_config_idle("configuration");
  endtask

  task automatic check_counters(input string what);
    check_read(REG_UNITS_IN, 32'(exp_units), 32'hFFFF_FFFF, {what, ": UNITS_IN"});
    check_read(REG_UNITS_OUT, 32'(exp_cost_beats), 32'hFFFF_FFFF, {what, ": UNITS_OUT"});
    check_read(REG_BEATS_DROPPED, 32'(exp_beats_dropped + extra_beats_dropped), 32'hFFFF_FFFF,
               {what, ": BEATS_DROPPED"});
    check_read(REG_LOADS_DROPPED, 32'(exp_loads_dropped + extra_loads_dropped), 32'hFFFF_FFFF,
               {what, ": LOADS_DROPPED"});
    check_read(REG_CTUS, 32'(exp_ctus), 32'hFFFF_FFFF, {what, ": CTUS"});
  endtask

  task automatic clear_expectation();
    exp_units         = 0;
    exp_cost_beats    = 0;
    exp_beats_dropped = 0;
    exp_loads_dropped = 0;
    exp_ctus          = 0;
  endtask

  // STATUS.COMPUTE_RESET against the reset that the engine drives
  task automatic watch_compute_reset();
    logic [31:0] data;
    logic [31:0] unused;
    logic [11:0] addr;
    logic [11:0] last_addr;
    int  expect_reset;
    int  last_expect;
    real fall_at;
    int  polls;
    int  resets_seen;
    last_addr   = REG_ID;
    last_expect = -1;
    polls       = 0;
    resets_seen = compute_resets;
    while (!case_done) begin
      // +clear: a CLEAR ahead of each planned reset, and checks after it
      if (clear_on && clear_reset_ask && !clear_reset_go) begin
        clear_before_compute_reset(planned_resets);
        last_addr   = REG_ID;
        last_expect = -1;
        continue;
      end
      if (clear_on && planned_resets == 3 && !rst_n && reset_left >= 4 && reset_left <= 8 &&
          compute_resets == resets_seen) begin
        clear_in_compute_reset();
        last_addr   = REG_ID;
        last_expect = -1;
        continue;
      end
      if (clear_on && compute_resets != resets_seen && rst_n) begin
        resets_seen = compute_resets;
        clear_after_compute_reset(planned_resets);
        last_addr   = REG_ID;
        last_expect = -1;
        continue;
      end
      polls = polls + 1;
      addr = (polls % 16 == 0) ? REG_CTRL : REG_STATUS;
      if (!rst_n && $realtime - rst_fall_ns >= STATUS_SET_NS) expect_reset = 1;
      else if (rst_n && compute_resets > 0 && $realtime - rst_rise_ns >= STATUS_CLEAR_NS) expect_reset = 0;
      else expect_reset = -1;
      fall_at = rst_fall_ns;
      ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, addr, HSIZE_WORD, ahb_junk(), data);
      if (last_addr == REG_STATUS && last_expect >= 0 && data[1] !== last_expect[0]) begin
        fail($sformatf("STATUS.COMPUTE_RESET is %b with rst_n %s for %.1f ns", data[1], last_expect == 1 ? "low" : "high",
                       last_expect == 1 ? $realtime - rst_fall_ns : $realtime - rst_rise_ns));
      end
      if (last_addr == REG_CTRL && data[0] !== meta_ctrl[0]) begin
        fail($sformatf("CTRL read %08h during compute resets, configured %08h", data, meta_ctrl));
      end
      last_addr = addr;
      last_expect = (expect_reset == 1 && rst_n == 1'b0 && rst_fall_ns == fall_at) ||
                    (expect_reset == 0 && rst_n == 1'b1) ? expect_reset : -1;
    end
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), unused);
  endtask

  // Transfers sent by the given time, from a list of rising times
  function automatic int sent_by(input real at_ns, input int count, input bit costs);
    int n;
    n = count < COST_LINES ? count : COST_LINES;
    while (n > 0 && (costs ? cost_sent_ns[n - 1] : units_sent_ns[n - 1]) > at_ns) n = n - 1;
    return n;
  endfunction

  // Counter reads during traffic. UNITS_OUT must have counted every cost
  // beat sent one copy interval before the read, and UNITS_IN can never run
  // ahead of the units whose last beat has been sent. Four clk cycles are
  // allowed for the counter itself. UNITS_OUT against the beats sent by the
  // read is checked only with +out_bound, because the block counts a beat
  // when it enters its output buffer, up to two beats before the port.
  //
  // A read can also be too new. The snapshot holds the counts from before
  // its request toggle, and the copies load two synchronizer stages later,
  // on the third hclk edge after the toggle at the earliest. The read data
  // is taken half an hclk after that edge, so no transfer of the last 2.5
  // hclk and 1 clk cycles may be counted.
  task automatic poll_counters();
    logic [31:0] data;
    logic [11:0] addr;
    logic [11:0] last_addr;
    real at_ns;
    real oldest_ns;
    real newest_ns;
    int  low;
    int  high;
    int  polls;
    last_addr = REG_ID;
    polls     = 0;
    while (!case_done) begin
      polls = polls + 1;
      addr = polls % 2 == 0 ? REG_UNITS_IN : REG_UNITS_OUT;
      ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, addr, HSIZE_WORD, ahb_junk(), data);
      at_ns     = $realtime;
      oldest_ns = at_ns - 2.0 * HCLK_HALF * real'(COPY_AGE_HCLK) - 4.0 * clk_period;
      newest_ns = at_ns - HCLK_HALF - 2.0 * HCLK_HALF * real'(COPY_SYNC_HCLK) - clk_period;
      if (last_addr == REG_UNITS_OUT) begin
        low  = sent_by(oldest_ns, cost_sent, 1'b1);
        high = sent_by(at_ns, cost_sent, 1'b1);
        if (int'(data) < low || (out_bound_on && int'(data) > high)) begin
          fail($sformatf("UNITS_OUT read %0d during traffic, %0d cost beats sent by then and %0d one copy interval before",
                         data, high, low));
        end else if (out_bound_on && int'(data) > sent_by(newest_ns, cost_sent, 1'b1)) begin
          fail($sformatf("UNITS_OUT read %0d during traffic, newer than the crossing allows: %0d cost beats sent %.2f ns before the read",
                         data, sent_by(newest_ns, cost_sent, 1'b1), at_ns - newest_ns));
        end
      end
      if (last_addr == REG_UNITS_IN && int'(data) > sent_by(at_ns, units_sent, 1'b0)) begin
        fail($sformatf("UNITS_IN read %0d during traffic, only %0d whole units sent", data,
                       sent_by(at_ns, units_sent, 1'b0)));
      end else if (last_addr == REG_UNITS_IN && int'(data) > sent_by(newest_ns, units_sent, 1'b0)) begin
        fail($sformatf("UNITS_IN read %0d during traffic, newer than the crossing allows: %0d whole units sent %.2f ns before the read",
                       data, sent_by(newest_ns, units_sent, 1'b0), at_ns - newest_ns));
      end
      last_addr = addr;
    end
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), data);
  endtask

  // The well-formed marker that ends the drop after a malformed marker must
  // still wait for the load of the previous CTU, which the case pauses. The
  // reads are taken during that pause.
  task automatic check_marker_wait();
    int marker_at;
    int load_at;
    int taken;
    marker_at = seg_coef(WAIT_SEGMENT);
    load_at   = seg_ctx(WAIT_SEGMENT - 1);
    while (!case_done && coef_ptr < marker_at) ahb_idle(1);
    ahb_idle(WAIT_READ_HCLK);
    taken = coef_ptr;
    if (ctx_ptr <= load_at || ctx_ptr >= load_at + 64) begin
      fail($sformatf("the load of segment %0d was not paused at the reads (context line %0d, load at %0d)",
                     WAIT_SEGMENT - 1, ctx_ptr, load_at));
    end
    count_lines(seg_coef(run_first_seg), marker_at, seg_ctx(run_first_seg), load_at);
    $display("marker of segment %0d offered during a paused load: coef lines %0d taken, CTUS %0d and BEATS_DROPPED %0d expected",
             WAIT_SEGMENT, taken, cnt_markers, cnt_beats_dropped);
    if (taken > marker_at + 1 + PORT_SLACK) begin
      fail($sformatf("%0d coefficient beats taken past the marker of segment %0d while its load was paused",
                     taken - marker_at - 1, WAIT_SEGMENT));
    end
    check_read(REG_CTUS, 32'(cnt_markers), 32'hFFFF_FFFF, "CTUS while a marker waits for a paused load");
    check_read(REG_BEATS_DROPPED, 32'(cnt_beats_dropped), 32'hFFFF_FFFF,
               "BEATS_DROPPED while a marker waits for a paused load");
  endtask

  // ==========================================================================
  // Counter clear (+clear)
  // ==========================================================================

  // The instant of a clear is seen at the ports only as a bound: after the
  // CLEAR write and before CFG_BUSY falls. A counter read must therefore lie
  // in a window, from the events that surely reached the counter after the
  // latest possible instant and by the oldest copy the read may return, to
  // the events that may have reached it after the earliest instant and by
  // the read. Each bound comes from the beats logged at the ports.

  localparam int CC_REGISTERS           = 0;
  localparam int CC_COUNT               = 1;
  localparam int CC_IN_CROSSING         = 2;
  localparam int CC_TWICE               = 3;
  localparam int CC_READ                = 4;
  localparam int CC_RESET_COMPUTE       = 5;
  localparam int CC_AFTER_COMPUTE_RESET = 6;
  localparam int CC_RESET_FABRIC        = 7;
  localparam int CC_RESET_BOTH          = 8;
  localparam int CC_AFTER_FABRIC_RESET  = 9;
  localparam int CLEAR_CASES            = 10;

  int          clear_passes [CLEAR_CASES];
  int          clear_fails  [CLEAR_CASES];
  logic [31:0] clear_value  [COUNTERS];
  real         clear_read_ns [COUNTERS];
  real         hrst_rise_ns;
  test_t       clear_test;

  function automatic string clear_case_name(input int which);
    case (which)
      CC_REGISTERS:           return "clear_registers";
      CC_COUNT:               return "clear_count";
      CC_IN_CROSSING:         return "clear_in_crossing";
      CC_TWICE:               return "clear_twice";
      CC_READ:                return "clear_read";
      CC_RESET_COMPUTE:       return "clear_reset_compute";
      CC_AFTER_COMPUTE_RESET: return "clear_after_compute_reset";
      CC_RESET_FABRIC:        return "clear_reset_fabric";
      CC_RESET_BOTH:          return "clear_reset_both";
      default:                return "clear_after_fabric_reset";
    endcase
  endfunction

  function automatic string counter_name(input int which);
    case (which)
      0:       return "UNITS_IN";
      1:       return "UNITS_OUT";
      2:       return "BEATS_DROPPED";
      3:       return "LOADS_DROPPED";
      default: return "CTUS";
    endcase
  endfunction

  // A case passes an application when no failure was added during it
  task automatic clear_note(input int which, input int errors_before);
    if (error_count == errors_before) clear_passes[which] = clear_passes[which] + 1;
    else clear_fails[which] = clear_fails[which] + 1;
  endtask

  // One line for each case of the run that passed, a failure for a case
  // that the run should hold but never applied
  task automatic clear_report();
    int first;
    int last;
    case (clear_test)
      T_AHB:           begin first = CC_REGISTERS;     last = CC_READ;          end
      T_RESET_COMPUTE: begin first = CC_RESET_COMPUTE; last = CC_AFTER_COMPUTE_RESET; end
      T_RESET_FABRIC:  begin first = CC_RESET_FABRIC;  last = CC_AFTER_FABRIC_RESET; end
      T_RESET_BOTH:    begin first = CC_RESET_BOTH;    last = CC_RESET_BOTH;    end
      default: begin
        fail($sformatf("+clear holds no case in test %s", test_name));
        return;
      end
    endcase
    for (int c = first; c <= last; c++) begin
      if (c == CC_RESET_BOTH && clear_test == T_RESET_FABRIC) continue;
      if (clear_fails[c] > 0) continue;
      if (clear_passes[c] == 0) fail($sformatf("clear case %s was never applied", clear_case_name(c)));
      else $display("CLEAR PASS %s (%0d applications)", clear_case_name(c), clear_passes[c]);
    end
  endtask

  // Entries of a log at or before a time; the times ascend
  function automatic int coef_by(input real at_ns);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = coef_log_n;
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (coef_log_ns[mid] <= at_ns) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic int ctx_by(input real at_ns);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = ctx_log_n;
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (ctx_log_ns[mid] <= at_ns) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  function automatic int out_by(input real at_ns);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = out_log_n;
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (out_log_ns[mid] <= at_ns) lo = mid + 1;
      else hi = mid;
    end
    return lo;
  endfunction

  // Classes of the first count logged beats by the framing rules of
  // section 4: 0 dropped (or not yet known good), 1 in a good unit or load,
  // 2 last beat of a good unit or load, 3 marker. Each log starts after a
  // compute reset, so a unit ahead of the first marker is dropped.
  task automatic classify_coef(input int count);
    bit         unit_open;
    bit         marker_seen;
    int         needed;
    int         seen;
    int         start;
    logic [4:0] bits;
    unit_open   = 1'b0;
    marker_seen = 1'b0;
    needed      = 0;
    seen        = 0;
    start       = 0;
    for (int i = 0; i < count; i++) begin
      bits = coef_log_bits[i];
      log_class[i] = 8'd0;
      if (bits[2]) begin
        unit_open   = 1'b0;
        marker_seen = bits[4] && bits[3];
        if (marker_seen) log_class[i] = 8'd3;
      end else if (bits[4]) begin
        unit_open = !bits[3] && marker_seen;
        needed    = unit_beats(bits[1:0]);
        seen      = 1;
        start     = i;
      end else if (unit_open) begin
        seen = seen + 1;
        if (bits[3] || seen == needed) begin
          unit_open = 1'b0;
          if (bits[3] && seen == needed) begin
            for (int j = start; j < i; j++) log_class[j] = 8'd1;
            log_class[i] = 8'd2;
          end
        end
      end
    end
  endtask

  task automatic classify_ctx(input int count);
    bit load_open;
    int words;
    int start;
    load_open = 1'b0;
    words     = 0;
    start     = 0;
    for (int i = 0; i < count; i++) begin
      log_class[i] = 8'd0;
      if (ctx_log_bits[i][1]) begin
        load_open = !ctx_log_bits[i][0];
        words     = 1;
        start     = i;
      end else if (load_open) begin
        words = words + 1;
        if (ctx_log_bits[i][0] || words == 64) begin
          load_open = 1'b0;
          if (ctx_log_bits[i][0] && words == 64) begin
            for (int j = start; j < i; j++) log_class[j] = 8'd1;
            log_class[i] = 8'd2;
          end
        end
      end
    end
  endtask

  // Window of counter which (0 UNITS_IN to 4 CTUS) for a clear at an
  // instant in [from_ns, to_ns] and a read taken at at_ns. An event of a
  // beat reaches its counter after the beat is taken, and surely once
  // CLEAR_SLACK more beats of its stream have been taken CLEAR_PIPE_CLK
  // cycles before, or once the traffic has settled. Dropped beats count in
  // runs: every beat of a run may count when the beat after the run is
  // taken, and the whole run counts by then. UNITS_OUT counts at the port.
  task automatic clear_window(input int which, input real from_ns, input real to_ns, input real at_ns,
                              output int low, output int high);
    real pipe_ns;
    real old_ns;
    int  taken;
    int  maybe_from;
    int  sure_to;
    int  after;
    int  run_start;
    bit  ctx_stream;
    pipe_ns = real'(CLEAR_PIPE_CLK) * clk_period;
    old_ns  = at_ns - 2.0 * HCLK_HALF * real'(COPY_AGE_HCLK);
    low  = 0;
    high = 0;
    if (which == 1) begin
      high = out_by(at_ns) - out_by(from_ns);
      low  = out_by(old_ns - pipe_ns) - out_by(to_ns);
      if (low < 0) low = 0;
      return;
    end
    ctx_stream = which == 3;
    if (ctx_stream) begin
      taken      = ctx_by(at_ns);
      maybe_from = ctx_by(from_ns - pipe_ns) - CLEAR_SLACK;
      sure_to    = ctx_by(old_ns - pipe_ns) - CLEAR_SLACK;
      after      = ctx_by(to_ns);
      if (settled_ns >= 0.0 && settled_ns <= from_ns && ctx_by(settled_ns) > maybe_from) maybe_from = ctx_by(settled_ns);
      if (settled_ns >= 0.0 && settled_ns <= old_ns && ctx_by(settled_ns) > sure_to) sure_to = ctx_by(settled_ns);
      classify_ctx(taken);
    end else begin
      taken      = coef_by(at_ns);
      maybe_from = coef_by(from_ns - pipe_ns) - CLEAR_SLACK;
      sure_to    = coef_by(old_ns - pipe_ns) - CLEAR_SLACK;
      after      = coef_by(to_ns);
      if (settled_ns >= 0.0 && settled_ns <= from_ns && coef_by(settled_ns) > maybe_from) maybe_from = coef_by(settled_ns);
      if (settled_ns >= 0.0 && settled_ns <= old_ns && coef_by(settled_ns) > sure_to) sure_to = coef_by(settled_ns);
      classify_coef(taken);
    end
    run_start = -1;
    for (int i = 0; i <= taken; i++) begin
      if (i < taken && log_class[i] == 8'd0) begin
        if (run_start < 0) run_start = i;
      end else begin
        // a run closed by beat i, or still open at the read
        if (run_start >= 0 && (which == 2 || which == 3)) begin
          if (i == taken || i >= maybe_from) high = high + i - run_start;
          if (i < taken && run_start >= after && i < sure_to) low = low + i - run_start;
        end
        run_start = -1;
        if (i < taken && ((which == 0 && log_class[i] == 8'd2) || (which == 4 && log_class[i] == 8'd3))) begin
          if (i >= maybe_from) high = high + 1;
          if (i >= after && i < sure_to) low = low + 1;
        end
      end
    end
  endtask

  task automatic clear_origin_set(input real from_ns, input real to_ns);
    origin_n        = 1;
    origin_lo_ns[0] = from_ns;
    origin_hi_ns[0] = to_ns;
  endtask

  task automatic clear_origin_add(input real from_ns, input real to_ns);
    if (origin_n >= CLEAR_ORIGINS) begin
      fail("too many possible clear instants");
      return;
    end
    origin_lo_ns[origin_n] = from_ns;
    origin_hi_ns[origin_n] = to_ns;
    origin_n = origin_n + 1;
  endtask

  // Reads the five counters back to back. The reads must fit the windows of
  // at least one possible clear instant, and the instants that fit all five
  // stay possible.
  task automatic clear_check_reads(input string what);
    logic [31:0] data;
    logic [31:0] unused;
    int  low;
    int  high;
    int  keep;
    bit  fits;
    string text;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_UNITS_IN, HSIZE_WORD, ahb_junk(), unused);
    for (int k = 1; k <= COUNTERS; k++) begin
      if (k < COUNTERS) ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_UNITS_IN + 12'(4 * k), HSIZE_WORD, ahb_junk(), data);
      else ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), data);
      clear_value[k - 1]   = data;
      clear_read_ns[k - 1] = $realtime;
    end
    keep = 0;
    text = "";
    for (int o = 0; o < origin_n; o++) begin
      fits = 1'b1;
      text = {text, $sformatf(" | clear in [%.1f, %.1f] ns:", origin_lo_ns[o], origin_hi_ns[o])};
      for (int k = 0; k < COUNTERS; k++) begin
        clear_window(k, origin_lo_ns[o], origin_hi_ns[o], clear_read_ns[k], low, high);
        if (int'(clear_value[k]) < low || int'(clear_value[k]) > high) fits = 1'b0;
        text = {text, $sformatf(" %0d..%0d", low, high)};
      end
      if (fits) begin
        origin_lo_ns[keep] = origin_lo_ns[o];
        origin_hi_ns[keep] = origin_hi_ns[o];
        keep = keep + 1;
      end
    end
    if (keep == 0) begin
      fail($sformatf("%s: counters read %0d %0d %0d %0d %0d (UNITS_IN to CTUS) at %.1f ns, outside every window%s",
                     what, clear_value[0], clear_value[1], clear_value[2], clear_value[3], clear_value[4],
                     clear_read_ns[0], text));
    end else begin
      $display("%s: counters read %0d %0d %0d %0d %0d at %.1f ns, windows%s", what, clear_value[0], clear_value[1],
               clear_value[2], clear_value[3], clear_value[4], clear_read_ns[0], text);
      origin_n = keep;
    end
  endtask

  // The address phase of a CTRL write. Its data follows with the next step.
  task automatic clear_write(input logic [31:0] data, output int at_hcycle, output real at_ns);
    logic [31:0] unused;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, data, unused);
    at_hcycle = hcycle;
    at_ns     = $realtime;
  endtask

  // STATUS read in every cycle from the cycle after the write whose address
  // phase was in hclk cycle write_hcycle, which must find CFG_BUSY set, until
  // CFG_BUSY reads 0. It must fall within limit cycles of the write (no
  // limit if negative). Returns the time of the read of 0 and the first
  // STATUS value.
  task automatic clear_wait_busy(input string what, input int write_hcycle, input int limit, output real fall_ns,
                                 output logic [31:0] first_status);
    logic [31:0] data;
    logic [31:0] unused;
    int  elapsed;
    bit  first;
    first = hcycle == write_hcycle;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), unused);
    first_status = 32'h0;
    forever begin
      ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), data);
      elapsed = hcycle - write_hcycle - 2;
      if (first) begin
        first_status = data;
        first = 1'b0;
        if (data[0] !== 1'b1) fail($sformatf("%s: STATUS.CFG_BUSY is 0 in the cycle after a CLEAR write", what));
      end
      if (data[0] === 1'b0) begin
        fall_ns = $realtime;
        break;
      end
      if ((limit >= 0 && elapsed >= limit) || elapsed >= 4 * CLEAR_BUSY_HCLK) begin
        fail($sformatf("%s: STATUS.CFG_BUSY still set %0d hclk cycles after the last CTRL write", what, elapsed));
        fall_ns = $realtime;
        break;
      end
    end
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), unused);
    $display("%s: STATUS.CFG_BUSY fell %0d hclk cycles after the last CTRL write", what, elapsed);
  endtask

  // ID, CTRL read-back and CFG_BUSY of a CLEAR, before any traffic
  task automatic clear_register_checks();
    logic [31:0] data;
    logic [31:0] status;
    int  errors_before;
    int  h;
    real w_ns;
    real f_ns;
    errors_before = error_count;
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    clear_write(CTRL_RESET | CTRL_CLEAR, h, w_ns);
    clear_wait_busy("clear_registers", h, CLEAR_BUSY_HCLK, f_ns, status);
    check_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a write of SDH and CLEAR (CLEAR reads 0)");
    ahb_write_read(REG_CTRL, CTRL_CLEAR, data);
    if (data !== 32'h0) fail($sformatf("CTRL read back to back after writing CLEAR alone: %08h", data));
    wait_config_idle("CLEAR alone");
    ahb_write_read(REG_CTRL, CTRL_RESET | CTRL_CLEAR, data);
    if (data !== CTRL_RESET) fail($sformatf("CTRL read back to back after writing SDH and CLEAR: %08h", data));
    wait_config_idle("SDH and CLEAR");
    ahb_write(REG_CTRL, 32'hFFFF_FF02, HSIZE_BYTE);
    check_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a byte write of CLEAR to byte 0");
    wait_config_idle("byte write of CLEAR");
    ahb_write(REG_CTRL, CTRL_RESET);
    wait_config_idle("CTRL back to its reset value");
    check_read(REG_UNITS_IN, 32'h0, 32'hFFFF_FFFF, "UNITS_IN after CLEAR writes");
    check_read(REG_CTUS, 32'h0, 32'hFFFF_FFFF, "CTUS after CLEAR writes");
    clear_note(CC_REGISTERS, errors_before);
  endtask

  // One clear during the traffic of the ahb run, then the counters
  task automatic clear_event(input int kind);
    logic [31:0] status;
    int  errors_before;
    int  h;
    int  which;
    real w_ns;
    real last_ns;
    real f_ns;
    string name;
    errors_before = error_count;
    case (kind)
      1: begin
        // a CLEAR behind a crossing of CTRL, and the same the other way round
        which = CC_IN_CROSSING;
        clear_write(meta_ctrl, h, w_ns);
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      end
      2: begin
        which = CC_TWICE;
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      end
      3: begin
        // the second while the first one's toggle is crossing
        which = CC_TWICE;
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(3);
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      end
      4: begin
        which = CC_IN_CROSSING;
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        clear_write(meta_ctrl, h, last_ns);
      end
      default: begin
        which = CC_COUNT;
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      end
    endcase
    name = clear_case_name(which);
    $display("%s: CLEAR written at hclk cycle %0d, clk cycle %0d, coef beat %0d%s", name, hcycle, cycle, coef_ptr,
             case_done ? ", after the traffic" : "");
    clear_wait_busy(name, h, CLEAR_BUSY_HCLK, f_ns, status);
    clear_origin_set(w_ns, f_ns);
    clear_check_reads(name);
    clear_note(which, errors_before);
    // every later read counts from the same clear
    errors_before = error_count;
    ahb_idle(100);
    clear_check_reads("clear_read");
    clear_note(CC_READ, errors_before);
  endtask

  task automatic clear_during_traffic();
    int  mark;
    int  storm;
    int  errors_before;
    int  h;
    real w_ns;
    real f_ns;
    for (int i = 0; i < CLEAR_EVENTS; i++) begin
      mark = seg_coef(run_first_seg) + (i + 1) * (seg_coef(run_last_seg) - seg_coef(run_first_seg)) / (CLEAR_EVENTS + 1);
      while (!case_done && coef_ptr < mark) ahb_idle(1);
      ahb_idle(int'(ahb_junk() % 32'd16));
      clear_event(i % 5);
    end
    // Then a CLEAR every few cycles to the end of the traffic, so that
    // clears meet counted events at their edge (clear_count, seen by the
    // held checks). Each must still drop CFG_BUSY in time.
    storm = 0;
    errors_before = error_count;
    while (!case_done) begin
      clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      clear_wait_busy_quiet("clear_count", h, f_ns);
      clear_origin_set(w_ns, f_ns);
      storm = storm + 1;
      ahb_idle(int'(ahb_junk() % 32'd4));
    end
    $display("clear_count: %0d more CLEAR writes to the end of the traffic", storm);
    clear_note(CC_COUNT, errors_before);
  endtask

  // As clear_wait_busy with the bound of 80 cycles, without its line
  task automatic clear_wait_busy_quiet(input string what, input int write_hcycle, output real fall_ns);
    logic [31:0] data;
    logic [31:0] unused;
    int  elapsed;
    bit  first;
    first = 1'b1;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), unused);
    forever begin
      ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), data);
      elapsed = hcycle - write_hcycle - 2;
      if (first && data[0] !== 1'b1) fail($sformatf("%s: STATUS.CFG_BUSY is 0 in the cycle after a CLEAR write", what));
      first = 1'b0;
      if (data[0] === 1'b0) break;
      if (elapsed >= CLEAR_BUSY_HCLK) begin
        fail($sformatf("%s: STATUS.CFG_BUSY still set %0d hclk cycles after the last CTRL write", what, elapsed));
        break;
      end
    end
    fall_ns = $realtime;
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), unused);
  endtask

  // End of the traffic of the ahb run: the counters against the last clear,
  // then a clear with no traffic, after which every counter reads 0
  task automatic clear_after_traffic();
    logic [31:0] status;
    int  errors_before;
    int  h;
    real w_ns;
    real f_ns;
    errors_before = error_count;
    settled_ns = $realtime;
    clear_check_reads("clear_count at the end of the traffic");
    clear_note(CC_COUNT, errors_before);
    errors_before = error_count;
    clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
    clear_wait_busy("clear_read", h, CLEAR_BUSY_HCLK, f_ns, status);
    clear_origin_set(w_ns, f_ns);
    clear_check_reads("clear_read with no traffic");
    for (int k = 0; k < COUNTERS; k++) begin
      if (clear_value[k] !== 32'h0) fail($sformatf("clear_read: %s reads %0d after a CLEAR with no traffic",
                                                   counter_name(k), clear_value[k]));
    end
    clear_note(CC_READ, errors_before);
  endtask

  // A CLEAR just ahead of a planned compute reset, which meets it pending or
  // crossing. The engine waits for clear_reset_go.
  task automatic clear_before_compute_reset(input int index);
    int  h;
    real w_ns;
    case (index % 4)
      0: clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
      1: begin
        clear_write(meta_ctrl, h, w_ns);
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(1);
      end
      2: begin
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(3);
      end
      default: begin
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(6);
      end
    endcase
    $display("clear_reset_compute: CLEAR written at hclk cycle %0d, compute reset %0d follows", h, index + 1);
    clear_reset_go = 1'b1;
  endtask

  // A CLEAR 2 to 4 hclk cycles before rst_n rises, seen by the fabric
  // domain while it still sees the reset (clear_after_compute_reset)
  real         clear_reset_w_ns;
  real         clear_reset_f_ns;
  logic [31:0] clear_reset_status;

  task automatic clear_in_compute_reset();
    int h;
    clear_write(meta_ctrl | CTRL_CLEAR, h, clear_reset_w_ns);
    clear_wait_busy("clear_after_compute_reset", h, -1, clear_reset_f_ns, clear_reset_status);
  endtask

  // After a planned compute reset: the clear it met is dropped and the
  // counters count from the end of the reset. After resets 1 and 3 a CLEAR
  // goes in the first or second hclk cycle after rst_n rises; STATUS in the
  // cycle after the write says whether the fabric domain still sees the
  // reset, which drops it (clear_after_compute_reset).
  task automatic clear_after_compute_reset(input int index);
    logic [31:0] status;
    int  errors_before;
    int  h;
    real w_ns;
    real f_ns;
    errors_before = error_count;
    if (index == 1 || index == 3) begin
      if (index == 1) begin
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        clear_wait_busy("clear_after_compute_reset", h, -1, f_ns, status);
      end else begin
        // written during the reset by clear_in_compute_reset
        w_ns   = clear_reset_w_ns;
        f_ns   = clear_reset_f_ns;
        status = clear_reset_status;
      end
      if (status[1] === 1'b1) begin
        $display("clear_after_compute_reset: CLEAR %.1f ns after rst_n rose, COMPUTE_RESET still 1, so it is dropped",
                 w_ns - rst_rise_ns);
      end else begin
        $display("clear_after_compute_reset: CLEAR %.1f ns after rst_n rose, COMPUTE_RESET 0, so it takes effect",
                 w_ns - rst_rise_ns);
        if (f_ns - w_ns > 2.0 * HCLK_HALF * real'(CLEAR_BUSY_HCLK + 2)) begin
          fail($sformatf("clear_after_compute_reset: CFG_BUSY fell %.1f ns after the CLEAR write", f_ns - w_ns));
        end
        clear_origin_set(w_ns, f_ns);
      end
      clear_check_reads("clear_after_compute_reset");
      ahb_idle(100);
      clear_check_reads("clear_after_compute_reset, later");
      clear_note(CC_AFTER_COMPUTE_RESET, errors_before);
    end else begin
      wait_config_idle("after a compute reset");
      clear_check_reads("clear_reset_compute");
      ahb_idle(100);
      clear_check_reads("clear_reset_compute, later");
      clear_note(CC_RESET_COMPUTE, errors_before);
    end
  endtask

  // Writes ahead of fabric reset i of the reset_fabric run: a CLEAR held
  // behind a crossing, so still pending at the reset, or a CLEAR whose
  // toggle is crossing. Reset 3 gets its CLEAR in the first cycle after
  // hrst_n rises instead (fabric_reset variant -1).
  task automatic clear_before_fabric_reset(input int i, output real w_ns);
    int h;
    case (i)
      0: begin
        clear_write(meta_ctrl, h, w_ns);
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(1);
      end
      1: begin
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(2);
      end
      2: begin
        clear_write(meta_ctrl | CTRL_CLEAR, h, w_ns);
        ahb_idle(5);
      end
      default: w_ns = -1.0;
    endcase
  endtask

  // After fabric reset i: a pending clear is dropped, a crossing one may
  // have taken effect before hrst_n rose, and one written in the first
  // cycle after the release takes effect
  task automatic clear_after_fabric_reset(input int i, input real w_ns, input int errors_before);
    if (i == 1 || i == 2) clear_origin_add(w_ns, hrst_rise_ns);
    if (i == 3) begin
      clear_check_reads("clear_after_fabric_reset");
      clear_note(CC_AFTER_FABRIC_RESET, errors_before);
    end else begin
      wait_config_idle("after a fabric reset");
      clear_check_reads("clear_reset_fabric");
      clear_note(CC_RESET_FABRIC, errors_before);
    end
  endtask

  // With the traffic over, counts N: a pending clear at a fabric reset
  // must leave N, and a crossing one N or 0 in every counter
  task automatic clear_fabric_quiet();
    logic [31:0] kept_value [COUNTERS];
    int  errors_before;
    real w_ns;
    bit  all_zero;
    bit  all_kept;
    errors_before = error_count;
    settled_ns = $realtime;
    clear_check_reads("clear_reset_fabric at the end of the traffic");
    for (int k = 0; k < COUNTERS; k++) kept_value[k] = clear_value[k];
    for (int variant = 0; variant < 2; variant++) begin
      clear_before_fabric_reset(variant, w_ns);
      fabric_reset(variant, -1);
      if (variant == 1) clear_origin_add(w_ns, hrst_rise_ns);
      ahb_idle(24);
      wait_config_idle("after a fabric reset with no traffic");
      if (variant == 0) clear_check_reads("clear_reset_fabric, pending, no traffic");
      else clear_check_reads("clear_reset_fabric, crossing, no traffic");
      all_zero = 1'b1;
      all_kept = 1'b1;
      for (int k = 0; k < COUNTERS; k++) begin
        if (clear_value[k] !== 32'h0) all_zero = 1'b0;
        if (clear_value[k] !== kept_value[k]) all_kept = 1'b0;
      end
      if (!all_kept && (variant == 0 || !all_zero)) begin
        fail($sformatf("clear_reset_fabric: counters read %0d %0d %0d %0d %0d after a %s clear met hrst_n with no traffic, before %0d %0d %0d %0d %0d",
                       clear_value[0], clear_value[1], clear_value[2], clear_value[3], clear_value[4],
                       variant == 0 ? "pending" : "crossing", kept_value[0], kept_value[1], kept_value[2], kept_value[3],
                       kept_value[4]));
      end
      if (variant == 0) $display("clear_reset_fabric: pending clear at a fabric reset with no traffic: counters %s",
                                 all_kept ? "kept" : "cleared");
      else $display("clear_reset_fabric: crossing clear at a fabric reset with no traffic: counters %s",
                    all_kept ? "kept" : "cleared");
    end
    clear_note(CC_RESET_FABRIC, errors_before);
  endtask

  // After reset event 4 of reset_both, in random traffic, the counters count
  // from the end of its compute reset
  task automatic clear_reset_both_random();
    int errors_before;
    errors_before = error_count;
    wait_config_idle("after both resets");
    clear_check_reads("clear_reset_both, random traffic");
    ahb_idle(100);
    clear_check_reads("clear_reset_both, random traffic, later");
    clear_note(CC_RESET_BOTH, errors_before);
  endtask

  // After the resets of reset_both, the first counts of the case count from
  // the end of the last compute reset
  task automatic clear_reset_both_check();
    int errors_before;
    errors_before = error_count;
    while (!case_done && coef_ptr < seg_coef(run_first_seg) + 200) ahb_idle(1);
    clear_check_reads("clear_reset_both");
    clear_note(CC_RESET_BOTH, errors_before);
  endtask

  // Appends a segment of lone 4x4 coefficients after the case. With lambda
  // 0 every rate cost is 0, so each cost is the distortion alone whatever
  // the table. A coefficient of 16384 at QP 4 gives m = 32768, so D(0) is
  // exactly 2^30 and level 512 has no distortion: the level is 512, the
  // total 0 and the unit coded.
  task automatic build_probe_segment();
    int s;
    int ci;
    int xi;
    int li;
    int oi;
    int place;
    int order;
    bit empty;
    bit alone;
    logic [15:0]  lambda;
    logic [191:0] beat;
    logic [159:0] level;
    logic [127:0] data;
    logic [15:0]  value;

    s  = segments;
    ci = seg_coef(s);
    xi = seg_ctx(s);
    li = seg_lvl(s);
    oi = seg_cost(s);

    // table 2 of random words, sent ahead of its marker
    for (int w = 0; w < 64; w++) begin
      rand_junk = next_random(rand_junk);
      ctx_mem[xi]          = '0;
      ctx_mem[xi][31:0]    = rand_junk;
      rand_junk = next_random(rand_junk);
      ctx_mem[xi][63:32]   = rand_junk;
      if (w == 33) ctx_mem[xi][31:16] = ctx_mem[xi][31:16] | 16'h1000;
      ctx_mem[xi][64]      = w == 0;
      ctx_mem[xi][65]      = w == 63;
      ctx_mem[xi][67:66]   = 2'd2;
      ctx_mem[xi][83:68]   = w == 0 ? 16'(TABLE_DELAY) : 16'd0;
      xi = xi + 1;
    end

    // marker
    beat = '0;
    rand_junk = next_random(rand_junk);
    beat[31:0]    = rand_junk;
    beat[130:128] = 3'b111;
    beat[132:131] = 2'd2;
    beat[184:169] = 16'(MARKER_DELAY);
    coef_mem[ci] = beat;
    ci = ci + 1;

    // units: size 0, luma, QP 4, horizontal scan
    // Units 1 to 3 reach an idle block, so all go to lane 0. The rate
    // products of unit 1 (empty, lambda 0xFFFF) must not reach unit 3, which
    // has lambda 0 and its coefficient on scan position 15.
    order = 0;
    for (int u = 0; u < PROBE_UNITS; u++) begin
      empty  = u == 1;
      alone  = u >= 1 && u <= 3;
      lambda = empty ? 16'hFFFF : 16'd0;
      place  = u == 3 ? 15 : (5 * order + 3) % 16;
      value  = order % 2 == 0 ? 16'sd16384 : -16'sd16384;
      if (!empty && u != 3) order = order + 1;
      for (int b = 0; b < 2; b++) begin
        data = '0;
        if (!empty && place / 8 == b) data[16 * (place % 8) +: 16] = value;
        beat = '0;
        rand_junk = next_random(rand_junk);
        beat[168:131] = {rand_junk[5:0], rand_junk};
        beat[127:0]   = data;
        beat[128]     = b == 0;
        beat[129]     = b == 1;
        beat[130]     = 1'b0;
        if (b == 0) begin
          beat[134:133] = 2'd0;
          beat[136:135] = 2'd0;
          beat[142:137] = 6'd4;
          beat[158:143] = lambda;
          beat[160:159] = 2'd1;
          beat[168:161] = 8'hC0 + 8'(u);
        end
        beat[184:169] = alone && b == 0 ? 16'(PROBE_GAP) : 16'd0;
        coef_mem[ci] = beat;
        ci = ci + 1;

        level = '0;
        if (!empty && place / 8 == b) level[16 * (place % 8) +: 16] = value[15] ? -16'sd512 : 16'sd512;
        level[128]     = b == 0;
        level[129]     = b == 1;
        level[137:130] = 8'hC0 + 8'(u);
        lvl_mem[li] = level;
        li = li + 1;
      end
      cost_mem[oi] = {5'd0, !empty, empty ? 10'd0 : 10'(place), 8'hC0 + 8'(u), 40'd0};
      oi = oi + 1;
    end

    seg_mem[s + 1] = {32'(oi), 32'(li), 32'(xi), 32'(ci)};
  endtask

  // After a compute reset with no traffic: the probe table goes into the
  // empty banks ahead of any marker, at full rate, and the first unit's
  // outputs are held.
  task automatic probe_phase();
    int traffic_start;
    int traffic_done;
    traffic_start = case_start_cycle;
    traffic_done  = case_done_cycle;
    build_probe_segment();
    run_first_seg = segments;
    run_last_seg  = segments + 1;
    count_segments(run_first_seg, run_last_seg);
    hold_seen   = -1;
    hold_active = 1'b1;
    ctx_strict  = 1'b1;
    restart_requested = 1;
    while (restart_requested > 0) ahb_idle(1);
    while (!case_done) ahb_idle(1);
    ctx_strict = 1'b0;
    if (hold_seen < 0) fail("lvl_valid never rose while the probe outputs were held");
    else $display("probe: %0d units, first level beat offered %0d cycles after the last coefficient beat of the first, with lvl_ready low",
                  exp_units, hold_seen - latency_done[0]);
    ahb_idle(DRAIN_HCLK);
    check_counters("probe segment");
    case_start_cycle = traffic_start;
    case_done_cycle  = traffic_done;
  endtask

  task automatic run_case();
    requested_mode = MODE_CASE;
    while (engine_mode != MODE_CASE) ahb_idle(1);
  endtask

  task automatic wait_case_done();
    while (!case_done) ahb_idle(1);
    ahb_idle(DRAIN_HCLK);
  endtask

  // Each fabric reset waits for its share of the coefficient beats, so the
  // resets spread over the traffic whatever its pace.
  task automatic fabric_resets_during_traffic();
    int mark;
    int errors_before;
    real w_ns;
    logic [31:0] status;
    for (int i = 0; i < FABRIC_RESETS; i++) begin
      mark = seg_coef(run_first_seg) + (i + 1) * (seg_coef(run_last_seg) - seg_coef(run_first_seg)) / (FABRIC_RESETS + 1);
      while (!case_done && coef_ptr < mark) ahb_idle(1);
      ahb_idle(int'(ahb_junk() % 32'd64));
      if (case_done) $display("fabric reset %0d at hclk cycle %0d, after the traffic", i + 1, hcycle);
      else $display("fabric reset %0d at hclk cycle %0d, clk cycle %0d, coef beat %0d, during traffic", i + 1, hcycle,
                    cycle, coef_ptr);
      errors_before = error_count;
      if (clear_on) clear_before_fabric_reset(i, w_ns);
      fabric_reset(clear_on && i == FABRIC_RESETS - 1 ? -1 : i, -1);
      ahb_idle(24);
      ahb_read(REG_STATUS, status);
      if (status[1:0] !== 2'b00) fail($sformatf("STATUS %08h 24 hclk cycles after hrst_n", status));
      if (meta_ctrl != CTRL_RESET) ahb_write(REG_CTRL, meta_ctrl);
      if (clear_on) clear_after_fabric_reset(i, w_ns, errors_before);
    end
  endtask

  task automatic ahb_random_access();
    logic [31:0] unused;
    logic [11:0] addr;
    logic [2:0]  size;
    addr = 12'(4 * (ahb_junk() % 12));
    size = 3'(ahb_junk() % 3);
    addr = addr + ((size == HSIZE_BYTE) ? 12'(ahb_junk() % 4) : (size == HSIZE_HALF) ? 12'(2 * (ahb_junk() % 2)) : 12'd0);
    ahb_step(ahb_junk() % 2 == 0, {ahb_junk() % 2 == 0, 1'b0}, ahb_junk() % 2 == 0, addr, size, ahb_junk(), unused);
  endtask

  // Resets of both domains, together, in turn and overlapping, from a start
  // with both resets high and random inputs.
  task automatic reset_both_phase();
    int resets_before;
    logic [31:0] unused;
    random_inputs_on = 1'b1;
    requested_mode   = MODE_RANDOM;
    hrst_next        = 1'b1;
    for (int i = 0; i < 24; i++) begin
      ahb_random_access();
    end
    for (int event_index = 0; event_index < BOTH_EVENTS; event_index++) begin
      for (int i = int'(ahb_junk() % 40); i >= 0; i--) begin
        if (event_index == BOTH_EVENTS - 1) ahb_idle(1);
        else ahb_random_access();
      end
      resets_before = compute_resets;
      $display("reset event %0d at hclk cycle %0d", event_index + 1, hcycle);
      // clear_reset_both: a CLEAR pending or crossing when the resets come
      if (clear_on) begin
        int  h;
        real w_ns;
        clear_write(32'(ahb_junk() % 2) | CTRL_CLEAR, h, w_ns);
        ahb_idle(event_index % 3);
      end
      case (event_index)
        0: fabric_reset(0, int'(ahb_junk() % 4));
        1: begin
          reset_requests = reset_requests + 1;
          while (compute_resets == resets_before) ahb_idle(1);
          ahb_idle(int'(ahb_junk() % 6));
          fabric_reset(2, -1);
        end
        2: begin
          fabric_reset(1, -1);
          ahb_idle(int'(ahb_junk() % 6));
          reset_requests = reset_requests + 1;
        end
        3: fabric_reset(0, 6 + int'(ahb_junk() % 8));
        default: begin
          random_inputs_on = 1'b0;
          fabric_reset(2, int'(ahb_junk() % 3));
        end
      endcase
      while (compute_resets == resets_before) ahb_idle(1);
      // The random traffic goes on after event 4, so a clear that survived
      // its resets would show in the counts that follow
      if (clear_on && event_index == BOTH_EVENTS - 2) clear_reset_both_random();
    end
    requested_mode = MODE_IDLE;
    ahb_idle(16);
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] burst [4];
    bit          busy_seen;

    // identification and reset values
    ahb_read(REG_ID, data);
    if (data[31:4] !== ID_UPPER || data[3:0] < 4'd2 || data[3:0] > 4'd4) begin
      fail($sformatf("ID reads %08h", data));
    end
    check_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL reset value");
    check_read(REG_STATUS, 32'h0, 32'h3, "STATUS after reset");
    check_read(REG_UNITS_IN, 32'h0, 32'hFFFF_FFFF, "UNITS_IN after reset");
    check_read(REG_UNITS_OUT, 32'h0, 32'hFFFF_FFFF, "UNITS_OUT after reset");
    check_read(REG_BEATS_DROPPED, 32'h0, 32'hFFFF_FFFF, "BEATS_DROPPED after reset");
    check_read(REG_LOADS_DROPPED, 32'h0, 32'hFFFF_FFFF, "LOADS_DROPPED after reset");
    check_read(REG_CTUS, 32'h0, 32'hFFFF_FFFF, "CTUS after reset");

    // unmapped and read-only addresses
    check_read(12'h00C, 32'h0, 32'hFFFF_FFFF, "unmapped 00C");
    check_read(12'h024, 32'h0, 32'hFFFF_FFFF, "unmapped 024");
    check_read(12'h040, 32'h0, 32'hFFFF_FFFF, "unmapped 040");
    check_read(12'h404, 32'h0, 32'hFFFF_FFFF, "unmapped 404");
    check_read(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped FFC");
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    check_read(12'h00C, 32'h0, 32'hFFFF_FFFF, "unmapped 00C after a write");
    ahb_write(12'h404, 32'h0000_0000);
    check_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a write to its alias 404");
    ahb_write(REG_ID, 32'h0);
    ahb_read(REG_ID, data);
    if (data[31:4] !== ID_UPPER) fail($sformatf("ID reads %08h after a write", data));
    ahb_write(REG_UNITS_IN, 32'h1234_5678);
    check_read(REG_UNITS_IN, 32'h0, 32'hFFFF_FFFF, "UNITS_IN after a write");

    // CTRL write, crossing and read back
    ahb_write(REG_CTRL, 32'h0);
    busy_seen = 1'b0;
    for (int i = 0; i < 24; i++) begin
      ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), data);
      if (i > 0 && data[0] === 1'b1) busy_seen = 1'b1;
    end
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), data);
    if (!busy_seen) fail("STATUS.CFG_BUSY never set after a CTRL change");
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS %08h 24 hclk cycles after a CTRL change", data));
    check_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
    ahb_write_read(REG_CTRL, 32'h1, data);
    if (data !== 32'h1) fail($sformatf("CTRL read back to back after writing 1: %08h", data));
    ahb_write_read(REG_CTRL, 32'h0, data);
    if (data !== 32'h0) fail($sformatf("CTRL read back to back after writing 0: %08h", data));

    // two writes in a row while a change is crossing, the last one wins
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h1, unused);
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, unused);
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h1, unused);
    ahb_idle(1);
    wait_config_idle("three CTRL writes");
    check_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after three writes");

    // byte and halfword lanes
    ahb_write(REG_CTRL + 12'd1, 32'hFFFF_FF00, HSIZE_BYTE);
    check_read(REG_CTRL, 32'h1, 32'h1, "CTRL after a byte write to byte 1");
    ahb_write(REG_CTRL + 12'd2, 32'h0000_FFFE, HSIZE_HALF);
    check_read(REG_CTRL, 32'h1, 32'h1, "CTRL after a halfword write to bytes 3:2");
    ahb_write(REG_CTRL, 32'hFFFF_FF00, HSIZE_BYTE);
    check_read(REG_CTRL, 32'h0, 32'h1, "CTRL after a byte write of 0 to byte 0");
    ahb_write(REG_CTRL, 32'h0000_0001, HSIZE_HALF);
    check_read(REG_CTRL, 32'h1, 32'h1, "CTRL after a halfword write of 1 to bytes 1:0");

    // transfers that must be ignored
    ahb_step(1'b1, HTRANS_IDLE, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, unused);
    ahb_idle(1);
    check_read(REG_CTRL, 32'h1, 32'h1, "CTRL after an IDLE write");
    ahb_step(1'b0, HTRANS_NONSEQ, 1'b1, REG_CTRL, HSIZE_WORD, 32'h0, unused);
    ahb_idle(1);
    check_read(REG_CTRL, 32'h1, 32'h1, "CTRL after a write with ahb_hsel low");

    // incrementing burst of reads
    burst_kind = HBURST_INCR4;
    ahb_step(1'b1, HTRANS_NONSEQ, 1'b0, REG_ID, HSIZE_WORD, ahb_junk(), unused);
    ahb_step(1'b1, HTRANS_SEQ, 1'b0, REG_CTRL, HSIZE_WORD, ahb_junk(), burst[0]);
    ahb_step(1'b1, HTRANS_SEQ, 1'b0, REG_STATUS, HSIZE_WORD, ahb_junk(), burst[1]);
    ahb_step(1'b1, HTRANS_SEQ, 1'b0, 12'h00C, HSIZE_WORD, ahb_junk(), burst[2]);
    burst_kind = HBURST_SINGLE;
    ahb_step(1'b0, HTRANS_IDLE, 1'b0, 12'h0, HSIZE_WORD, ahb_junk(), burst[3]);
    if (burst[0][31:4] !== ID_UPPER || burst[1][0] !== 1'b1 || burst[2][1:0] !== 2'b00 || burst[3] !== 32'h0) begin
      fail($sformatf("INCR4 read of 000..00C: %08h %08h %08h %08h", burst[0], burst[1], burst[2], burst[3]));
    end

    if (clear_on) clear_register_checks();
  endtask

  // Counters after a compute reset with no traffic
  task automatic compute_reset_idle_check();
    logic [31:0] data;
    int resets_before;
    bit seen;
    resets_before = compute_resets;
    reset_requests = reset_requests + 1;
    seen = 1'b0;
    while (compute_resets == resets_before) begin
      ahb_read(REG_STATUS, data);
      if (data[1] === 1'b1) seen = 1'b1;
    end
    if (!seen) fail("STATUS.COMPUTE_RESET never read 1 during a compute reset");
    ahb_idle(80);
    check_read(REG_STATUS, 32'h0, 32'h3, "STATUS after a compute reset");
    check_read(REG_CTRL, meta_ctrl, 32'hFFFF_FFFF, "CTRL after a compute reset");
    clear_expectation();
    check_counters("after a compute reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic choose_case();
    case (test_name)
      "workload":      begin test = T_WORKLOAD;      case_name = "workload"; end
      "latency":       begin test = T_LATENCY;       case_name = "latency";  end
      "random":        begin test = T_RANDOM;        case_name = "random";   end
      "directed":      begin test = T_DIRECTED;      case_name = "directed"; end
      "ctx":           begin test = T_CTX;           case_name = "ctx";      end
      "nosdh":         begin test = T_NOSDH;         case_name = "nosdh";    end
      "framing":       begin test = T_FRAMING;       case_name = "framing";  end
      "reset_compute": begin test = T_RESET_COMPUTE; case_name = "random";   end
      "reset_fabric":  begin test = T_RESET_FABRIC;  case_name = "random";   end
      "reset_both":    begin test = T_RESET_BOTH;    case_name = "directed"; end
      "ahb":           begin test = T_AHB;           case_name = "random";   end
      "marker_reset":     begin test = T_MARKER_RESET;     case_name = "marker_reset";     end
      "marker_malformed": begin test = T_MARKER_MALFORMED; case_name = "marker_malformed"; end
      default: begin
        test = T_RANDOM;
        case_name = "random";
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta_mem);
    segments   = int'(meta_mem[0]);
    meta_ctrl  = meta_mem[1];
    meta_flags = meta_mem[2];
    if (segments < 1 || segments >= SEG_LINES) begin
      fail($sformatf("case %s: %0d segments", case_name, segments));
      segments = 1;
    end
    $readmemh({folder, "seg.hex"}, seg_mem, 0, segments);
    $readmemh({folder, "coef.hex"}, coef_mem, 0, seg_coef(segments) - 1);
    $readmemh({folder, "ctx.hex"}, ctx_mem, 0, seg_ctx(segments) - 1);
    if (seg_lvl(segments) > 0) $readmemh({folder, "lvl.hex"}, lvl_mem, 0, seg_lvl(segments) - 1);
    if (seg_cost(segments) > 0) $readmemh({folder, "cost.hex"}, cost_mem, 0, seg_cost(segments) - 1);
  endtask

  task automatic report_figures(input bit first);
    int span;
    span = last_lvl_cycle - first_coef_cycle + 1;
    if (first) $display("FIGURE cycles %0d", case_done_cycle - case_start_cycle);
    else $display("%s: %0d cycles of traffic", test_name, case_done_cycle - case_start_cycle);
    if (test == T_WORKLOAD) begin
      if (span < 1) span = 1;
      $display("workload: %0d coefficients in %0d cycles, coef stall cycles %0d, ctx stall cycles %0d", coef_count,
               span, coef_stalls, ctx_stalls);
      $display("FIGURE coefficients_per_cycle %.3f", real'(coef_count) / real'(span));
      if (case_name == "workload" && run_first_seg == 0 && run_last_seg == segments &&
          real'(coef_count) / real'(span) < WORKLOAD_MIN) begin
        fail($sformatf("workload sustains %.3f coefficients per cycle, below %.1f", real'(coef_count) / real'(span),
                       WORKLOAD_MIN));
      end
    end
    if (test == T_LATENCY) begin
      $display("latency: %0d units, worst excess %0d cycles at unit %0d", latency_out, latency_worst,
               latency_worst_unit);
      $display("FIGURE level_latency_excess_cycles %0d", latency_worst);
      if (latency_out == 0) fail("latency: no unit was measured");
      if (latency_worst > LATENCY_LIMIT) begin
        fail($sformatf("level latency exceeds N*N + %0d cycles by %0d", LATENCY_LIMIT, latency_worst - LATENCY_LIMIT));
      end
    end
  endtask

  // Each phase sets its own deadline from the size of its case
  function automatic real watchdog_limit();
    real limit_ns;
    limit_ns = 20000.0 + clk_period *
               real'(20 * (seg_coef(segments) + seg_ctx(segments) + 4 * seg_lvl(segments)) + 2 * STALL_LIMIT);
    if (test == T_RESET_COMPUTE) limit_ns = 2.0 * limit_ns;
    return limit_ns;
  endfunction

  // Defaults for every bench variable, so no start state matters. A later
  // phase of a run starts from here too, as if the run had just begun.
  task automatic clear_state();
    cycle            = 0;
    hcycle           = 0;
    engine_mode      = MODE_IDLE;
    requested_mode   = MODE_IDLE;
    engine_started   = 1'b0;
    random_inputs_on = 1'b0;
    hrst_next        = 1'b1;
    reset_left       = 0;
    reset_requests   = 0;
    reset_served     = 0;
    rst_low_seen     = 0;
    rst_high_seen    = 0;
    rst_fall_ns      = 0.0;
    rst_rise_ns      = 0.0;
    compute_resets   = 0;
    compute_armed    = 1'b0;
    post_reset_quiet = 1'b0;
    restart_seg      = -1;
    planned_resets   = 0;
    next_reset_cycle = 0;
    count_from_seg   = 0;
    case_wraps       = 0;
    case_done        = 1'b0;
    case_start_cycle = 0;
    case_done_cycle  = 0;
    last_progress    = 0;
    coef_ptr = 0; coef_end = 0; coef_gap = 0;
    ctx_ptr  = 0; ctx_end  = 0; ctx_gap  = 0;
    lvl_ptr  = 0; lvl_end  = 0;
    cost_ptr = 0; cost_end = 0;
    in_unit = 1'b0; in_marker_seen = 1'b0; in_needed = 0; in_seen = 0; in_coefs = 0; ctx_words = 0;
    lvl_unit_beat = 0; lvl_units = 0;
    lvl_held = 1'b0; lvl_held_beat = '0; cost_held = 1'b0; cost_held_beat = '0;
    lvl_stretch = 0; cost_stretch = 0;
    cost_sent = 0; units_sent = 0;
    cut_base = -1; cut_left = 0; cut_size = 0; cut_done_at = -1; loads_seen = 0;
    cut_pending = 1'b0; cut_wait = 0; cut_ctu_seen = 1'b0; cut_unit_cycle = -1; marker_table = '0;
    stray_left = 0; stray_done_at = -1; stray_first = 1'b0; coef_is_stray = 1'b0; stray_size = '0;
    extra_beats_dropped = 0; extra_loads_dropped = 0;
    hold_active = 1'b0; hold_seen = -1; ctx_strict = 1'b0; restart_requested = 0;
    lost_count = 0; lost_taken = 1'b0; lost_seg = -1; lost_restart_seg = -1; lost_coef_from = 0; lost_ctx_from = 0;
    first_marker_wait = 1'b0; first_marker_ctx = 0; stuck_cycles = 0;
    coef_count = 0; first_coef_cycle = -1; last_lvl_cycle = 0; coef_stalls = 0; ctx_stalls = 0;
    latency_in = 0; latency_out = 0; latency_worst = -1000000; latency_worst_unit = -1;
    pending_wdata = 32'h0;
    burst_kind    = HBURST_SINGLE;
    fabric_armed  = 1'b0;
    clear_expectation();
    coef_log_n = 0; ctx_log_n = 0; out_log_n = 0; epoch_ns = 0.0; settled_ns = -1.0;
    origin_n = 1; origin_lo_ns[0] = 0.0; origin_hi_ns[0] = 0.0;
    clear_reset_ask = 1'b0; clear_reset_go = 1'b0; hrst_rise_ns = 0.0;

    coef_valid = 1'b0; coef_data = '0; coef_first = 1'b0; coef_last = 1'b0; coef_ctu = 1'b0;
    coef_table = '0; coef_size = '0; coef_comp = '0; coef_qp = '0; coef_lambda = '0; coef_scan = '0;
    coef_tag = '0;
    ctx_valid = 1'b0; ctx_data = '0; ctx_first = 1'b0; ctx_last = 1'b0; ctx_table = '0;
    lvl_ready = 1'b1; cost_ready = 1'b1;
    ahb_hsel = 1'b0; ahb_haddr = '0; ahb_htrans = HTRANS_IDLE; ahb_hwrite = 1'b0; ahb_hsize = HSIZE_WORD;
    ahb_hburst = HBURST_SINGLE; ahb_hprot = 4'b0011; ahb_hwdata = '0; ahb_hready = 1'b1;
    scan_en = 1'b0; test_mode = 1'b0; scan_in = '0;
  endtask

  // One test on its own case, from the resets to the counters at the end
  task automatic run_phase(input bit first);
    if (test == T_DIRECTED || test == T_RESET_BOTH) back_pressure = 1'b1;
    gaps_on      = test != T_WORKLOAD;
    reset_cycles = int'($ceil(RESET_MIN_NS / clk_period));
    rand_stream  = seed_state(seed, 1);
    rand_junk    = seed_state(seed, 2);
    rand_lvl     = seed_state(seed, 3);
    rand_cost    = seed_state(seed, 4);
    rand_reset   = seed_state(seed, 5);
    rand_ahb     = seed_state(seed, 6);
    rand_inject  = seed_state(seed, 7);

    // case files
    load_case();
    run_first_seg = 0;
    run_last_seg  = segments;
    if (test == T_AHB && segments > 2) run_last_seg = 2;
    if (first && segment_limit > 0 && segment_limit < run_last_seg) run_last_seg = segment_limit;
    count_segments(run_first_seg, run_last_seg);
    watchdog_end_ns = $realtime + watchdog_limit();
    $display("rdoq_tb: test %s, case %s segments %0d..%0d of %0d, seed %0d, back-pressure %0d, clk %.3f ns, hclk phase %.2f ns",
             test_name, case_name, run_first_seg, run_last_seg - 1, segments, seed, back_pressure, clk_period,
             hclk_phase);
    $display("rdoq_tb: %0d coef beats, %0d ctx beats, %0d level beats, %0d cost beats, CTRL %08h, flags %08h",
             seg_coef(run_last_seg) - seg_coef(run_first_seg), seg_ctx(run_last_seg) - seg_ctx(run_first_seg),
             seg_lvl(run_last_seg) - seg_lvl(run_first_seg), exp_cost_beats, meta_ctrl, meta_flags);
    if (test == T_LATENCY && !meta_flags[0]) fail("latency case is not flagged as isolated units");

    // resets
    if (test == T_RESET_BOTH) reset_both_phase();
    else power_on();
    if (test == T_AHB) register_checks();
    configure();

    // traffic
    run_case();
    case (test)
      T_RESET_COMPUTE: watch_compute_reset();
      T_RESET_FABRIC:  fabric_resets_during_traffic();
      T_MARKER_MALFORMED: check_marker_wait();
      T_RESET_BOTH: if (clear_on) clear_reset_both_check();
      T_AHB: if (clear_on) clear_during_traffic();
      default: if (poll_on) poll_counters();
    endcase
    wait_case_done();

    // counters and status
    if (test == T_RESET_COMPUTE) begin
      if (planned_resets < COMPUTE_RESETS) fail($sformatf("only %0d compute resets applied", planned_resets));
      count_segments(run_first_seg, run_last_seg);
      exp_units         = exp_units * case_wraps;
      exp_cost_beats    = exp_cost_beats * case_wraps;
      exp_beats_dropped = exp_beats_dropped * case_wraps;
      exp_loads_dropped = exp_loads_dropped * case_wraps;
      exp_ctus          = exp_ctus * case_wraps;
      begin
        int units;
        int cost_beats;
        int beats_dropped;
        int loads_dropped;
        int ctus;
        units         = exp_units;
        cost_beats    = exp_cost_beats;
        beats_dropped = exp_beats_dropped;
        loads_dropped = exp_loads_dropped;
        ctus          = exp_ctus;
        count_segments(count_from_seg, run_last_seg);
        exp_units         = exp_units + units;
        exp_cost_beats    = exp_cost_beats + cost_beats;
        exp_beats_dropped = exp_beats_dropped + beats_dropped;
        exp_loads_dropped = exp_loads_dropped + loads_dropped;
        exp_ctus          = exp_ctus + ctus;
      end
    end
    if (test == T_MARKER_RESET) begin
      if (lost_count < LOST_MARKERS) fail($sformatf("only %0d of %0d markers lost in a reset", lost_count, LOST_MARKERS));
      else count_span(lost_coef_from, lost_ctx_from, lost_restart_seg + 1, run_last_seg);
    end
    // With +clear the counters of these runs count from the last clear
    if (clear_on && test == T_AHB) clear_after_traffic();
    else if (clear_on && test == T_RESET_FABRIC) clear_fabric_quiet();
    else check_counters("end of traffic");
    check_read(REG_STATUS, 32'h0, 32'h3, "STATUS at the end");
    if (test == T_AHB) begin
      compute_reset_idle_check();
      probe_phase();
    end

    report_figures(first);
  endtask

  // The marker runs go on from the end of the framing and compute reset
  // runs, after both resets, so that every run counts at a release.
  task automatic next_phase(input test_t next, input string name);
    requested_mode = MODE_IDLE;
    while (engine_mode != MODE_IDLE) ahb_idle(1);
    clear_state();
    test      = next;
    test_name = name;
    case_name = name;
    run_phase(1'b0);
  endtask

  initial begin : main
    error_count = 0;
    clear_state();

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 4;
    if (!$value$plusargs("segments=%d", segment_limit)) segment_limit = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    hclk_phase = phase_of(seed);
    back_pressure = $test$plusargs("bp") != 0;
    cut_on        = $test$plusargs("cut") != 0;
    stray_on      = $test$plusargs("stray") != 0;
    poll_on       = $test$plusargs("poll") != 0;
    out_bound_on  = $test$plusargs("out_bound") != 0;
    clear_on      = $test$plusargs("clear") != 0;
    for (int c = 0; c < CLEAR_CASES; c++) begin
      clear_passes[c] = 0;
      clear_fails[c]  = 0;
    end
    choose_case();
    if ($value$plusargs("case=%s", case_name)) test_name = {test_name, "/", case_name};

    // The design's own assertions see the random start of reset_both too, so
    // they stay off until a compute reset has acted.
    if (test == T_RESET_BOTH) $assertoff;
    clear_test = test;
    run_phase(1'b1);
    case (test)
      T_FRAMING:       next_phase(T_MARKER_MALFORMED, "marker_malformed");
      T_RESET_COMPUTE: next_phase(T_MARKER_RESET, "marker_reset");
      default: ;
    endcase

    if (clear_on) clear_report();
    if (error_count > 0) $fatal(1, "rdoq_tb: %0d errors", error_count);
    $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    forever begin
      #(WATCHDOG_STEP);
      if ($realtime > watchdog_end_ns) begin
        $display("BENCH FAIL: watchdog at %.0f ns in test %s (clk cycle %0d)", $realtime, test_name, cycle);
        $fatal(1, "rdoq_tb: watchdog");
      end
    end
  end

endmodule
