// ==========================================================================
// rdoq_out_merge.sv: in-order level and cost output
// ==========================================================================

module rdoq_out_merge #(
  parameter  int LANES     = 3,
  parameter  int DEPTH     = 128,
  localparam int FREE_BITS = $clog2(DEPTH) + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Unit order from the dispatcher
  input  logic                           ord_valid,
  input  logic [$clog2(LANES)-1:0]       ord_lane,
  output logic [FREE_BITS-1:0]           ord_free,

  // Lane level streams
  input  logic [LANES-1:0]               lo_valid,
  output logic [LANES-1:0]               lo_ready,
  input  logic [LANES-1:0][127:0]        lo_data,
  input  logic [LANES-1:0]               lo_first,
  input  logic [LANES-1:0]               lo_last,
  input  logic [LANES-1:0][7:0]          lo_tag,

  // Lane cost streams
  input  logic [LANES-1:0]               lc_valid,
  output logic [LANES-1:0]               lc_ready,
  input  logic [LANES-1:0][63:0]         lc_data,

  // Level output
  output logic                           lvl_valid,
  input  logic                           lvl_ready,
  output logic [127:0]                   lvl_data,
  output logic                           lvl_first,
  output logic                           lvl_last,
  output logic [7:0]                     lvl_tag,

  // Cost output
  output logic                           cost_valid,
  input  logic                           cost_ready,
  output logic [63:0]                    cost_data,

  // Status
  input  logic                           cost_sent,
  input  logic                           counters_clear,
  output logic [31:0]                    units_out
);

  localparam int LANE_BITS    = $clog2(LANES);
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // ------------------------------------------------------------------------
  // Order queue
  // ------------------------------------------------------------------------

  logic [DEPTH-1:0][LANE_BITS-1:0] order_lane;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] level_pointer;
  logic [POINTER_BITS-1:0] cost_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] level_pointer_next;
  logic [POINTER_BITS-1:0] cost_pointer_next;
  logic [POINTER_BITS-1:0] level_used;
  logic [POINTER_BITS-1:0] cost_used;

  // Entries are gated in blocks of eight, 16 bits a gate
  localparam int ENTRY_BITS    = 3;
  localparam int BLOCK_ENTRIES = 1 << ENTRY_BITS;
  localparam int BLOCKS        = DEPTH / BLOCK_ENTRIES;
  localparam int BLOCK_BITS    = INDEX_BITS - ENTRY_BITS;

  logic [BLOCKS-1:0] order_lane_load;
  logic [BLOCKS-1:0] order_lane_clk;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_order_lane_gate
    assign order_lane_load[block] = ord_valid
                                 && write_pointer[INDEX_BITS-1:ENTRY_BITS] == BLOCK_BITS'(block);

    rdoq_clock_gate u_order_lane_gate (
      .clk         (clk),
      .enable      (order_lane_load[block]),
      .test_enable (scan_en),
      .gated_clk   (order_lane_clk[block])
    );

    always_ff @(posedge order_lane_clk[block]) begin
      for (int entry = block * BLOCK_ENTRIES; entry < (block + 1) * BLOCK_ENTRIES; entry++) begin
        if (ord_valid && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)) begin
          order_lane[entry] <= ord_lane;
        end
      end
    end
  end

  assign write_pointer_next = write_pointer + POINTER_BITS'(ord_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // An entry is free once both streams have passed it. The count is taken
  // from the next pointers, so in the cycle after a push it is already
  // included. A push offered in the current cycle is not.
  assign level_used = write_pointer_next - level_pointer_next;
  assign cost_used  = write_pointer_next - cost_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ord_free <= POINTER_BITS'(DEPTH);
    end else begin
      ord_free <= POINTER_BITS'(DEPTH) - (level_used > cost_used ? level_used : cost_used);
    end
  end

  // ------------------------------------------------------------------------
  // Level stream
  // ------------------------------------------------------------------------

  logic                 level_active;
  logic [LANE_BITS-1:0] level_lane;
  logic                 level_valid;
  logic [127:0]         level_data;
  logic                 level_first;
  logic                 level_last;
  logic [7:0]           level_tag;
  logic                 level_space;
  logic                 level_take;
  logic                 level_done;
  logic                 level_next;

  // Head lane select
  always_comb begin
    level_valid = 1'b0;
    level_data  = '0;
    level_first = 1'b0;
    level_last  = 1'b0;
    level_tag   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (level_lane == lane[LANE_BITS-1:0]) begin
        level_valid = lo_valid[lane];
        level_data  = lo_data[lane];
        level_first = lo_first[lane];
        level_last  = lo_last[lane];
        level_tag   = lo_tag[lane];
      end
    end
  end

  assign level_space = !lvl_valid || lvl_ready;
  assign level_take  = level_active && level_valid && level_space;
  assign level_done  = level_take && level_last;
  assign level_next  = (!level_active || level_done) && level_pointer != write_pointer;
  assign level_pointer_next = level_pointer + POINTER_BITS'(level_next);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lo_ready[lane] = level_active && level_space && level_lane == lane[LANE_BITS-1:0];
    end
  end

  // Head unit of the level stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_active  <= 1'b0;
      level_lane    <= '0;
      level_pointer <= '0;
    end else if (level_next) begin
      level_active  <= 1'b1;
      level_lane    <= order_lane[level_pointer[INDEX_BITS-1:0]];
      level_pointer <= level_pointer_next;
    end else if (level_done) begin
      level_active  <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_valid <= 1'b0;
    end else if (level_space) begin
      lvl_valid <= level_take;
    end
  end

  logic lvl_load;
  logic lvl_clk;

  assign lvl_load = level_take;

  rdoq_clock_gate u_lvl_gate (
    .clk         (clk),
    .enable      (lvl_load),
    .test_enable (scan_en),
    .gated_clk   (lvl_clk)
  );

  always_ff @(posedge lvl_clk) begin
    lvl_data  <= level_data;
    lvl_first <= level_first;
    lvl_last  <= level_last;
    lvl_tag   <= level_tag;
  end

  // ------------------------------------------------------------------------
  // Cost stream
  // ------------------------------------------------------------------------

  logic                 cost_active;
  logic [LANE_BITS-1:0] cost_lane;
  logic                 cost_lane_valid;
  logic [63:0]          cost_lane_data;
  logic                 cost_space;
  logic                 cost_take;
  logic                 cost_next;

  // Head lane select
  always_comb begin
    cost_lane_valid = 1'b0;
    cost_lane_data  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cost_lane == lane[LANE_BITS-1:0]) begin
        cost_lane_valid = lc_valid[lane];
        cost_lane_data  = lc_data[lane];
      end
    end
  end

  assign cost_space = !cost_valid || cost_ready;
  assign cost_take  = cost_active && cost_lane_valid && cost_space;
  assign cost_next  = (!cost_active || cost_take) && cost_pointer != write_pointer;
  assign cost_pointer_next = cost_pointer + POINTER_BITS'(cost_next);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lc_ready[lane] = cost_active && cost_space && cost_lane == lane[LANE_BITS-1:0];
    end
  end

  // Head unit of the cost stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_active  <= 1'b0;
      cost_lane    <= '0;
      cost_pointer <= '0;
    end else if (cost_next) begin
      cost_active  <= 1'b1;
      cost_lane    <= order_lane[cost_pointer[INDEX_BITS-1:0]];
      cost_pointer <= cost_pointer_next;
    end else if (cost_take) begin
      cost_active  <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else if (cost_space) begin
      cost_valid <= cost_take;
    end
  end

  logic cost_data_load;
  logic cost_data_clk;

  assign cost_data_load = cost_take;

  rdoq_clock_gate u_cost_data_gate (
    .clk         (clk),
    .enable      (cost_data_load),
    .test_enable (scan_en),
    .gated_clk   (cost_data_clk)
  );

  always_ff @(posedge cost_data_clk) begin
    cost_data <= cost_lane_data;
  end

  // Cost beats sent at the block's port, after the output skid buffer
  logic units_out_load;
  logic units_out_clk;

  assign units_out_load = !rst_n || cost_sent || counters_clear;

  rdoq_clock_gate u_units_out_gate (
    .clk         (clk),
    .enable      (units_out_load),
    .test_enable (scan_en),
    .gated_clk   (units_out_clk)
  );

  always_ff @(posedge units_out_clk) begin
    if (!rst_n || counters_clear) begin
      units_out <= '0;
    end else begin
      units_out <= units_out + 32'd1;
    end
  end

endmodule
