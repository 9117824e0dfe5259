// ==========================================================================
// rdoq_core_fill.sv: group context reads and rate product tables
// ==========================================================================

module rdoq_core_fill
  import rdoq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Group descriptors
  input  logic                       gd_valid,
  output logic                       gd_ready,
  input  logic                       gd_unit_first,
  input  logic                       gd_unit_last,
  input  logic [5:0]                 gd_index,
  input  logic [5:0]                 gd_raster,
  input  logic [2:0]                 gd_xs,
  input  logic [2:0]                 gd_ys,
  input  unit_params_t               gd_params,
  input  logic [6:0]                 gd_slot,

  // Parameters of the newest unit, ahead of its descriptors
  input  logic                       pv_valid,
  input  unit_params_t               pv_params,
  input  logic [6:0]                 pv_slot,
  input  logic                       unit_abort,
  input  logic [1:0]                 bank_ok,

  // Context SRAM read port
  output logic                       cr_en,
  output logic [6:0]                 cr_addr,
  input  logic [63:0]                cr_data,
  output logic                       release_valid,
  output logic                       release_bank,

  // Buffer release from the position pipeline
  input  logic                       free_valid,
  input  logic                       free_id,
  output logic [1:0]                 buffer_open,

  // Group information, one entry per buffer
  output logic [1:0]                 info_unit_first,
  output logic [1:0]                 info_unit_last,
  output logic [1:0][5:0]            info_index,
  output logic [1:0][5:0]            info_raster,
  output logic [1:0][2:0]            info_xs,
  output logic [1:0][2:0]            info_ys,
  output logic [1:0]                 info_prev_right,
  output logic [1:0]                 info_prev_below,
  output unit_params_t [1:0]         info_params,

  // Rate products: four per context word, four per last-position axis
  output logic [1:0][8:0][3:0][19:0] ctx_table,
  output logic [1:0][1:0][3:0][23:0] last_table
);

  // ------------------------------------------------------------------------
  // Read program
  // ------------------------------------------------------------------------

  localparam logic [2:0] KIND_NONE  = 3'd0;
  localparam logic [2:0] KIND_LASTX = 3'd1;
  localparam logic [2:0] KIND_LASTY = 3'd2;
  localparam logic [2:0] KIND_SIG   = 3'd3;
  localparam logic [2:0] KIND_DC    = 3'd4;
  localparam logic [2:0] KIND_GT1   = 3'd5;
  localparam logic [2:0] KIND_GT2   = 3'd6;
  localparam logic [2:0] KIND_CSBF  = 3'd7;

  localparam int STEPS = 12;

  // A unit's first group also reads the last-position contexts and only
  // the gt1 contexts of its known set, so that every group needs at most
  // 12 reads.
  function automatic logic [STEPS-1:0][5:0] read_program(logic first, logic [1:0] size,
                                                          logic luma, logic group0);
    logic [STEPS-1:0][5:0] list;
    int                    n;
    int                    last_words;
    int                    sig_words;
    list = '0;
    n    = 0;
    last_words = (luma && size == 2'd3) ? 3 : 2;
    sig_words  = (size == 2'd0) ? 5 : 2;
    if (first) begin
      for (int i = 0; i < 3; i++) begin
        if (i < last_words) begin
          list[n] = {KIND_LASTX, 3'(i)};
          n++;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (i < last_words) begin
          list[n] = {KIND_LASTY, 3'(i)};
          n++;
        end
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (i < sig_words) begin
        list[n] = {KIND_SIG, 3'(i)};
        n++;
      end
    end
    if (group0 && size != 2'd0) begin
      list[n] = {KIND_DC, 3'd0};
      n++;
    end
    for (int i = 0; i < 4; i++) begin
      if (i < 2 || !first) begin
        list[n] = {KIND_GT1, 3'(i)};
        n++;
      end
    end
    list[n] = {KIND_GT2, 3'd0};
    n++;
    if (!group0) begin
      list[n] = {KIND_CSBF, 3'd0};
    end
    return list;
  endfunction

  // ------------------------------------------------------------------------
  // Descriptor intake
  // ------------------------------------------------------------------------

  logic               fill_id;
  logic [3:0]         spacing;
  logic [1:0]         busy;
  logic [1:0][3:0]    age;
  unit_params_t       unit_params;
  logic [2:0]         prev_xs;
  logic [2:0]         prev_ys;
  logic               accept;
  logic               attach;
  logic               preload;
  logic               start;
  logic               preload_valid;
  logic [6:0]         preload_slot;
  logic               preload_bank;
  logic               preload_match;

  // The first group of the newest unit is filled from its previewed
  // parameters while its words are still being written. Its descriptor
  // later attaches to that buffer without reads, also while the products
  // are still on their way. An abort of the unit drops the preload, because
  // the next unit reuses the slot.
  assign preload_match = gd_unit_first && preload_valid && gd_slot == preload_slot;
  assign gd_ready      = !busy[fill_id] && (spacing == 4'd15 || preload_match);
  assign accept        = gd_valid && gd_ready;
  assign attach        = accept && preload_match;
  assign preload       = pv_valid && !gd_valid && !busy[fill_id] && spacing == 4'd15
                      && bank_ok[pv_params.bank] && !(preload_valid && preload_slot == pv_slot);
  assign start         = (accept && !preload_match) || preload;

  // Group being taken
  logic               take_first;
  logic               take_last;
  logic [5:0]         take_index;
  logic [5:0]         take_raster;
  logic [2:0]         take_xs;
  logic [2:0]         take_ys;
  unit_params_t       take_params;
  logic [2:0]         preview_edge;

  assign preview_edge = 3'((4'd1 << pv_params.size) - 4'd1);

  always_comb begin
    if (gd_valid) begin
      take_first  = gd_unit_first;
      take_last   = gd_unit_last;
      take_index  = gd_index;
      take_raster = gd_raster;
      take_xs     = gd_xs;
      take_ys     = gd_ys;
      take_params = gd_unit_first ? gd_params : unit_params;
    end else begin
      take_first  = 1'b1;
      take_last   = pv_params.size == 2'd0;
      take_index  = 6'((7'd1 << {pv_params.size, 1'b0}) - 7'd1);
      take_raster = take_index;
      take_xs     = preview_edge;
      take_ys     = preview_edge;
      take_params = pv_params;
    end
  end

  // Fills start at least 16 cycles apart, which keeps every 16-cycle
  // window at 12 reads or fewer and leaves the write queue 4 free cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_id       <= 1'b0;
      spacing       <= 4'd15;
      busy          <= '0;
      age           <= '0;
      preload_valid <= 1'b0;
    end else begin
      if (accept) begin
        fill_id <= !fill_id;
      end

      if (start) begin
        spacing <= 4'd0;
      end else if (spacing != 4'd15) begin
        spacing <= spacing + 4'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (start && fill_id == 1'(b)) begin
          age[b] <= 4'd0;
        end else if (age[b] != 4'd15) begin
          age[b] <= age[b] + 4'd1;
        end

        if (accept && fill_id == 1'(b)) begin
          busy[b] <= 1'b1;
        end else if (free_valid && free_id == 1'(b)) begin
          busy[b] <= 1'b0;
        end
      end

      if (unit_abort) begin
        preload_valid <= 1'b0;
      end else if (preload) begin
        preload_valid <= 1'b1;
      end else if (accept || !bank_ok[preload_bank]) begin
        preload_valid <= 1'b0;
      end
    end
  end

  // Products are complete 14 cycles after the first read. A coefficient
  // reaches the table lookup 4 cycles after it is taken.
  for (genvar b = 0; b < 2; b++) begin : g_open
    assign buffer_open[b] = busy[b] && age[b] >= 4'd9;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      prev_xs <= gd_xs;
      prev_ys <= gd_ys;
    end

    if (preload) begin
      preload_slot <= pv_slot;
      preload_bank <= pv_params.bank;
    end
  end

  // Unit parameters. Registers without a reset get no reset term in their
  // gate enables, so they load in the same cycles as before, reset or not.
  logic unit_params_load;
  logic unit_params_clk;

  assign unit_params_load = accept && gd_unit_first;

  rdoq_clock_gate u_unit_params_gate (
    .clk         (clk),
    .enable      (unit_params_load),
    .test_enable (scan_en),
    .gated_clk   (unit_params_clk)
  );

  always_ff @(posedge unit_params_clk) begin
    unit_params <= gd_params;
  end

  // Group information, one gate per buffer
  for (genvar b = 0; b < 2; b++) begin : g_info_gate
    logic info_load;
    logic info_clk;

    assign info_load = (accept || preload) && fill_id == 1'(b);

    rdoq_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_load),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_unit_first[b] <= take_first;
      info_unit_last[b]  <= take_last;
      info_index[b]      <= take_index;
      info_raster[b]     <= take_raster;
      info_xs[b]         <= take_xs;
      info_ys[b]         <= take_ys;
      info_prev_right[b] <= !take_first && prev_xs == take_xs + 3'd1 && prev_ys == take_ys;
      info_prev_below[b] <= !take_first && prev_xs == take_xs && prev_ys == take_ys + 3'd1;
      info_params[b]     <= take_params;
    end
  end

  // ------------------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------------------

  // Word addresses of the group being taken
  logic       take_luma;
  logic [2:0] take_n;
  logic [1:0] take_set_base;
  logic [6:0] take_last_offset;
  logic [6:0] take_sig_first;
  logic [6:0] take_gt1_first;
  logic [6:0] take_gt2_context;

  always_comb begin
    take_luma     = take_params.comp == 2'd0;
    take_n        = {1'b0, take_params.size} + 3'd2;
    take_set_base = (take_luma && take_index != 6'd0) ? 2'd2 : 2'd0;
    if (take_luma) begin
      take_last_offset = 7'(3 * {4'd0, take_n - 3'd2} + {4'd0, (take_n - 3'd1) >> 2});
    end else begin
      take_last_offset = 7'd15;
    end
    if (take_params.size == 2'd0) begin
      take_sig_first = take_luma ? 7'd0 : 7'(CTX_SIG_CHROMA);
    end else if (take_luma) begin
      take_sig_first = ((take_xs != 3'd0 || take_ys != 3'd0) ? 7'd3 : 7'd0)
                     + (take_params.size == 2'd1 ? (take_params.scan == SCAN_DIAG ? 7'd9 : 7'd15)
                                                 : 7'd21);
    end else begin
      take_sig_first = 7'(CTX_SIG_CHROMA) + (take_params.size == 2'd1 ? 7'd9 : 7'd12);
    end
    take_gt1_first   = (take_luma ? 7'(CTX_GT1_LUMA) : 7'(CTX_GT1_CHROMA)) + {3'd0, take_set_base, 2'd0};
    take_gt2_context = (take_luma ? 7'(CTX_GT2_LUMA) : 7'(CTX_GT2_CHROMA)) + {5'd0, take_set_base};
  end

  function automatic logic [5:0] word_of(logic [2:0] kind, logic [2:0] index, logic luma,
                                         logic [6:0] last_offset, logic [6:0] sig_first,
                                         logic [6:0] gt1_first, logic [6:0] gt2_context);
    case (kind)
      KIND_LASTX: return 6'((7'(CTX_LASTX) + last_offset) >> 1) + 6'(index);
      KIND_LASTY: return 6'((7'(CTX_LASTY) + last_offset) >> 1) + 6'(index);
      KIND_SIG:   return 6'(sig_first >> 1) + 6'(index);
      KIND_DC:    return luma ? 6'd0 : 6'(CTX_SIG_CHROMA >> 1);
      KIND_GT1:   return 6'(gt1_first >> 1) + 6'(index);
      KIND_GT2:   return 6'(gt2_context >> 1);
      KIND_CSBF:  return luma ? 6'(CTX_CSBF_LUMA >> 1) : 6'(CTX_CSBF_CHROMA >> 1);
      default:    return 6'd0;
    endcase
  endfunction

  logic [STEPS-1:0][5:0]  take_program;
  logic [STEPS-1:0][11:0] take_list;

  always_comb begin
    take_program = read_program(take_first, take_params.size, take_luma, take_index == 6'd0);
    for (int i = 0; i < STEPS; i++) begin
      take_list[i] = {take_program[i],
                      word_of(take_program[i][5:3], take_program[i][2:0], take_luma,
                              take_last_offset, take_sig_first, take_gt1_first,
                              take_gt2_context)};
    end
  end

  // The first read of a fill is issued in the cycle the group is taken,
  // and the rest of the list shifts by one entry a cycle, so that the read
  // port is otherwise driven straight from flip-flops.
  localparam logic [3:0] LAST_STEP = 4'd12;

  logic                   active;
  logic [3:0]             step;
  logic                   fill_buffer;
  logic                   fill_release;
  logic [STEPS-1:0][11:0] read_list;
  logic [11:0]            step_entry;
  logic                   step_bank;
  logic [2:0]             step_kind;
  logic [2:0]             step_index;
  logic                   release_now;

  // A unit whose only group is preloaded releases its table when it
  // attaches, or at the end of the reads if they are still running.
  assign release_now = (active && step == LAST_STEP && fill_release)
                    || (attach && gd_unit_last && (!active || step == LAST_STEP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      step          <= 4'd0;
      release_valid <= 1'b0;
      read_list     <= '0;
    end else begin
      release_valid <= release_now;
      if (start) begin
        active    <= 1'b1;
        step      <= 4'd1;
        read_list <= {12'd0, take_list[STEPS-1:1]};
      end else if (active) begin
        if (step == LAST_STEP) begin
          active <= 1'b0;
        end
        step      <= step + 4'd1;
        read_list <= {12'd0, read_list[STEPS-1:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_buffer  <= fill_id;
      fill_release <= take_last && !preload;
    end else if (attach) begin
      fill_release <= gd_unit_last;
    end
  end

  // Group being filled
  logic [1:0] fill_size;
  logic [1:0] fill_scan;
  logic [15:0] fill_lambda;
  logic       fill_bank;
  logic       fill_luma;
  logic [2:0] fill_n;
  logic       last_odd;

  assign fill_size   = info_params[fill_buffer].size;
  assign fill_scan   = info_params[fill_buffer].scan;
  assign fill_lambda = info_params[fill_buffer].lambda;
  assign fill_bank   = info_params[fill_buffer].bank;
  assign fill_luma   = info_params[fill_buffer].comp == 2'd0;
  assign fill_n      = {1'b0, fill_size} + 3'd2;

  // Contexts 72 + offset and 90 + offset have the same parity
  assign last_odd = fill_luma ? fill_size == 2'd1 : 1'b1;

  assign step_entry = start ? take_list[0] : read_list[0];
  assign step_bank  = start ? take_params.bank : fill_bank;
  assign step_kind  = step_entry[11:9];
  assign step_index = step_entry[8:6];
  assign cr_en      = step_kind != KIND_NONE;
  assign cr_addr    = {step_bank, step_entry[5:0]};

  always_ff @(posedge clk) begin
    release_bank <= fill_bank;
  end

  // Step delayed to the data cycle and to the product cycle
  logic [2:0] data_kind;
  logic [2:0] data_index;
  logic [2:0] product_kind;
  logic [2:0] product_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_kind    <= KIND_NONE;
      product_kind <= KIND_NONE;
    end else begin
      data_kind    <= step_kind;
      product_kind <= data_kind;
    end
  end

  always_ff @(posedge clk) begin
    data_index    <= step_index;
    product_index <= data_index;
  end

  // ------------------------------------------------------------------------
  // Context products
  // ------------------------------------------------------------------------

  logic [3:0][19:0] ctx_product;

  for (genvar i = 0; i < 4; i++) begin : g_ctx_mul
    rdoq_core_mul #(.AW(16), .BW(16), .CW(1), .PW(32), .DROP(12)) u_mul (
      .clk (clk),
      .a   (fill_lambda),
      .b   (cr_data[16*i +: 16]),
      .c   (1'b0),
      .p   (ctx_product[i])
    );
  end

  // Table word of each step kind. A 4x4 unit keeps its upper significance
  // contexts in the words that hold the second gt1 set of larger units.
  logic [3:0] product_word;
  logic       product_write;

  always_comb begin
    product_write = 1'b1;
    case (product_kind)
      KIND_SIG: begin
        if (product_index >= 3'd3) begin
          product_word = 4'(product_index) + 4'd2;
        end else begin
          product_word = 4'(product_index);
        end
      end
      KIND_DC:   product_word = 4'd2;
      KIND_GT1:  product_word = 4'd3 + 4'(product_index);
      KIND_GT2:  product_word = 4'd7;
      KIND_CSBF: product_word = 4'd8;
      default: begin
        product_word  = 4'd0;
        product_write = 1'b0;
      end
    endcase
  end

  // Table entries, one gate per word of each buffer
  for (genvar b = 0; b < 2; b++) begin : g_ctx_table_buffer
    for (genvar w = 0; w < 9; w++) begin : g_ctx_table_gate
      logic ctx_table_load;
      logic ctx_table_clk;

      assign ctx_table_load = product_write && fill_buffer == 1'(b) && product_word == 4'(w);

      rdoq_clock_gate u_ctx_table_gate (
        .clk         (clk),
        .enable      (ctx_table_load),
        .test_enable (scan_en),
        .gated_clk   (ctx_table_clk)
      );

      always_ff @(posedge ctx_table_clk) begin
        for (int i = 0; i < 4; i++) begin
          ctx_table[b][w][i] <= ctx_product[i];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Last-position contexts of the unit
  // ------------------------------------------------------------------------

  logic [1:0][4:0][15:0] last_zero;
  logic [1:0][4:0][15:0] last_one;

  // Each read brings two consecutive contexts, in the low and high halves
  logic [4:0] last_low;
  logic [4:0] last_high;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      last_low[j]  = 3'(2 * data_index) == 3'(j) + {2'd0, last_odd};
      last_high[j] = 3'(2 * data_index) + 3'd1 == 3'(j) + {2'd0, last_odd};
    end
  end

  // One gate per context of each axis. The low and high halves never match
  // the same context, so the high half alone selects the data.
  for (genvar a = 0; a < 2; a++) begin : g_last_context_axis
    for (genvar j = 0; j < 5; j++) begin : g_last_context_gate
      logic last_context_load;
      logic last_context_clk;

      assign last_context_load = data_kind == (a == 1 ? KIND_LASTY : KIND_LASTX)
                              && (last_low[j] || last_high[j]);

      rdoq_clock_gate u_last_context_gate (
        .clk         (clk),
        .enable      (last_context_load),
        .test_enable (scan_en),
        .gated_clk   (last_context_clk)
      );

      always_ff @(posedge last_context_clk) begin
        last_zero[a][j] <= last_high[j] ? cr_data[32 +: 16] : cr_data[0 +: 16];
        last_one[a][j]  <= last_high[j] ? cr_data[48 +: 16] : cr_data[16 +: 16];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Last-position products, one per cycle on steps 4 to 11
  // ------------------------------------------------------------------------

  localparam logic [4:0][3:0] GROUP_LIMIT = {4'd9, 4'd7, 4'd5, 4'd3, 4'd0};

  function automatic logic [3:0] group_index(logic [4:0] value);
    if (value < 5'd4)  return 4'(value);
    if (value < 5'd6)  return 4'd4;
    if (value < 5'd8)  return 4'd5;
    if (value < 5'd12) return 4'd6;
    if (value < 5'd16) return 4'd7;
    if (value < 5'd24) return 4'd8;
    return 4'd9;
  endfunction

  logic        rate_step;
  logic [3:0]  rate_next;
  logic        next_axis;
  logic [1:0]  next_place;
  logic [2:0]  next_group;
  logic [3:0]  next_g;
  logic [3:0]  next_gmax;
  logic [1:0]  next_shift;
  logic [2:0]  next_block;
  logic        rate_axis;
  logic [1:0]  rate_place;
  logic [1:0]  rate_shift;
  logic [2:0]  rate_block;
  logic [2:0]  rate_rest;
  logic [1:0]  rate_suffix;
  logic        rate_zero_used;
  logic [20:0] rate_sum;
  logic [15:0] rate_one;
  logic [15:0] rate_zero;

  assign rate_step = active && step >= 4'd4 && step <= 4'd11;
  assign rate_next = step + 4'd1;
  assign next_axis  = rate_next[2] ^ 1'b1;
  assign next_place = rate_next[1:0];

  // Group terms of the next step, registered so that the sum below starts
  // from flip-flops
  always_comb begin
    // The vertical scan swaps the axes of the last position
    if ((fill_scan == SCAN_VER) ^ next_axis) begin
      next_group = info_ys[fill_buffer];
    end else begin
      next_group = info_xs[fill_buffer];
    end
    next_g    = group_index({next_group, next_place});
    next_gmax = GROUP_LIMIT[fill_n - 3'd1];
    if (fill_luma) begin
      next_shift = (fill_n == 3'd2) ? 2'd0 : 2'd1;
    end else begin
      next_shift = 2'(fill_n - 3'd2);
    end
    next_block = 3'(next_g >> next_shift);
    if (next_block > 3'd4) begin
      next_block = 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    rate_axis      <= next_axis;
    rate_place     <= next_place;
    rate_shift     <= next_shift;
    rate_block     <= next_block;
    rate_rest      <= 3'(next_g & ((4'd1 << next_shift) - 4'd1));
    rate_suffix    <= (next_g > 4'd3) ? 2'((next_g >> 1) - 4'd1) : 2'd0;
    rate_zero_used <= next_g < next_gmax;
  end

  always_comb begin
    rate_one  = last_one[rate_axis][rate_block];
    rate_zero = last_zero[rate_axis][rate_block];

    // Bypass suffix bits ride in the multiplier as 4096 per bit
    rate_sum = {7'd0, rate_suffix, 12'd0};
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < rate_block) begin
        rate_sum = rate_sum + (21'(last_one[rate_axis][j]) << rate_shift);
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (rate_rest[i]) begin
        rate_sum = rate_sum + (21'(rate_one) << i);
      end
    end
    if (rate_zero_used) begin
      rate_sum = rate_sum + 21'(rate_zero);
    end
  end

  logic [20:0] rate_q;
  logic        rate_valid_q;
  logic        rate_axis_q;
  logic [1:0]  rate_place_q;
  logic        last_valid;
  logic        last_axis;
  logic [1:0]  last_place;
  logic [23:0] last_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid_q <= 1'b0;
      last_valid   <= 1'b0;
    end else begin
      rate_valid_q <= rate_step;
      last_valid   <= rate_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rate_q       <= rate_sum;
    rate_axis_q  <= rate_axis;
    rate_place_q <= rate_place;
    last_axis    <= rate_axis_q;
    last_place   <= rate_place_q;
  end

  rdoq_core_mul #(.AW(16), .BW(21), .CW(1), .PW(36), .DROP(12)) u_last_mul (
    .clk (clk),
    .a   (fill_lambda),
    .b   (rate_q),
    .c   (1'b0),
    .p   (last_product)
  );

  // Table entries, one gate per place of each axis and buffer
  for (genvar b = 0; b < 2; b++) begin : g_last_table_buffer
    for (genvar a = 0; a < 2; a++) begin : g_last_table_axis
      for (genvar p = 0; p < 4; p++) begin : g_last_table_gate
        logic last_table_load;
        logic last_table_clk;

        assign last_table_load = last_valid && fill_buffer == 1'(b) && last_axis == 1'(a)
                              && last_place == 2'(p);

        rdoq_clock_gate u_last_table_gate (
          .clk         (clk),
          .enable      (last_table_load),
          .test_enable (scan_en),
          .gated_clk   (last_table_clk)
        );

        always_ff @(posedge last_table_clk) begin
          last_table[b][a][p] <= last_product;
        end
      end
    end
  end

endmodule
