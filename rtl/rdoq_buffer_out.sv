// ==========================================================================
// rdoq_buffer_out.sv: level and cost output of finished units
// ==========================================================================

module rdoq_buffer_out
  import rdoq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Finished units
  input  logic [6:0]      record_pointer,
  output logic [5:0]      out_slot,
  input  logic [1:0]      out_size,
  input  logic [1:0][71:0] entry_record,
  input  logic            record_take,
  input  logic [71:0]     record_word,

  // Final levels of group 0 of the unit whose record is next
  input  logic            early_valid,
  input  logic [255:0]    early_levels,
  input  logic [7:0]      early_tag,

  // Coefficient SRAM reads
  output logic            read_request,
  output logic [7:0]      read_address,
  input  logic            read_grant,
  input  logic [127:0]    read_data,

  // Level beats
  output logic            lo_valid,
  input  logic            lo_ready,
  output logic [127:0]    lo_data,
  output logic            lo_first,
  output logic            lo_last,
  output logic [7:0]      lo_tag,

  // Cost beat
  output logic            lc_valid,
  input  logic            lc_ready,
  output logic [63:0]     lc_data,

  // Ring release
  output logic            free_valid,
  output logic [1:0]      free_size
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [7:0] unit_words(input logic [1:0] size);
    return 8'd2 << {size, 1'b0};
  endfunction

  function automatic logic [7:0] unit_span(input logic [1:0] size);
    return unit_words(size) + {7'd0, size != 2'd3};
  endfunction

  // Diagonal scan index of each group by raster index, for 4x4 and 8x8
  // groups. The 2x2 diagonal order equals the vertical one.
  localparam logic [3:0] DIAGONAL_INDEX_4 [16] = '{
    4'd0, 4'd2, 4'd5, 4'd9, 4'd1, 4'd4, 4'd8, 4'd12,
    4'd3, 4'd7, 4'd11, 4'd14, 4'd6, 4'd10, 4'd13, 4'd15
  };
  localparam logic [5:0] DIAGONAL_INDEX_8 [64] = '{
    6'd0, 6'd2, 6'd5, 6'd9, 6'd14, 6'd20, 6'd27, 6'd35,
    6'd1, 6'd4, 6'd8, 6'd13, 6'd19, 6'd26, 6'd34, 6'd42,
    6'd3, 6'd7, 6'd12, 6'd18, 6'd25, 6'd33, 6'd41, 6'd48,
    6'd6, 6'd11, 6'd17, 6'd24, 6'd32, 6'd40, 6'd47, 6'd53,
    6'd10, 6'd16, 6'd23, 6'd31, 6'd39, 6'd46, 6'd52, 6'd57,
    6'd15, 6'd22, 6'd30, 6'd38, 6'd45, 6'd51, 6'd56, 6'd60,
    6'd21, 6'd29, 6'd37, 6'd44, 6'd50, 6'd55, 6'd59, 6'd62,
    6'd28, 6'd36, 6'd43, 6'd49, 6'd54, 6'd58, 6'd61, 6'd63
  };

  // Scan index of the group with raster index g in a square of 1 << size
  // groups
  function automatic logic [5:0] group_scan_index(input logic [1:0] scan,
                                                  input logic [1:0] size,
                                                  input logic [5:0] group);
    logic [5:0] transposed;
    case (size)
      2'd0:    transposed = 6'd0;
      2'd1:    transposed = {4'd0, group[0], group[1]};
      2'd2:    transposed = {2'd0, group[1:0], group[3:2]};
      default: transposed = {group[2:0], group[5:3]};
    endcase
    case (scan)
      SCAN_HOR: return group;
      SCAN_VER: return transposed;
      default: begin
        case (size)
          2'd2:    return {2'd0, DIAGONAL_INDEX_4[group[3:0]]};
          2'd3:    return DIAGONAL_INDEX_8[group];
          default: return transposed;
        endcase
      end
    endcase
  endfunction

  // ==========================================================================
  // Record fetch
  // ==========================================================================

  logic [6:0]  out_pointer;
  logic [7:0]  out_base;
  logic        out_entry;
  logic        unit_valid;
  logic        unit_fetch;
  logic        unit_exit;
  logic        size_known;
  logic        fetch_idle;
  logic        fetch_enable;
  logic        fetch_entry;
  logic        fetch_bypass;
  logic        unit_load;
  logic        record_read;
  logic        out_advance;
  logic [7:0]  out_span;
  logic [71:0] record;

  logic [7:0]  unit_base;
  logic [1:0]  unit_size;
  logic [1:0]  unit_scan;
  logic [5:0]  unit_last_group;
  logic        unit_coded;
  logic [7:0]  unit_tag;
  logic [63:0] unit_cost;
  logic        cost_moved;
  logic        words_issued;
  logic [6:0]  word;
  logic        word_zero;
  logic [6:0]  word_final;

  logic [2:0]  free_count;

  // Group 0 of a unit is words 0 and 1. When the reader waits for the unit
  // with an empty FIFO, the cost unit's copy of them goes straight to the
  // FIFO and the read of the unit starts at word 2.
  logic        early_take;
  logic        early_done;
  logic        early_loaded;
  logic        early_zero;

  // The unit size is looked up a cycle after the pointer moves. A reader
  // waiting for the record being written takes it straight from the cost
  // unit.
  assign out_slot     = out_pointer[5:0];
  assign fetch_idle   = (!unit_valid || unit_exit) && !unit_fetch && size_known;
  assign fetch_enable = fetch_idle && out_pointer != record_pointer;
  assign fetch_bypass = fetch_idle && out_pointer == record_pointer && record_take;
  assign fetch_entry  = fetch_enable && out_size == 2'd3;
  assign record_read  = fetch_enable && out_size != 2'd3;
  assign out_advance  = fetch_entry || fetch_bypass || (record_read && read_grant);
  assign unit_load    = fetch_entry || fetch_bypass || unit_fetch;
  assign out_span     = unit_span(out_size);

  always_comb begin
    if (unit_fetch) begin
      record = read_data[71:0];
    end else if (fetch_bypass) begin
      record = record_word;
    end else begin
      record = entry_record[out_entry];
    end
  end

  // ==========================================================================
  // Level words
  // ==========================================================================

  logic       beat_pending;
  logic       beat_credit;
  logic       beat_read;
  logic       beat_issue;
  logic [6:0] word_next;
  logic       zero_next;

  logic [1:0] fifo_count;
  logic       pipe_valid;

  assign word_final   = 7'(unit_words(unit_size) - 8'd1);
  assign beat_pending = unit_valid && !words_issued;
  assign beat_credit  = {1'b0, fifo_count} + {2'd0, pipe_valid} < 3'd3;
  assign beat_read    = beat_pending && beat_credit && !word_zero;
  assign beat_issue   = beat_pending && beat_credit && (word_zero || read_grant);

  assign read_request = record_read || beat_read;
  assign read_address = record_read ? out_base + unit_words(out_size)
                                    : unit_base + {1'b0, word};

  // Words of groups after the last group are sent as zeros without a read.
  // The flag for the next word is looked up a cycle ahead to keep the scan
  // index off the SRAM request path.
  assign word_next = word + 7'd1;
  assign zero_next = !unit_coded
                  || group_scan_index(unit_scan, unit_size, word_next[6:1]) > unit_last_group;

  assign unit_exit = unit_valid && words_issued && cost_moved && free_count != 3'd4;

  assign early_loaded = early_done || early_take;
  assign early_zero   = !record[58] || group_scan_index(record[71:70], out_size, 6'd1) > record[69:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_done <= 1'b0;
    end else if (unit_load) begin
      early_done <= 1'b0;
    end else if (early_take) begin
      early_done <= 1'b1;
    end
  end

  // Output pointers
  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = !rst_n || out_advance;

  rdoq_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      out_pointer <= '0;
      out_base    <= '0;
      out_entry   <= 1'b0;
    end else begin
      out_pointer <= out_pointer + 7'd1;
      out_base    <= out_base + out_span;
      out_entry   <= out_entry ^ (out_size == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_known   <= 1'b0;
      unit_valid   <= 1'b0;
      unit_fetch   <= 1'b0;
      cost_moved   <= 1'b0;
      words_issued <= 1'b0;
    end else begin
      size_known <= !out_advance;
      unit_fetch <= record_read && read_grant;

      if (unit_load) begin
        unit_valid   <= 1'b1;
        cost_moved   <= 1'b0;
        words_issued <= early_loaded && out_size == 2'd0;
      end else begin
        if (unit_exit) begin
          unit_valid <= 1'b0;
        end

        if (unit_valid && !cost_moved && (!lc_valid || lc_ready)) begin
          cost_moved <= 1'b1;
        end

        if (beat_issue && word == word_final) begin
          words_issued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_advance) begin
      unit_base <= out_base;
      unit_size <= out_size;
    end

    if (unit_load) begin
      word      <= early_loaded ? 7'd2 : 7'd0;
      word_zero <= early_loaded ? early_zero : !record[58];
    end else if (beat_issue) begin
      word      <= word_next;
      word_zero <= zero_next;
    end
  end

  // Unit record. Registers without a reset take no reset term, so they hold
  // exactly as before.
  logic unit_record_load;
  logic unit_record_clk;

  assign unit_record_load = unit_load;

  rdoq_clock_gate u_unit_record_gate (
    .clk         (clk),
    .enable      (unit_record_load),
    .test_enable (scan_en),
    .gated_clk   (unit_record_clk)
  );

  always_ff @(posedge unit_record_clk) begin
    unit_cost       <= record[63:0];
    unit_tag        <= record[47:40];
    unit_coded      <= record[58];
    unit_last_group <= record[69:64];
    unit_scan       <= record[71:70];
  end

  // ==========================================================================
  // Level FIFO
  // ==========================================================================

  // Read data lands one cycle after the request, so the credit counts the
  // beat in flight and the FIFO keeps three entries for one beat a cycle.
  logic         pipe_zero;
  logic         pipe_first;
  logic         pipe_last;
  logic [7:0]   pipe_tag;
  logic [2:0][127:0] fifo_data;
  logic [2:0]        fifo_first;
  logic [2:0]        fifo_last;
  logic [2:0][7:0]   fifo_tag;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic         fifo_pop;

  assign early_take = early_valid && fetch_idle && out_pointer == record_pointer && !early_done
                   && fifo_count == 2'd0 && !pipe_valid;

  assign fifo_pop = lo_valid && lo_ready;
  assign lo_valid = fifo_count != 2'd0;
  assign lo_data  = fifo_data[fifo_head];
  assign lo_first = fifo_first[fifo_head];
  assign lo_last  = fifo_last[fifo_head];
  assign lo_tag   = fifo_tag[fifo_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      fifo_count <= '0;
      fifo_head  <= '0;
      fifo_tail  <= '0;
    end else begin
      pipe_valid <= beat_issue;

      // An early pair fills entries 0 and 1 of the empty FIFO
      if (early_take) begin
        fifo_count <= 2'd2;
        fifo_head  <= 2'd0;
        fifo_tail  <= 2'd2;
      end else begin
        fifo_count <= fifo_count + {1'b0, pipe_valid} - {1'b0, fifo_pop};

        if (pipe_valid) begin
          fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
        end

        if (fifo_pop) begin
          fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
        end
      end
    end
  end

  // The read in flight is written to the FIFO in the next cycle
  always_ff @(posedge clk) begin
    pipe_zero  <= word_zero;
    pipe_first <= word == 7'd0;
    pipe_last  <= word == word_final;
    pipe_tag   <= unit_tag;
  end

  // FIFO entries. An early pair and a read in flight never coincide.
  for (genvar entry = 0; entry < 3; entry++) begin : g_fifo_gate
    logic entry_load;
    logic entry_clk;

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry < 2) begin : g_early
      assign entry_load = early_take || pipe_valid && fifo_tail == 2'(entry);

      always_ff @(posedge entry_clk) begin
        if (early_take) begin
          fifo_data[entry]  <= early_levels[128*entry +: 128];
          fifo_first[entry] <= entry == 0;
          fifo_last[entry]  <= entry == 1 && out_size == 2'd0;
          fifo_tag[entry]   <= early_tag;
        end else begin
          fifo_data[entry]  <= pipe_zero ? 128'd0 : read_data;
          fifo_first[entry] <= pipe_first;
          fifo_last[entry]  <= pipe_last;
          fifo_tag[entry]   <= pipe_tag;
        end
      end
    end else begin : g_read
      assign entry_load = pipe_valid && fifo_tail == 2'(entry);

      always_ff @(posedge entry_clk) begin
        fifo_data[entry]  <= pipe_zero ? 128'd0 : read_data;
        fifo_first[entry] <= pipe_first;
        fifo_last[entry]  <= pipe_last;
        fifo_tag[entry]   <= pipe_tag;
      end
    end
  end

  // ==========================================================================
  // Cost beat
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_valid <= 1'b0;
    end else if (unit_valid && !cost_moved && (!lc_valid || lc_ready)) begin
      lc_valid <= 1'b1;
    end else if (lc_ready) begin
      lc_valid <= 1'b0;
    end
  end

  logic cost_load;
  logic cost_clk;

  assign cost_load = unit_valid && !cost_moved && (!lc_valid || lc_ready);

  rdoq_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (cost_load),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    lc_data <= unit_cost;
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // A unit leaves the reader before both of its streams are done. Its size
  // waits here until the last level beat and the cost beat are taken.
  logic [1:0] free_queue [4];
  logic [1:0] free_head;
  logic [1:0] free_tail;
  logic [2:0] level_done;
  logic [2:0] cost_done;

  assign free_valid = free_count != 3'd0 && level_done != 3'd0 && cost_done != 3'd0;
  assign free_size  = free_queue[free_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
      free_head  <= '0;
      free_tail  <= '0;
      level_done <= '0;
      cost_done  <= '0;
    end else begin
      free_count <= free_count + {2'd0, unit_exit} - {2'd0, free_valid};
      level_done <= level_done + {2'd0, fifo_pop && lo_last} - {2'd0, free_valid};
      cost_done  <= cost_done + {2'd0, lc_valid && lc_ready} - {2'd0, free_valid};

      if (unit_exit) begin
        free_tail <= free_tail + 2'd1;
      end

      if (free_valid) begin
        free_head <= free_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_exit) begin
      free_queue[free_tail] <= unit_size;
    end
  end

endmodule
