// ==========================================================================
// rdoq_dispatch.sv: unit parser and lane dispatcher
// ==========================================================================

module rdoq_dispatch #(
  parameter  int LANES       = 3,
  parameter  int ORDER_DEPTH = 128,
  localparam int LANE_BITS   = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int FREE_BITS   = $clog2(ORDER_DEPTH) + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Coefficient beats
  input  logic                       coef_valid,
  output logic                       coef_ready,
  input  logic [127:0]               coef_data,
  input  logic                       coef_first,
  input  logic                       coef_last,
  input  logic                       coef_ctu,
  input  logic [1:0]                 coef_table,
  input  logic [1:0]                 coef_size,
  input  logic [1:0]                 coef_comp,
  input  logic [5:0]                 coef_qp,
  input  logic [15:0]                coef_lambda,
  input  logic [1:0]                 coef_scan,
  input  logic [7:0]                 coef_tag,

  // Word writes
  output logic [LANES-1:0]           dw_valid,
  input  logic [LANES-1:0]           dw_ready,
  output logic [127:0]               dw_data,
  output logic [6:0]                 dw_word,
  output logic                       dw_first,
  output logic                       dw_last,
  output rdoq_pkg::unit_params_t     dw_params,
  output logic [LANES-1:0]           dw_abort,

  // Lane status
  input  logic [LANES-1:0][8:0]      ls_free_words,
  input  logic [LANES-1:0]           ls_free_entry,
  input  logic [LANES-1:0][6:0]      ls_units,
  input  logic [LANES-1:0][11:0]     ls_queued,

  // Context loader
  output logic                       ctu_valid,
  output logic [1:0]                 ctu_number,
  output logic                       assign_valid,
  output logic [LANE_BITS-1:0]       assign_lane,
  output logic                       assign_bank,
  input  logic [LANES-1:0][3:0]      lane_tables,
  input  logic                       marker_ok,

  // Output order
  output logic                       ord_valid,
  output logic [LANE_BITS-1:0]       ord_lane,
  input  logic [FREE_BITS-1:0]       ord_free,

  // Counters
  input  logic                       counters_clear,
  output logic [31:0]                units_in,
  output logic [31:0]                beats_dropped,
  output logic [31:0]                ctus
);

  // Three word pairs hold the two pairs left over by a 32x32 unit plus the
  // pair of the next odd row beat, so one beat per cycle never stalls.
  localparam int         DEPTH  = 3;

  // The loader updates marker_ok in the cycle after ctu_valid, so a marker
  // waits two cycles after the one before it. Units need no wait, because
  // the lane choice looks up the tables by the CTU number kept here.
  localparam logic [2:0] SETTLE = 3'd2;

  // Queue entry: two words of one unit, or a cancel mark for the unit
  typedef struct packed {
    logic [255:0]           data;
    logic [6:0]             word;
    logic                   first;
    logic                   last;
    logic                   cancel;
    logic [LANE_BITS-1:0]   lane;
    rdoq_pkg::unit_params_t params;
  } entry_t;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic                   synced;
  logic                   in_unit;
  logic [2:0]             settle;
  logic [6:0]             beat_index;
  logic                   beat_final;
  logic                   unit_pushed;
  logic [LANE_BITS-1:0]   unit_lane;
  rdoq_pkg::unit_params_t unit_params;
  logic                   ctu_bank;
  logic [3:0][127:0]      even_row;

  logic                   beat_marker;
  logic                   beat_start;
  rdoq_pkg::unit_params_t beat_params;

  assign beat_marker = coef_first && coef_ctu && coef_last;
  assign beat_start  = coef_first && !coef_ctu && !coef_last && synced;

  // Sideband clamps
  always_comb begin
    beat_params.size   = coef_size;
    beat_params.comp   = (coef_comp == 2'd3) ? 2'd2 : coef_comp;
    beat_params.qp     = (coef_qp > 6'd51) ? 6'd51 : coef_qp;
    beat_params.lambda = coef_lambda;
    beat_params.scan   = (coef_scan == 2'd3) ? rdoq_pkg::SCAN_DIAG : coef_scan;
    beat_params.tag    = coef_tag;
    beat_params.bank   = ctu_bank;
  end

  // Row parity, column chunk and first word of the beat
  logic       odd_row;
  logic [1:0] chunk;
  logic [6:0] pair_word;

  always_comb begin
    case (unit_params.size)
      2'd1: begin
        odd_row   = beat_index[0];
        chunk     = 2'd0;
        pair_word = {4'd0, beat_index[2], 1'b0, beat_index[1]};
      end
      2'd2: begin
        odd_row   = beat_index[1];
        chunk     = {1'b0, beat_index[0]};
        pair_word = {2'd0, beat_index[4:3], beat_index[0], 1'b0, beat_index[2]};
      end
      2'd3: begin
        odd_row   = beat_index[2];
        chunk     = beat_index[1:0];
        pair_word = {beat_index[6:4], beat_index[1:0], 1'b0, beat_index[3]};
      end
      default: begin
        odd_row   = 1'b1;
        chunk     = 2'd0;
        pair_word = 7'd0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Lane choice
  // --------------------------------------------------------------------------

  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_chosen;
  logic                 shown_valid;
  logic [LANE_BITS-1:0] shown_lane;
  logic [1:0]           shown_size;
  logic                 admit;

  rdoq_dispatch_choice #(
    .LANES (LANES)
  ) choice (
    .clk            (clk),
    .rst_n          (rst_n),
    .ls_free_words  (ls_free_words),
    .ls_free_entry  (ls_free_entry),
    .ls_units       (ls_units),
    .ls_queued      (ls_queued),
    .lane_tables    (lane_tables),
    .ctu            (ctu_number),
    .size           (coef_size),
    .found          (lane_found),
    .lane           (lane_chosen),
    .book_valid     (admit),
    .book_lane      (lane_chosen),
    .book_size      (coef_size),
    .shown_valid    (shown_valid),
    .shown_lane     (shown_lane),
    .shown_size     (shown_size)
  );

  // --------------------------------------------------------------------------
  // Order queue room
  // --------------------------------------------------------------------------

  // Every admitted unit may take an entry of the order queue, so admission
  // waits until the free entries exceed the units admitted and not yet sent
  // to it. One more entry covers the admission in the cycle that the room
  // is sampled.
  logic [FREE_BITS-1:0] units_open;
  logic                 order_room;
  logic                 cancel_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units_open <= '0;
      order_room <= 1'b0;
    end else begin
      units_open <= units_open + FREE_BITS'(admit) - FREE_BITS'(ord_valid) - FREE_BITS'(cancel_pop);
      order_room <= {1'b0, ord_free} > {1'b0, units_open} + (FREE_BITS + 1)'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  logic [1:0] count;
  logic       room;
  logic       out_busy;
  logic       drained;
  logic       settled;
  logic       take;
  logic       fire;
  logic       marker_take;
  logic       cut;
  logic       fail;
  logic       finish;
  logic       step;
  logic       stray;
  logic       beat_words;

  assign room       = count != 2'(DEPTH);
  assign drained    = count == 2'd0 && !out_busy;
  assign settled    = settle == 3'd0;
  assign beat_words = unit_params.size == 2'd0 || odd_row;

  // A first beat inside a unit is held for one cycle while the cancel entry
  // is queued, then taken as the start of the next unit or marker.
  always_comb begin
    take = 1'b0;
    if (in_unit) begin
      if (coef_first) begin
        take = 1'b0;
      end else if (coef_last != beat_final || beat_words) begin
        take = room;
      end else begin
        take = 1'b1;
      end
    end else if (beat_marker) begin
      // The loader counts a unit at its commit, because a unit dropped
      // before its last word never gets a release from its lane. A marker
      // waits until every word is written, so that no unit of the old CTU
      // is still uncounted when the loader sees the new one.
      take = settled && drained && marker_ok;
    end else if (beat_start) begin
      take = order_room && lane_found;
    end else begin
      take = 1'b1;
    end
  end

  assign coef_ready = take;
  assign fire       = coef_valid && take;

  always_comb begin
    marker_take = fire && !in_unit && beat_marker;
    admit       = fire && !in_unit && beat_start;
    stray       = fire && !in_unit && !beat_marker && !beat_start;
    cut         = coef_valid && in_unit && coef_first && room;
    fail        = fire && in_unit && coef_last != beat_final;
    finish      = fire && in_unit && coef_last && beat_final;
    step        = fire && in_unit && !coef_last && !beat_final;
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced      <= 1'b0;
      in_unit     <= 1'b0;
      settle      <= 3'd0;
      ctu_bank    <= 1'b0;
      beat_index  <= 7'd0;
      beat_final  <= 1'b0;
      unit_pushed <= 1'b0;
    end else begin
      if (marker_take) begin
        synced      <= 1'b1;
        settle      <= SETTLE;
        ctu_bank    <= coef_table[0];
      end else if (!settled) begin
        settle <= settle - 3'd1;
      end

      // A malformed marker leaves the CTU unknown, so beats are dropped up
      // to the next well-formed marker.
      if (stray && coef_ctu) begin
        synced <= 1'b0;
      end

      if (admit) begin
        in_unit     <= 1'b1;
        beat_index  <= 7'd1;
        beat_final  <= coef_size == 2'd0;
        unit_pushed <= 1'b0;
      end else if (step) begin
        beat_index  <= beat_index + 7'd1;
        unit_pushed <= unit_pushed || beat_words;
        case (unit_params.size)
          2'd1:    beat_final <= beat_index == 7'd6;
          2'd2:    beat_final <= beat_index == 7'd30;
          default: beat_final <= beat_index == 7'd126;
        endcase
      end else if (cut || fail || finish) begin
        in_unit <= 1'b0;
      end
    end
  end

  // Unit parameters
  logic unit_load;
  logic unit_clk;

  assign unit_load = admit;

  rdoq_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_load),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    unit_params <= beat_params;
    unit_lane   <= lane_chosen;
  end

  // Even rows wait here for the odd row below them. The first beat of a
  // 4x4 unit waits in the same place for the second. Admission and a step
  // never meet, because one is taken outside a unit and the other inside.
  logic [3:0] even_row_load;
  logic [3:0] even_row_clk;

  for (genvar c = 0; c < 4; c++) begin : g_even_row_gate
    assign even_row_load[c] = admit && c == 0 || step && !beat_words && chunk == 2'(c);

    rdoq_clock_gate u_even_row_gate (
      .clk         (clk),
      .enable      (even_row_load[c]),
      .test_enable (scan_en),
      .gated_clk   (even_row_clk[c])
    );

    always_ff @(posedge even_row_clk[c]) begin
      even_row[c] <= coef_data;
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  entry_t [DEPTH-1:0] slot;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic         push;
  logic         pop;
  logic         half;
  entry_t       entry;
  entry_t       head;
  logic [127:0] even_word;

  assign even_word = even_row[chunk];

  always_comb begin
    push = cut || fail || (finish || step) && beat_words;

    entry.cancel = cut || fail;
    entry.lane   = unit_lane;
    entry.params = unit_params;
    entry.word   = pair_word;
    entry.first  = !unit_pushed;
    entry.last   = finish;
    if (unit_params.size == 2'd0) begin
      entry.data = {coef_data, even_word};
    end else begin
      entry.data = {coef_data[127:64], even_word[127:64], coef_data[63:0], even_word[63:0]};
    end
  end

  // Queue slots
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0] slot_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot_gate
    assign slot_load[k] = push && write_ptr == 2'(k);

    rdoq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot[k] <= entry;
    end
  end

  // --------------------------------------------------------------------------
  // Word writes
  // --------------------------------------------------------------------------

  logic                 out_fire;
  logic                 out_free;
  logic                 started;
  logic                 take_word;
  logic                 bypass;
  logic                 head_done;
  logic [LANE_BITS-1:0] dw_lane;
  logic [LANES-1:0]     head_select;
  logic [LANES-1:0]     entry_select;
  logic [6:0]           high_word;

  assign head       = slot[read_ptr];
  assign out_busy   = |dw_valid;
  assign out_fire   = |(dw_valid & dw_ready);
  assign out_free   = !out_busy || out_fire;
  assign pop        = count != 2'd0 && out_free;
  assign cancel_pop = pop && head.cancel;
  assign take_word  = pop && !head.cancel;
  assign head_done  = cancel_pop || take_word && half;

  // The low word of a pair goes straight to the output when nothing is
  // queued ahead of it, which saves a cycle after the last beat.
  assign bypass     = push && !entry.cancel && count == 2'd0 && out_free;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_select[i]  = head.lane == LANE_BITS'(i);
      entry_select[i] = entry.lane == LANE_BITS'(i);
    end
    high_word = head.word | ((head.params.size == 2'd0) ? 7'd1 : 7'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 2'd0;
      half      <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (head_done) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      if (bypass) begin
        half <= 1'b1;
      end else if (take_word) begin
        half <= !half;
      end
      count <= count + 2'(push) - 2'(head_done);
    end
  end

  // A cancel entry leaves the output empty for a cycle, so the abort pulse
  // never meets a word transfer. Without a word written there is nothing
  // for the lane to drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_valid <= '0;
      dw_abort <= '0;
      started  <= 1'b0;
    end else begin
      dw_abort <= '0;
      if (out_free) begin
        dw_valid <= '0;
      end
      if (cancel_pop) begin
        if (started) begin
          dw_abort <= head_select;
        end
        started <= 1'b0;
      end else if (take_word) begin
        dw_valid <= head_select;
        started  <= !(half && head.last);
      end else if (bypass) begin
        dw_valid <= entry_select;
        started  <= 1'b1;
      end
    end
  end

  // Output word
  logic dw_load;
  logic dw_clk;

  assign dw_load = take_word || bypass;

  rdoq_clock_gate u_dw_gate (
    .clk         (clk),
    .enable      (dw_load),
    .test_enable (scan_en),
    .gated_clk   (dw_clk)
  );

  always_ff @(posedge dw_clk) begin
    if (take_word) begin
      dw_data   <= half ? head.data[255:128] : head.data[127:0];
      dw_word   <= half ? high_word : head.word;
      dw_first  <= !half && head.first;
      dw_last   <= half && head.last;
      dw_params <= head.params;
      dw_lane   <= head.lane;
    end else begin
      dw_data   <= entry.data[127:0];
      dw_word   <= entry.word;
      dw_first  <= entry.first;
      dw_last   <= 1'b0;
      dw_params <= entry.params;
      dw_lane   <= entry.lane;
    end
  end

  // Bookings end when the lane status shows the unit, or when a unit is
  // dropped before any word was written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= out_fire && dw_first || cancel_pop && !started;
    end
  end

  always_ff @(posedge clk) begin
    if (out_fire && dw_first) begin
      shown_lane <= dw_lane;
      shown_size <= dw_params.size;
    end else begin
      shown_lane <= head.lane;
      shown_size <= head.params.size;
    end
  end

  // --------------------------------------------------------------------------
  // Commit, markers and counters
  // --------------------------------------------------------------------------

  logic       commit;
  logic [7:0] drop_count;

  assign commit = out_fire && dw_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_valid     <= 1'b0;
      ctu_number    <= 2'd0;
      assign_valid  <= 1'b0;
      assign_lane   <= '0;
      assign_bank   <= 1'b0;
      ord_valid     <= 1'b0;
      ord_lane      <= '0;
      drop_count    <= 8'd0;
      units_in      <= 32'd0;
      beats_dropped <= 32'd0;
      ctus          <= 32'd0;
    end else begin
      ctu_valid    <= marker_take;
      assign_valid <= commit;
      ord_valid    <= commit;
      if (marker_take) begin
        ctu_number <= coef_table;
      end
      if (commit) begin
        assign_lane <= dw_lane;
        assign_bank <= dw_params.bank;
        ord_lane    <= dw_lane;
      end

      if (stray) begin
        drop_count <= 8'd1;
      end else if (fail) begin
        drop_count <= {1'b0, beat_index} + 8'd1;
      end else if (cut) begin
        drop_count <= {1'b0, beat_index};
      end else begin
        drop_count <= 8'd0;
      end

      if (counters_clear) begin
        beats_dropped <= 32'd0;
        units_in      <= 32'd0;
        ctus          <= 32'd0;
      end else begin
        beats_dropped <= beats_dropped + {24'd0, drop_count};
        units_in      <= units_in + {31'd0, finish};
        ctus          <= ctus + {31'd0, marker_take};
      end
    end
  end

endmodule
