// ==========================================================================
// rdoq_ctx_load.sv: context-table loader, table store and bank states
// ==========================================================================

module rdoq_ctx_load #(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Context stream
  input  logic                       ctx_valid,
  output logic                       ctx_ready,
  input  logic [63:0]                ctx_data,
  input  logic                       ctx_first,
  input  logic                       ctx_last,
  input  logic [1:0]                 ctx_table,

  // Dispatcher
  input  logic                       ctu_valid,
  input  logic [1:0]                 ctu_number,
  input  logic                       assign_valid,
  input  logic [$clog2(LANES)-1:0]   assign_lane,
  input  logic                       assign_bank,
  output logic [LANES-1:0][3:0]      lane_tables,
  output logic                       marker_ok,

  // Lanes
  input  logic [LANES-1:0]           release_valid,
  input  logic [LANES-1:0]           release_bank,
  output logic [LANES-1:0][1:0]      bank_ready,
  output logic [LANES-1:0]           cw_valid,
  input  logic [LANES-1:0]           cw_ready,
  output logic [6:0]                 cw_addr,
  output logic [63:0]                cw_data,

  // Status
  input  logic                       counters_clear,
  output logic [31:0]                loads_dropped
);

  localparam int COUNT_BITS = 8;

  // Words 56 to 63 hold only unused contexts, so the store keeps words 0 to
  // 55 and a lane written from it keeps its old contents above them. The
  // count must be even, because odd words are kept inverted.
  localparam int         STORE_WORDS = 56;
  localparam logic [5:0] STORE_LAST  = 6'(STORE_WORDS - 1);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // Bank states, per lane and bank. A bank holds only tables of its own
  // parity, so bank_high keeps just the upper bit of the table number.
  logic [LANES-1:0][1:0]                  bank_valid;
  logic [LANES-1:0][1:0]                  bank_current;
  logic [LANES-1:0][1:0]                  bank_loading;
  logic [LANES-1:0][1:0]                  bank_high;
  logic [LANES-1:0][1:0][COUNT_BITS-1:0]  unit_count;

  // Dispatcher and loader positions
  logic                                   ctu_known;
  logic [1:0]                             ctu_current;
  logic                                   load_known;
  logic [1:0]                             load_latest;

  // Load in progress
  logic                                   load_active;
  logic [5:0]                             word_index;
  logic [1:0]                             load_table;
  logic [LANES-1:0]                       load_lanes;

  // Lanes still owed the stored table, and lanes being written from it
  logic [LANES-1:0]                       lane_owed;
  logic [LANES-1:0]                       lane_copying;
  logic [LANES-1:0][5:0]                  copy_last;
  logic [5:0]                             store_head;

  // Word register toward the write queues
  logic [LANES-1:0]                       word_pending;
  logic [LANES-1:0]                       word_last;

  // ------------------------------------------------------------------------
  // Overwrite rule
  // ------------------------------------------------------------------------

  // A bank marked stale gets no new units, so once its units are done it
  // may be overwritten whatever its number.
  logic [LANES-1:0][1:0]                  overwrite_ok;
  logic [LANES-1:0]                       start_lanes;
  logic                                   start_bank;
  logic                                   table_ahead;
  logic                                   store_busy;
  logic                                   start_ok;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        overwrite_ok[lane][bank] = !bank_valid[lane][bank]
                                || (unit_count[lane][bank] == '0
                                    && (!bank_current[lane][bank]
                                        || (ctu_known
                                            && {bank_high[lane][bank], bank[0]} != ctu_current)));
      end
    end
  end

  assign start_bank = ctx_table[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      start_lanes[lane] = overwrite_ok[lane][start_bank];
    end
  end

  // A table two ahead of the dispatcher goes into the current table's bank.
  // It is held back until the next marker, because taking it would end the
  // currency of the current table in every lane that holds it while units of
  // that CTU may still be waiting for a lane.
  assign table_ahead = ctu_known && ctx_table == ctu_current + 2'd2;

  // A load is taken once every lane owed the previous table has had it
  // from the store or has been let off. Lanes that are busy at the first
  // beat get the new table from the store later.
  assign store_busy = |lane_owed || |lane_copying;

  // Before the first marker after reset a load goes only into banks that hold
  // no table, so that the loader is never more than one table ahead of the
  // dispatcher and the marker rule below stays unambiguous.
  assign start_ok   = !table_ahead && !store_busy && (ctu_known || &start_lanes);

  // ------------------------------------------------------------------------
  // Stream control
  // ------------------------------------------------------------------------

  logic                                   word_drain;
  logic                                   beat_taken;
  logic                                   load_cut;
  logic                                   load_start;
  logic                                   stray_beat;
  logic                                   load_beat;
  logic                                   word_end;
  logic                                   word_good;
  logic                                   load_complete;
  logic                                   load_broken;
  logic                                   load_abort;
  logic                                   word_forward;
  logic [6:0]                             drop_amount;

  // The word register can take a new word when every lane still owed the
  // current one takes it in this cycle
  assign word_drain = ~|(word_pending & ~cw_ready);

  // A first beat inside a load ends the load and is looked at again as the
  // start of the next one, so it is not taken here
  always_comb begin
    if (load_active) begin
      ctx_ready = word_drain && !ctx_first;
    end else begin
      ctx_ready = !ctx_first || ctx_last || (start_ok && word_drain);
    end
  end

  assign beat_taken    = ctx_valid && ctx_ready;
  assign load_cut      = ctx_valid && load_active && ctx_first;
  assign load_start    = beat_taken && !load_active && ctx_first && !ctx_last;
  assign stray_beat    = beat_taken && !load_active && (!ctx_first || ctx_last);
  assign load_beat     = beat_taken && load_active;
  assign word_end      = word_index == 6'd63;
  assign word_good     = load_beat && ctx_last == word_end;
  assign load_complete = load_beat && ctx_last && word_end;
  assign load_broken   = load_beat && ctx_last != word_end;
  assign load_abort    = load_cut || load_broken;
  assign word_forward  = load_start || word_good;

  always_comb begin
    drop_amount = '0;
    if (stray_beat) begin
      drop_amount = 7'd1;
    end else if (load_cut) begin
      drop_amount = {1'b0, word_index};
    end else if (load_broken) begin
      drop_amount = {1'b0, word_index} + 7'd1;
    end
  end

  // Load sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      word_index  <= '0;
      load_table  <= '0;
      load_lanes  <= '0;
      load_known  <= 1'b0;
      load_latest <= '0;
    end else begin
      if (load_start) begin
        load_active <= 1'b1;
        word_index  <= 6'd1;
        load_table  <= ctx_table;
        load_lanes  <= start_lanes;
      end else if (load_abort || load_complete) begin
        load_active <= 1'b0;
      end else if (word_good) begin
        word_index  <= word_index + 6'd1;
      end

      if (load_complete) begin
        load_known  <= 1'b1;
        load_latest <= load_table;
      end
    end
  end

  // Dropped beats, added a cycle late to keep the adder off the ready path
  logic [6:0] drop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending  <= '0;
      loads_dropped <= '0;
    end else begin
      drop_pending  <= drop_amount;
      if (counters_clear) begin
        loads_dropped <= '0;
      end else begin
        loads_dropped <= loads_dropped + {25'd0, drop_pending};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Table store
  // ------------------------------------------------------------------------

  // The store shifts by one word for every word taken from the stream or
  // copied out, and a copied word goes round to the tail. It needs no
  // address decode and no read multiplexer. After a complete load its head
  // holds word 0.
  logic [LANES-1:0] copy_join;
  logic [LANES-1:0] copy_end;
  logic             copy_issue;
  logic             store_fill;
  logic             store_shift;
  logic [5:0]       head_next;
  logic             store_clk;
  logic [63:0]      store_word [STORE_WORDS];

  assign copy_issue  = !load_active && |lane_copying && word_drain;
  assign store_fill  = word_forward && (load_start || word_index <= STORE_LAST);
  assign store_shift = store_fill || copy_issue;
  assign head_next   = (store_head == STORE_LAST) ? 6'd0 : store_head + 6'd1;

  rdoq_clock_gate store_gate (
    .clk         (clk),
    .enable      (store_shift || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Odd words are kept inverted, so that each flip-flop drives the next
  // from its inverting output with no inverter between them.
  always_ff @(posedge store_clk) begin
    for (int word = 0; word < STORE_WORDS - 1; word++) begin
      store_word[word] <= ~store_word[word + 1];
    end
    store_word[STORE_WORDS - 1] <= store_fill ? ~ctx_data : ~store_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_head <= '0;
    end else if (load_complete) begin
      store_head <= '0;
    end else if (copy_issue) begin
      store_head <= head_next;
    end
  end

  // A lane owed the table starts its copy once its bank may be overwritten,
  // at whatever word the head holds, and ends at the word before it. It is
  // let off when the dispatcher has passed the table's CTU, because no unit
  // will ask for the table any more.
  logic             store_passed;
  logic [5:0]       join_word;

  assign store_passed = ctu_known && ctu_current == load_table + 2'd1;
  assign join_word    = copy_issue ? head_next : store_head;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      copy_join[lane] = lane_owed[lane] && !load_active && overwrite_ok[lane][load_table[0]];
      copy_end[lane]  = copy_issue && lane_copying[lane] && store_head == copy_last[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_owed    <= '0;
      lane_copying <= '0;
    end else begin
      if (load_start) begin
        lane_owed <= ~start_lanes;
      end else if (load_abort || store_passed) begin
        lane_owed <= '0;
      end else begin
        lane_owed <= lane_owed & ~copy_join;
      end
      lane_copying <= (lane_copying & ~copy_end) | copy_join;
    end
  end

  // Copy ends, one gate for all lanes
  logic copy_last_load;
  logic copy_last_clk;

  assign copy_last_load = |copy_join;

  rdoq_clock_gate u_copy_last_gate (
    .clk         (clk),
    .enable      (copy_last_load),
    .test_enable (scan_en),
    .gated_clk   (copy_last_clk)
  );

  always_ff @(posedge copy_last_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (copy_join[lane]) begin
        copy_last[lane] <= (join_word == 6'd0) ? STORE_LAST : join_word - 6'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Word register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= '0;
      word_last    <= '0;
    end else if (word_forward) begin
      word_pending <= load_start ? start_lanes : load_lanes;
      word_last    <= load_complete ? load_lanes : '0;
    end else if (copy_issue) begin
      word_pending <= lane_copying;
      word_last    <= copy_end;
    end else begin
      word_pending <= word_pending & ~cw_ready;
    end
  end

  // Address and data. word_last loads with them but has a reset and only
  // three bits, so it stays on clk with word_pending.
  logic cw_load;
  logic cw_clk;

  assign cw_load = word_forward || copy_issue;

  rdoq_clock_gate u_cw_gate (
    .clk         (clk),
    .enable      (cw_load),
    .test_enable (scan_en),
    .gated_clk   (cw_clk)
  );

  always_ff @(posedge cw_clk) begin
    if (word_forward) begin
      cw_addr <= load_start ? {start_bank, 6'd0} : {load_table[0], word_index};
      cw_data <= ctx_data;
    end else begin
      cw_addr <= {load_table[0], store_head};
      cw_data <= store_word[0];
    end
  end

  assign cw_valid = word_pending;

  // ------------------------------------------------------------------------
  // Bank states
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid   <= '0;
      bank_current <= '0;
      bank_loading <= '0;
      bank_high    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        // Last word handed to the lane
        if (word_last[lane] && word_pending[lane] && cw_ready[lane]) begin
          bank_loading[lane][cw_addr[6]] <= 1'b0;
        end

        if (load_start && start_lanes[lane]) begin
          bank_valid[lane][start_bank]   <= 1'b1;
          bank_current[lane][start_bank] <= 1'b1;
          bank_loading[lane][start_bank] <= 1'b1;
          bank_high[lane][start_bank]    <= ctx_table[1];
        end

        // A lane let off the copy keeps a table four CTUs old under the
        // number of a coming one, so the bank is marked stale
        if (store_passed && lane_owed[lane]) begin
          bank_current[lane][load_table[0]] <= 1'b0;
        end

        if (copy_join[lane]) begin
          bank_valid[lane][load_table[0]]   <= 1'b1;
          bank_current[lane][load_table[0]] <= 1'b1;
          bank_loading[lane][load_table[0]] <= 1'b1;
          bank_high[lane][load_table[0]]    <= load_table[1];
        end

        // Part of the table is already written, so the bank holds nothing
        if (load_abort && load_lanes[lane]) begin
          bank_valid[lane][load_table[0]]   <= 1'b0;
          bank_current[lane][load_table[0]] <= 1'b0;
          bank_loading[lane][load_table[0]] <= 1'b0;
        end
      end
    end
  end

  // Unfinished units
  logic [LANES-1:0][1:0]                  count_up;
  logic [LANES-1:0][1:0]                  count_down;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        count_up[lane][bank]   = assign_valid
                              && assign_lane == lane[$clog2(LANES)-1:0]
                              && assign_bank == bank[0];
        count_down[lane][bank] = release_valid[lane] && release_bank[lane] == bank[0];
      end
    end
  end

  // One gate for the two banks of a lane
  logic [LANES-1:0] unit_count_load;
  logic [LANES-1:0] unit_count_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_unit_count_gate
    assign unit_count_load[lane] = !rst_n || count_up[lane] != count_down[lane];

    rdoq_clock_gate u_unit_count_gate (
      .clk         (clk),
      .enable      (unit_count_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (unit_count_clk[lane])
    );

    always_ff @(posedge unit_count_clk[lane]) begin
      if (!rst_n) begin
        unit_count[lane] <= '0;
      end else begin
        for (int bank = 0; bank < 2; bank++) begin
          if (count_up[lane][bank] && !count_down[lane][bank]) begin
            unit_count[lane][bank] <= unit_count[lane][bank] + 1'b1;
          end else if (count_down[lane][bank] && !count_up[lane][bank]) begin
            unit_count[lane][bank] <= unit_count[lane][bank] - 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Dispatcher side
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_known   <= 1'b0;
      ctu_current <= '0;
    end else if (ctu_valid) begin
      ctu_known   <= 1'b1;
      ctu_current <= ctu_number;
    end
  end

  // Tables held as current, by lane and table number
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int number = 0; number < 4; number++) begin
        lane_tables[lane][number] = bank_valid[lane][number % 2]
                                 && bank_current[lane][number % 2]
                                 && bank_high[lane][number % 2] == 1'(number / 2);
      end
    end
  end

  // The first marker after reset is always taken. A later one is taken only
  // when the loader is level with the dispatcher or one table ahead, so that
  // the dispatcher never runs more than one CTU ahead of the loaded tables.
  logic [1:0] marker_lead;

  assign marker_lead = ctu_current - load_latest;
  assign marker_ok   = !ctu_known
                    || (load_known && (marker_lead == 2'd0 || marker_lead == 2'd3));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ready[lane][bank] = bank_valid[lane][bank] && !bank_loading[lane][bank];
      end
    end
  end

endmodule
