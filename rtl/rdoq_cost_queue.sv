// ==========================================================================
// rdoq_cost_queue.sv: output queue of the cost unit
// ==========================================================================

module rdoq_cost_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 263,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (32'(pointer) == DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (pop) begin
        head <= advance(head);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Entries, one gate each
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry_gate
    logic entry_load;
    logic entry_clk;

    assign entry_load = push && tail == POINTER_W'(k);

    rdoq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[k] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[head];

  // Records arrive without back-pressure, so a push into a full queue loses data.
  always_ff @(posedge clk) begin
    if (rst_n && push && !pop) begin
      assert (32'(count) < DEPTH);
    end
  end

endmodule
