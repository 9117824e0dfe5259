// ==========================================================================
// rdoq_buffer_scan.sv: group descriptors and reverse-scan coefficient feed
// ==========================================================================

module rdoq_buffer_scan
  import rdoq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Queued units
  input  logic [6:0]         commit_pointer,
  output logic [5:0]         scan_slot,
  input  logic [1:0]         scan_size,
  input  unit_params_t [1:0] entry_params,
  input  logic [6:0]         recent_slot,
  input  unit_params_t       recent_params,
  input  logic [6:0]         reserve_pointer,
  output logic               preview_valid,
  input  logic [1:0]         bank_ready,
  input  logic [1:0]         bank_writing,
  input  logic               flight_full,
  output logic               unit_start,
  output logic [1:0]         start_size,
  output logic [1:0]         start_scan,

  // Coefficient SRAM reads
  output logic               group_read_request,
  output logic [7:0]         group_read_address,
  input  logic               group_read_grant,
  output logic               params_read_request,
  output logic [7:0]         params_read_address,
  input  logic               params_read_grant,
  input  logic [127:0]       read_data,

  // Group descriptors
  output logic               gd_valid,
  input  logic               gd_ready,
  output logic               gd_unit_first,
  output logic               gd_unit_last,
  output logic [5:0]         gd_index,
  output logic [5:0]         gd_raster,
  output logic [2:0]         gd_xs,
  output logic [2:0]         gd_ys,
  output unit_params_t       gd_params,
  output logic [6:0]         gd_slot,

  // Coefficients
  output logic               cf_valid,
  input  logic               cf_ready,
  output logic [15:0]        cf_coef,
  output logic [3:0]         cf_pos,
  output logic [1:0]         cf_xp,
  output logic [1:0]         cf_yp,
  output logic               coef_taken
);

  // ==========================================================================
  // Scan helpers
  // ==========================================================================

  function automatic logic [7:0] unit_words(input logic [1:0] size);
    return 8'd2 << {size, 1'b0};
  endfunction

  function automatic logic [7:0] unit_span(input logic [1:0] size);
    return unit_words(size) + {7'd0, size != 2'd3};
  endfunction

  // Group before (x, y) in the scan of a square of 1 << size groups,
  // returned as {x, y}.
  function automatic logic [5:0] scan_previous(input logic [1:0] scan,
                                               input logic [1:0] size,
                                               input logic [2:0] x,
                                               input logic [2:0] y);
    logic [2:0] edge_index;
    logic [3:0] diagonal;
    logic [2:0] overhang;
    edge_index = 3'((4'd1 << size) - 4'd1);
    diagonal   = {1'b0, x} + {1'b0, y} - 4'd1;
    overhang   = 3'(diagonal - {1'b0, edge_index});
    case (scan)
      SCAN_HOR: begin
        if (x != 3'd0) begin
          return {x - 3'd1, y};
        end
        return {edge_index, y - 3'd1};
      end
      SCAN_VER: begin
        if (y != 3'd0) begin
          return {x, y - 3'd1};
        end
        return {x - 3'd1, edge_index};
      end
      default: begin
        if (x != 3'd0 && y != edge_index) begin
          return {x - 3'd1, y + 3'd1};
        end
        if (diagonal <= {1'b0, edge_index}) begin
          return {diagonal[2:0], 3'd0};
        end
        return {edge_index, overhang};
      end
    endcase
  endfunction

  // Place of scan position p inside a group, returned as {yp, xp}, which
  // is also the coefficient index in the group's two words.
  function automatic logic [3:0] position_place(input logic [1:0] scan,
                                                input logic [3:0] position);
    case (scan)
      SCAN_HOR: return position;
      SCAN_VER: return {position[1:0], position[3:2]};
      default: begin
        case (position)
          4'd0:    return 4'h0;
          4'd1:    return 4'h4;
          4'd2:    return 4'h1;
          4'd3:    return 4'h8;
          4'd4:    return 4'h5;
          4'd5:    return 4'h2;
          4'd6:    return 4'hc;
          4'd7:    return 4'h9;
          4'd8:    return 4'h6;
          4'd9:    return 4'h3;
          4'd10:   return 4'hd;
          4'd11:   return 4'ha;
          4'd12:   return 4'h7;
          4'd13:   return 4'he;
          4'd14:   return 4'hb;
          default: return 4'hf;
        endcase
      end
    endcase
  endfunction

  // ==========================================================================
  // Unit parameters
  // ==========================================================================

  logic [6:0]   seq_pointer;
  logic [7:0]   seq_base;
  logic         seq_entry;
  logic         unit_valid;
  logic         size_known;
  logic         params_wait;
  unit_params_t unit_params;
  logic [7:0]   unit_base;
  logic [6:0]   unit_slot;
  logic         fetch_enable;
  logic         fetch_entry;
  logic         fetch_recent;
  logic         seq_advance;
  logic [7:0]   seq_span;

  assign scan_slot           = seq_pointer[5:0];
  assign fetch_enable        = !unit_valid && !params_wait && size_known
                            && seq_pointer != commit_pointer;
  assign fetch_entry         = fetch_enable && scan_size == 2'd3;
  assign fetch_recent        = fetch_enable && scan_size != 2'd3 && seq_pointer == recent_slot;
  assign params_read_request = fetch_enable && scan_size != 2'd3 && seq_pointer != recent_slot;
  assign params_read_address = seq_base + unit_words(scan_size);
  assign seq_advance         = fetch_entry || fetch_recent || params_read_grant;
  assign seq_span            = unit_span(scan_size);

  // The newest reserved unit is next in line and nothing is walked ahead of
  // it, so its first group is the next descriptor.
  assign preview_valid = seq_pointer == recent_slot && reserve_pointer == recent_slot + 7'd1
                      && !unit_valid && !params_wait;

  // ==========================================================================
  // Group walk
  // ==========================================================================

  logic       started;
  logic [5:0] group_index;
  logic [2:0] group_x;
  logic [2:0] group_y;
  logic [5:0] walk_index;
  logic [2:0] walk_x;
  logic [2:0] walk_y;
  logic [2:0] walk_edge;
  logic [5:0] walk_raster;
  logic [5:0] walk_previous;
  logic [1:0] outstanding;
  logic       start_allowed;
  logic       emit;
  logic       group_done;
  logic [1:0] unit_size;
  logic [1:0] unit_scan;

  assign unit_size = unit_params.size;
  assign unit_scan = unit_params.scan;
  assign walk_edge = 3'((4'd1 << unit_size) - 4'd1);

  // The first group of a unit is the last one in scan order, which is the
  // bottom-right group for every scan.
  always_comb begin
    if (started) begin
      walk_index = group_index;
      walk_x     = group_x;
      walk_y     = group_y;
    end else begin
      walk_index = 6'((7'd1 << {unit_size, 1'b0}) - 7'd1);
      walk_x     = walk_edge;
      walk_y     = walk_edge;
    end
  end

  always_comb begin
    case (unit_size)
      2'd0:    walk_raster = 6'd0;
      2'd1:    walk_raster = {4'd0, walk_y[0], walk_x[0]};
      2'd2:    walk_raster = {2'd0, walk_y[1:0], walk_x[1:0]};
      default: walk_raster = {walk_y, walk_x};
    endcase
  end

  assign walk_previous = scan_previous(unit_scan, unit_size, walk_x, walk_y);

  assign start_allowed = started
                      || (bank_ready[unit_params.bank]
                          && !bank_writing[unit_params.bank]
                          && !flight_full);
  assign emit = unit_valid
             && start_allowed
             && (!gd_valid || gd_ready)
             && outstanding != 2'd3;

  assign unit_start = emit && !started;
  assign start_size = unit_size;
  assign start_scan = unit_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_known  <= 1'b0;
      unit_valid  <= 1'b0;
      params_wait <= 1'b0;
      started     <= 1'b0;
      outstanding <= '0;
      gd_valid    <= 1'b0;
    end else begin
      size_known  <= !seq_advance;
      params_wait <= params_read_grant;

      if (fetch_entry || fetch_recent || params_wait) begin
        unit_valid <= 1'b1;
      end else if (emit && walk_index == 6'd0) begin
        unit_valid <= 1'b0;
      end

      if (emit) begin
        started <= walk_index != 6'd0;
      end

      outstanding <= outstanding + {1'b0, emit} - {1'b0, group_done};

      if (emit) begin
        gd_valid <= 1'b1;
      end else if (gd_ready) begin
        gd_valid <= 1'b0;
      end
    end
  end

  // Sequence pointers
  logic seq_load;
  logic seq_clk;

  assign seq_load = !rst_n || seq_advance;

  rdoq_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_load),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  always_ff @(posedge seq_clk) begin
    if (!rst_n) begin
      seq_pointer <= '0;
      seq_base    <= '0;
      seq_entry   <= 1'b0;
    end else begin
      seq_pointer <= seq_pointer + 7'd1;
      seq_base    <= seq_base + seq_span;
      seq_entry   <= seq_entry ^ (scan_size == 2'd3);
    end
  end

  // Unit place. Registers without a reset take no reset term, so they hold
  // exactly as before.
  logic unit_place_load;
  logic unit_place_clk;

  assign unit_place_load = seq_advance;

  rdoq_clock_gate u_unit_place_gate (
    .clk         (clk),
    .enable      (unit_place_load),
    .test_enable (scan_en),
    .gated_clk   (unit_place_clk)
  );

  always_ff @(posedge unit_place_clk) begin
    unit_base <= seq_base;
    unit_slot <= seq_pointer;
  end

  // Unit parameters
  logic unit_params_load;
  logic unit_params_clk;

  assign unit_params_load = fetch_entry || fetch_recent || params_wait;

  rdoq_clock_gate u_unit_params_gate (
    .clk         (clk),
    .enable      (unit_params_load),
    .test_enable (scan_en),
    .gated_clk   (unit_params_clk)
  );

  always_ff @(posedge unit_params_clk) begin
    if (fetch_entry) begin
      unit_params <= entry_params[seq_entry];
    end else if (fetch_recent) begin
      unit_params <= recent_params;
    end else begin
      unit_params <= read_data[$bits(unit_params_t)-1:0];
    end
  end

  // Descriptor and walk position
  logic descriptor_load;
  logic descriptor_clk;

  assign descriptor_load = emit;

  rdoq_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_load),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    group_index   <= walk_index - 6'd1;
    group_x       <= walk_previous[5:3];
    group_y       <= walk_previous[2:0];
    gd_unit_first <= !started;
    gd_unit_last  <= walk_index == 6'd0;
    gd_index      <= walk_index;
    gd_raster     <= walk_raster;
    gd_xs         <= walk_x;
    gd_ys         <= walk_y;
    gd_params     <= unit_params;
    gd_slot       <= unit_slot;
  end

  // ==========================================================================
  // Read queue
  // ==========================================================================

  // At most three groups are emitted ahead of the feed, so three entries
  // never overflow.
  logic [7:0] queue_address [3];
  logic [1:0] queue_scan [3];
  logic [1:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, emit} - {1'b0, queue_pop};

      if (emit) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end

      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  // The three entries share one gate, as an entry holds only 10 bits.
  logic queue_load;
  logic queue_clk;

  assign queue_load = emit && queue_tail != 2'd3;

  rdoq_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < 3; index++) begin
      if (queue_tail == 2'(index)) begin
        queue_address[index] <= unit_base + {1'b0, walk_raster, 1'b0};
        queue_scan[index]    <= unit_scan;
      end
    end
  end

  // ==========================================================================
  // Group buffers
  // ==========================================================================

  // Half 1 is read first and the feed starts as soon as it lands. Every scan
  // reaches half 0 on its third position at the earliest, which is after
  // the second read has landed.

  logic [1:0][255:0] buffer_data;
  logic [1:0]   buffer_scan [2];
  logic [1:0]   buffer_full;
  logic         fill_select;
  logic         fill_second;
  logic         capture_valid;
  logic         capture_select;
  logic         capture_half;
  logic         feed_select;
  logic [3:0]   feed_position;
  logic         feed_load;
  logic [3:0]   feed_place;

  assign group_read_request = queue_count != 2'd0 && !buffer_full[fill_select];
  assign group_read_address = queue_address[queue_head] + {7'd0, !fill_second};
  assign queue_pop          = group_read_grant && fill_second;

  assign feed_load  = buffer_full[feed_select] && (!cf_valid || cf_ready);
  assign feed_place = position_place(buffer_scan[feed_select], feed_position);
  assign group_done = feed_load && feed_position == 4'd0;
  assign coef_taken = cf_valid && cf_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full   <= '0;
      fill_select   <= 1'b0;
      fill_second   <= 1'b0;
      capture_valid <= 1'b0;
      feed_select   <= 1'b0;
      feed_position <= 4'd15;
      cf_valid      <= 1'b0;
    end else begin
      capture_valid <= group_read_grant;

      if (group_read_grant) begin
        fill_second <= !fill_second;
      end

      if (group_read_grant && fill_second) begin
        fill_select <= !fill_select;
      end

      for (int index = 0; index < 2; index++) begin
        if (capture_valid && capture_half && capture_select == index[0]) begin
          buffer_full[index] <= 1'b1;
        end else if (group_done && feed_select == index[0]) begin
          buffer_full[index] <= 1'b0;
        end
      end

      if (feed_load) begin
        feed_position <= feed_position - 4'd1;
      end

      if (group_done) begin
        feed_select <= !feed_select;
      end

      if (feed_load) begin
        cf_valid <= 1'b1;
      end else if (cf_ready) begin
        cf_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_read_grant) begin
      capture_select <= fill_select;
      capture_half   <= !fill_second;
    end

    if (group_read_grant && !fill_second) begin
      buffer_scan[fill_select] <= queue_scan[queue_head];
    end

    if (feed_load) begin
      cf_coef <= buffer_data[feed_select][{feed_place, 4'd0} +: 16];
      cf_pos  <= feed_position;
      cf_xp   <= feed_place[1:0];
      cf_yp   <= feed_place[3:2];
    end
  end

  // Buffer halves
  for (genvar select = 0; select < 2; select++) begin : g_buffer_gate
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic half_load;
      logic half_clk;

      assign half_load = capture_valid && capture_select == 1'(select) && capture_half == 1'(half);

      rdoq_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (half_load),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        buffer_data[select][128*half +: 128] <= read_data;
      end
    end
  end

endmodule
