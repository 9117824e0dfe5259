// ==========================================================================
// rdoq_buffer_alloc.sv: ring space, unit table and word writes
// ==========================================================================

module rdoq_buffer_alloc
  import rdoq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Word writes from the dispatcher
  input  logic               dw_valid,
  output logic               dw_ready,
  input  logic [127:0]       dw_data,
  input  logic [6:0]         dw_word,
  input  logic               dw_first,
  input  logic               dw_last,
  input  unit_params_t       dw_params,
  input  logic               dw_abort,

  // Status
  output logic [8:0]         ls_free_words,
  output logic               ls_free_entry,
  output logic [6:0]         ls_units,
  output logic [11:0]        ls_queued,

  // Progress of the other walkers
  input  logic               coef_taken,
  input  logic               free_valid,
  input  logic [1:0]         free_size,

  // Unit table
  output logic [6:0]         commit_pointer,
  input  logic [5:0]         scan_slot,
  output logic [1:0]         scan_size,
  input  logic [5:0]         out_slot,
  output logic [1:0]         out_size,
  output unit_params_t [1:0] entry_params,
  output logic [6:0]         recent_slot,
  output unit_params_t       recent_params,
  output logic [6:0]         reserve_pointer,
  output logic               unit_abort,

  // Coefficient SRAM write request
  output logic               write_request,
  output logic [7:0]         write_address,
  output logic [127:0]       write_data,
  input  logic               write_grant
);

  // ==========================================================================
  // Unit sizes
  // ==========================================================================

  localparam logic [6:0] SLOTS = 7'd64;

  function automatic logic [7:0] unit_words(input logic [1:0] size);
    return 8'd2 << {size, 1'b0};
  endfunction

  // A 32x32 unit keeps its record in a flip-flop entry, every other unit
  // in the ring word after its level words.
  function automatic logic [7:0] unit_span(input logic [1:0] size);
    return unit_words(size) + {7'd0, size != 2'd3};
  endfunction

  function automatic logic [11:0] unit_coefficients(input logic [1:0] size);
    return 12'd16 << {size, 1'b0};
  endfunction

  // ==========================================================================
  // Reservation and release
  // ==========================================================================

  logic [8:0]  free_words;
  logic [6:0]  units;
  logic [1:0]  entries;
  logic [6:0]  tail_slot;
  logic [7:0]  tail_base;
  logic        tail_entry;
  logic        open_valid;
  logic [7:0]  open_base;
  logic [1:0]  open_size;
  logic [11:0] queued;

  logic        word_take;
  logic        reserve;
  logic        abort;
  logic [1:0]  reserve_size;
  logic [7:0]  reserve_span;
  logic [7:0]  abort_span;
  logic [7:0]  release_span;

  logic [8:0]  free_words_next;
  logic [6:0]  units_next;
  logic [1:0]  entries_next;
  logic [11:0] queued_next;

  assign word_take    = dw_valid && dw_ready;
  assign reserve      = word_take && dw_first;
  assign abort        = dw_abort && open_valid;
  assign reserve_size = dw_params.size;
  assign reserve_span = unit_span(reserve_size);
  assign abort_span   = unit_span(open_size);
  assign release_span = unit_span(free_size);

  always_comb begin
    free_words_next = free_words;
    units_next      = units;
    entries_next    = entries;
    queued_next     = queued;

    if (reserve) begin
      free_words_next = free_words_next - {1'b0, reserve_span};
      units_next      = units_next + 7'd1;
      entries_next    = entries_next + {1'b0, reserve_size == 2'd3};
      queued_next     = queued_next + unit_coefficients(reserve_size);
    end

    if (abort) begin
      free_words_next = free_words_next + {1'b0, abort_span};
      units_next      = units_next - 7'd1;
      entries_next    = entries_next - {1'b0, open_size == 2'd3};
      queued_next     = queued_next - unit_coefficients(open_size);
    end

    if (free_valid) begin
      free_words_next = free_words_next + {1'b0, release_span};
      units_next      = units_next - 7'd1;
      entries_next    = entries_next - {1'b0, free_size == 2'd3};
    end

    if (coef_taken) begin
      queued_next = queued_next - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_words    <= 9'd256;
      units         <= '0;
      entries       <= '0;
      queued        <= '0;
      tail_entry    <= 1'b0;
      open_valid    <= 1'b0;
    end else begin
      free_words <= free_words_next;
      units      <= units_next;
      entries    <= entries_next;
      queued     <= queued_next;

      if (reserve && reserve_size == 2'd3) begin
        tail_entry <= !tail_entry;
      end else if (abort && open_size == 2'd3) begin
        tail_entry <= !tail_entry;
      end

      if (reserve) begin
        open_valid <= !dw_last;
      end else if (abort || (word_take && dw_last)) begin
        open_valid <= 1'b0;
      end
    end
  end

  assign ls_free_words = free_words;
  assign ls_free_entry = entries != 2'd2;
  assign ls_units      = units;

  // The dispatcher counts units against the table, so a reservation never
  // finds it full.
  always_ff @(posedge clk) begin
    if (rst_n && reserve) begin
      assert (units < SLOTS);
    end
  end

  // Ring tail
  logic tail_load;
  logic tail_clk;

  assign tail_load = !rst_n || reserve || abort;

  rdoq_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail_slot <= '0;
      tail_base <= '0;
    end else if (reserve) begin
      tail_slot <= tail_slot + 7'd1;
      tail_base <= tail_base + reserve_span;
    end else begin
      tail_slot <= tail_slot - 7'd1;
      tail_base <= tail_base - abort_span;
    end
  end

  assign ls_queued       = queued;
  assign reserve_pointer = tail_slot;
  assign unit_abort      = abort;

  // ==========================================================================
  // Unit table and 32x32 parameter entries
  // ==========================================================================

  logic [63:0][1:0] slot_size;

  // Slot sizes, in blocks of eight slots. Registers without a reset take no
  // reset term, so they hold exactly as before.
  for (genvar block = 0; block < 8; block++) begin : g_slot_gate
    logic block_load;
    logic block_clk;

    assign block_load = reserve && tail_slot[5:3] == 3'(block);

    rdoq_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (block_load),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (tail_slot[2:0] == 3'(slot)) begin
          slot_size[8*block + slot] <= reserve_size;
        end
      end
    end
  end

  // 32x32 parameter entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_gate
    logic entry_load;
    logic entry_clk;

    assign entry_load = reserve && reserve_size == 2'd3 && tail_entry == 1'(entry);

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_params[entry] <= dw_params;
    end
  end

  // Sizes are read a cycle late. A slot is written at least two cycles
  // before its unit can be committed, so no walker sees a stale size.
  always_ff @(posedge clk) begin
    scan_size <= slot_size[scan_slot];
    out_size  <= slot_size[out_slot];
  end

  // ==========================================================================
  // Parameter word
  // ==========================================================================

  // The parameters of a unit other than 32x32 wait in its record word until
  // the scan starts. They are written ahead of any word of the unit, so a
  // committed unit always finds them in the ring. The latest unit's copy
  // stays here as well, which spares the read when the lane is idle.
  logic         params_pending;
  logic [7:0]   params_address;
  unit_params_t params_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      params_pending <= 1'b0;
      recent_slot    <= '0;
    end else begin
      if (reserve && reserve_size != 2'd3) begin
        params_pending <= 1'b1;
      end else if (abort || write_grant) begin
        params_pending <= 1'b0;
      end

      if (reserve) begin
        recent_slot <= tail_slot;
      end
    end
  end

  // Open unit and parameter word
  logic reserve_load;
  logic reserve_clk;

  assign reserve_load = reserve;

  rdoq_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (reserve_load),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  always_ff @(posedge reserve_clk) begin
    open_base      <= tail_base;
    open_size      <= reserve_size;
    params_address <= tail_base + unit_words(reserve_size);
    params_value   <= dw_params;
  end

  assign recent_params = params_value;

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  // An abort drops the open unit's words that are still queued. Written
  // late, they could land on the parameter word of the unit that takes
  // the space next, because that word does not queue behind them.
  logic [1:0][7:0]   fifo_address;
  logic [1:0][127:0] fifo_data;
  logic [1:0]        fifo_last;
  logic [1:0]   fifo_open;
  logic [1:0]   fifo_count;
  logic         fifo_head;
  logic         fifo_tail;
  logic         fifo_pop;
  logic [1:0]   fifo_drop;
  logic [1:0]   fifo_count_next;
  logic [7:0]   word_address;

  assign fifo_tail = fifo_head ^ fifo_count[0];
  assign fifo_pop  = write_grant && !params_pending;

  always_comb begin
    fifo_drop = 2'd0;
    if (abort) begin
      if (fifo_count == 2'd2 && !fifo_pop) begin
        fifo_drop = {1'b0, fifo_open[fifo_head]} + {1'b0, fifo_open[!fifo_head]};
      end else if (fifo_count == 2'd2) begin
        fifo_drop = {1'b0, fifo_open[!fifo_head]};
      end else if (fifo_count == 2'd1 && !fifo_pop) begin
        fifo_drop = {1'b0, fifo_open[fifo_head]};
      end
    end
  end

  assign fifo_count_next = fifo_count + {1'b0, word_take} - {1'b0, fifo_pop} - fifo_drop;
  assign word_address    = (dw_first ? tail_base : open_base) + {1'b0, dw_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count     <= '0;
      fifo_head      <= 1'b0;
      fifo_open      <= '0;
      dw_ready       <= 1'b0;
      commit_pointer <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      dw_ready   <= fifo_count_next != 2'd2;

      if (word_take && dw_last) begin
        fifo_open <= '0;
      end else if (word_take) begin
        fifo_open[fifo_tail] <= 1'b1;
      end

      if (fifo_pop) begin
        fifo_head <= !fifo_head;
      end

      // The unit is queued once its last word is in the ring.
      if (fifo_pop && fifo_last[fifo_head]) begin
        commit_pointer <= commit_pointer + 7'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo_gate
    logic entry_load;
    logic entry_clk;

    assign entry_load = word_take && fifo_tail == 1'(entry);

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_address[entry] <= word_address;
      fifo_data[entry]    <= dw_data;
      fifo_last[entry]    <= dw_last;
    end
  end

  assign write_request = params_pending || fifo_count != 2'd0;
  assign write_address = params_pending ? params_address : fifo_address[fifo_head];
  assign write_data    = params_pending ? 128'(params_value) : fifo_data[fifo_head];

endmodule
