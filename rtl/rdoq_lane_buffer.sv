// ==========================================================================
// rdoq_lane_buffer.sv: lane coefficient ring and SRAM ports
// ==========================================================================

module rdoq_lane_buffer
  import rdoq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Word writes from the dispatcher
  input  logic          dw_valid,
  output logic          dw_ready,
  input  logic [127:0]  dw_data,
  input  logic [6:0]    dw_word,
  input  logic          dw_first,
  input  logic          dw_last,
  input  unit_params_t  dw_params,
  input  logic          dw_abort,
  output logic [8:0]    ls_free_words,
  output logic          ls_free_entry,
  output logic [6:0]    ls_units,
  output logic [11:0]   ls_queued,

  // Context tables
  input  logic [1:0]    bank_ready,
  input  logic          cw_valid,
  output logic          cw_ready,
  input  logic [6:0]    cw_addr,
  input  logic [63:0]   cw_data,
  input  logic          core_release_valid,
  input  logic          core_release_bank,
  output logic          release_valid,
  output logic          release_bank,

  // Core
  output logic          gd_valid,
  input  logic          gd_ready,
  output logic          gd_unit_first,
  output logic          gd_unit_last,
  output logic [5:0]    gd_index,
  output logic [5:0]    gd_raster,
  output logic [2:0]    gd_xs,
  output logic [2:0]    gd_ys,
  output unit_params_t  gd_params,
  output logic [6:0]    gd_slot,
  output logic          pv_valid,
  output unit_params_t  pv_params,
  output logic [6:0]    pv_slot,
  output logic          unit_abort,
  output logic [1:0]    bank_ok,
  output logic          cf_valid,
  input  logic          cf_ready,
  output logic [15:0]   cf_coef,
  output logic [3:0]    cf_pos,
  output logic [1:0]    cf_xp,
  output logic [1:0]    cf_yp,
  input  logic          cr_en,
  input  logic [6:0]    cr_addr,
  output logic [63:0]   cr_data,

  // Cost unit
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [5:0]    wb_raster,
  input  logic [255:0]  wb_levels,
  input  logic          rc_valid,
  output logic          rc_ready,
  input  logic [39:0]   rc_cost,
  input  logic [9:0]    rc_last,
  input  logic          rc_coded,
  input  logic [5:0]    rc_last_group,
  input  logic [7:0]    rc_tag,
  input  logic          early_valid,
  input  logic [255:0]  early_levels,
  input  logic [7:0]    early_tag,

  // Output streams
  output logic          lo_valid,
  input  logic          lo_ready,
  output logic [127:0]  lo_data,
  output logic          lo_first,
  output logic          lo_last,
  output logic [7:0]    lo_tag,
  output logic          lc_valid,
  input  logic          lc_ready,
  output logic [63:0]   lc_data,

  // Units reserved, queued or in the core and cost unit
  output logic          busy
);

  function automatic logic [7:0] unit_words(input logic [1:0] size);
    return 8'd2 << {size, 1'b0};
  endfunction

  function automatic logic [7:0] unit_span(input logic [1:0] size);
    return unit_words(size) + {7'd0, size != 2'd3};
  endfunction

  // ==========================================================================
  // Ring space and word writes
  // ==========================================================================

  logic               coef_taken;
  logic               free_valid;
  logic [1:0]         free_size;
  logic [6:0]         commit_pointer;
  logic [5:0]         scan_slot;
  logic [1:0]         scan_size;
  logic [5:0]         out_slot;
  logic [1:0]         out_size;
  unit_params_t [1:0] entry_params;
  logic [6:0]         recent_slot;
  unit_params_t       recent_params;
  logic [6:0]         reserve_pointer;
  logic               write_request;
  logic [7:0]         write_address;
  logic [127:0]       write_data;
  logic               write_grant;

  rdoq_buffer_alloc u_alloc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dw_valid        (dw_valid),
    .dw_ready        (dw_ready),
    .dw_data         (dw_data),
    .dw_word         (dw_word),
    .dw_first        (dw_first),
    .dw_last         (dw_last),
    .dw_params       (dw_params),
    .dw_abort        (dw_abort),
    .ls_free_words   (ls_free_words),
    .ls_free_entry   (ls_free_entry),
    .ls_units        (ls_units),
    .ls_queued       (ls_queued),
    .coef_taken      (coef_taken),
    .free_valid      (free_valid),
    .free_size       (free_size),
    .commit_pointer  (commit_pointer),
    .scan_slot       (scan_slot),
    .scan_size       (scan_size),
    .out_slot        (out_slot),
    .out_size        (out_size),
    .entry_params    (entry_params),
    .recent_slot     (recent_slot),
    .recent_params   (recent_params),
    .reserve_pointer (reserve_pointer),
    .unit_abort      (unit_abort),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_grant     (write_grant)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  logic [1:0]   bank_writing;
  logic         flight_full;
  logic         unit_start;
  logic [1:0]   start_size;
  logic [1:0]   start_scan;
  logic         group_read_request;
  logic [7:0]   group_read_address;
  logic         group_read_grant;
  logic         params_read_request;
  logic [7:0]   params_read_address;
  logic         params_read_grant;
  logic [127:0] read_data;

  rdoq_buffer_scan u_scan (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .commit_pointer      (commit_pointer),
    .scan_slot           (scan_slot),
    .scan_size           (scan_size),
    .entry_params        (entry_params),
    .recent_slot         (recent_slot),
    .recent_params       (recent_params),
    .reserve_pointer     (reserve_pointer),
    .preview_valid       (pv_valid),
    .bank_ready          (bank_ready),
    .bank_writing        (bank_writing),
    .flight_full         (flight_full),
    .unit_start          (unit_start),
    .start_size          (start_size),
    .start_scan          (start_scan),
    .group_read_request  (group_read_request),
    .group_read_address  (group_read_address),
    .group_read_grant    (group_read_grant),
    .params_read_request (params_read_request),
    .params_read_address (params_read_address),
    .params_read_grant   (params_read_grant),
    .read_data           (read_data),
    .gd_valid            (gd_valid),
    .gd_ready            (gd_ready),
    .gd_unit_first       (gd_unit_first),
    .gd_unit_last        (gd_unit_last),
    .gd_index            (gd_index),
    .gd_raster           (gd_raster),
    .gd_xs               (gd_xs),
    .gd_ys               (gd_ys),
    .gd_params           (gd_params),
    .gd_slot             (gd_slot),
    .cf_valid            (cf_valid),
    .cf_ready            (cf_ready),
    .cf_coef             (cf_coef),
    .cf_pos              (cf_pos),
    .cf_xp               (cf_xp),
    .cf_yp               (cf_yp),
    .coef_taken          (coef_taken)
  );

  // Preview of the newest unit for the core
  assign pv_params = recent_params;
  assign pv_slot   = recent_slot;
  assign bank_ok   = bank_ready & ~bank_writing;

  // ==========================================================================
  // Units in the core and cost unit
  // ==========================================================================

  // Size and scan of every started unit wait here for the unit's record.
  // Eight entries cover the 4x4 units that fit between the scan and the
  // record at full rate.
  logic [7:0][1:0] flight_size;
  logic [7:0][1:0] flight_scan;
  logic [2:0] flight_head;
  logic [2:0] flight_tail;
  logic [3:0] flight_count;
  logic [1:0] record_size;
  logic [1:0] record_scan;
  logic       record_known;

  logic [6:0] record_pointer;
  logic [7:0] record_base;
  logic       record_entry;
  logic       record_take;
  logic [7:0] record_span;

  assign flight_full  = flight_count == 4'd8;
  assign record_known = flight_count != 4'd0;
  assign record_size  = flight_size[flight_head];
  assign record_scan  = flight_scan[flight_head];
  assign record_take  = rc_valid && rc_ready;
  assign record_span  = unit_span(record_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_tail  <= '0;
      flight_count <= '0;
      busy         <= 1'b0;
    end else begin
      flight_count <= flight_count + {3'd0, unit_start} - {3'd0, record_take};

      if (unit_start) begin
        flight_tail <= flight_tail + 3'd1;
      end

      // The reserve itself opens the gate, so that the core sees the
      // preview of a unit in the cycle after its first word.
      busy <= reserve_pointer != record_pointer || (dw_valid && dw_ready && dw_first);
    end
  end

  // Record pointers
  logic record_load;
  logic record_clk;

  assign record_load = !rst_n || record_take;

  rdoq_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      flight_head    <= '0;
      record_pointer <= '0;
      record_base    <= '0;
      record_entry   <= 1'b0;
    end else begin
      flight_head    <= flight_head + 3'd1;
      record_pointer <= record_pointer + 7'd1;
      record_base    <= record_base + record_span;
      record_entry   <= record_entry ^ (record_size == 2'd3);
    end
  end

  // Flight entries, in blocks of four. Registers without a reset take no
  // reset term, so they hold exactly as before.
  for (genvar block = 0; block < 2; block++) begin : g_flight_gate
    logic block_load;
    logic block_clk;

    assign block_load = unit_start && flight_tail[2] == 1'(block);

    rdoq_clock_gate u_block_gate (
      .clk         (clk),
      .enable      (block_load),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      for (int index = 0; index < 4; index++) begin
        if (flight_tail[1:0] == 2'(index)) begin
          flight_size[4*block + index] <= start_size;
          flight_scan[4*block + index] <= start_scan;
        end
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Record layout: the cost beat in bits 63:0, the last group in 69:64 and
  // the scan in 71:70.
  logic [71:0]       record_word;
  logic [1:0][71:0]  entry_record;
  logic              record_write;

  assign record_word  = {record_scan, rc_last_group, 5'd0, rc_coded, rc_last, rc_tag, rc_cost};
  assign record_write = rc_valid && record_known && record_size != 2'd3;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_gate
    logic entry_load;
    logic entry_clk;

    assign entry_load = record_take && record_size == 2'd3 && record_entry == 1'(entry);

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record[entry] <= record_word;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  logic       out_read_request;
  logic [7:0] out_read_address;
  logic       out_read_grant;

  rdoq_buffer_out u_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .record_pointer (record_pointer),
    .out_slot       (out_slot),
    .out_size       (out_size),
    .entry_record   (entry_record),
    .record_take    (record_take),
    .record_word    (record_word),
    .early_valid    (early_valid),
    .early_levels   (early_levels),
    .early_tag      (early_tag),
    .read_request   (out_read_request),
    .read_address   (out_read_address),
    .read_grant     (out_read_grant),
    .read_data      (read_data),
    .lo_valid       (lo_valid),
    .lo_ready       (lo_ready),
    .lo_data        (lo_data),
    .lo_first       (lo_first),
    .lo_last        (lo_last),
    .lo_tag         (lo_tag),
    .lc_valid       (lc_valid),
    .lc_ready       (lc_ready),
    .lc_data        (lc_data),
    .free_valid     (free_valid),
    .free_size      (free_size)
  );

  // ==========================================================================
  // Coefficient SRAM port
  // ==========================================================================

  logic         wb_half;
  logic         grant_wb;
  logic         grant_record;
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;

  // Fixed priority: scan reads, write-backs, records, output reads, then
  // parameter and dispatcher writes.
  assign group_read_grant  = group_read_request;
  assign params_read_grant = params_read_request && !group_read_request;
  assign grant_wb          = wb_valid && !group_read_request && !params_read_request;
  assign grant_record      = record_write && !group_read_request && !params_read_request
                          && !wb_valid;
  assign out_read_grant    = out_read_request && !group_read_request && !params_read_request
                          && !wb_valid && !record_write;
  assign write_grant       = write_request && !group_read_request && !params_read_request
                          && !wb_valid && !record_write && !out_read_request;

  // A group write-back takes two port cycles and completes on the second.
  assign wb_ready = grant_wb && wb_half;
  assign rc_ready = record_known && (record_size == 2'd3 || grant_record);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_half <= 1'b0;
    end else if (grant_wb) begin
      wb_half <= !wb_half;
    end
  end

  assign port_enable = group_read_request || params_read_request || wb_valid || record_write
                    || out_read_request || write_request;
  assign port_write  = grant_wb || grant_record || write_grant;

  always_comb begin
    port_address = write_address;
    port_data    = write_data;
    if (group_read_grant) begin
      port_address = group_read_address;
    end else if (params_read_grant) begin
      port_address = params_read_address;
    end else if (grant_wb) begin
      port_address = record_base + {1'b0, wb_raster, wb_half};
      port_data    = wb_half ? wb_levels[255:128] : wb_levels[127:0];
    end else if (grant_record) begin
      port_address = record_base + unit_words(record_size);
      port_data    = {56'd0, record_word};
    end else if (out_read_grant) begin
      port_address = out_read_address;
    end
  end

  rdoq_sram_coef u_sram (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Context SRAM port
  // ==========================================================================

  rdoq_buffer_ctx u_ctx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .cr_en        (cr_en),
    .cr_addr      (cr_addr),
    .cr_data      (cr_data),
    .bank_writing (bank_writing)
  );

  // ==========================================================================
  // Table release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= core_release_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= core_release_bank;
  end

endmodule
