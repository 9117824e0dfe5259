// ==========================================================================
// rdoq_buffer_ctx.sv: context SRAM port and table write queue
// ==========================================================================

module rdoq_buffer_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Table words from the loader
  input  logic        cw_valid,
  output logic        cw_ready,
  input  logic [6:0]  cw_addr,
  input  logic [63:0] cw_data,

  // Core reads
  input  logic        cr_en,
  input  logic [6:0]  cr_addr,
  output logic [63:0] cr_data,

  // Banks with words still queued
  output logic [1:0]  bank_writing
);

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [3:0][6:0]  queue_address;
  logic [3:0][63:0] queue_data;
  logic [3:0]  queue_valid;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_write;
  logic [2:0]  queue_count_next;

  assign queue_push       = cw_valid && cw_ready;
  assign queue_write      = !cr_en && queue_count != 3'd0;
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      cw_ready    <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      cw_ready    <= queue_count_next != 3'd4;

      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end

      if (queue_write) begin
        queue_head <= queue_head + 2'd1;
      end

      for (int index = 0; index < 4; index++) begin
        if (queue_push && queue_tail == 2'(index)) begin
          queue_valid[index] <= 1'b1;
        end else if (queue_write && queue_head == 2'(index)) begin
          queue_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Queue entries
  for (genvar entry = 0; entry < 4; entry++) begin : g_queue_gate
    logic entry_load;
    logic entry_clk;

    assign entry_load = queue_push && queue_tail == 2'(entry);

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_address[entry] <= cw_addr;
      queue_data[entry]    <= cw_data;
    end
  end

  // A unit of a bank may start only once every word of the bank is in the
  // SRAM. The word taken in this cycle is not counted, because the loader
  // keeps the bank not ready until the cycle after its last word.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_writing[bank] = 1'b0;
      for (int index = 0; index < 4; index++) begin
        if (queue_valid[index] && queue_address[index][6] == bank[0]) begin
          bank_writing[bank] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  rdoq_sram_ctx u_sram (
    .clk        (clk),
    .enable     (cr_en || queue_write),
    .write      (queue_write),
    .address    (cr_en ? cr_addr : queue_address[queue_head]),
    .write_data (queue_data[queue_head]),
    .read_data  (cr_data)
  );

endmodule
