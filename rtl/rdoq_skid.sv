// ==========================================================================
// rdoq_skid.sv: two-entry registered skid buffer
// ==========================================================================

module rdoq_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_free;
  logic             spare_next;

  assign in_fire  = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;

  // The spare entry fills only while the output holds a beat, and it always
  // drains before a new input beat is taken.
  always_comb begin
    if (out_free) begin
      spare_next = 1'b0;
    end else if (in_fire) begin
      spare_next = 1'b1;
    end else begin
      spare_next = spare_valid;
    end
  end

  // Control. The port's own reset closes both handshakes at the first edge
  // that samples it low, one edge ahead of the registered group reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      in_ready    <= !spare_next;
      spare_valid <= spare_next;
      if (out_free) begin
        out_valid <= spare_valid || in_fire;
      end
    end
  end

  // Output data, reset so that the sideband bits at the block's ports are
  // never unknown while valid is low
  logic out_data_load;
  logic out_data_clk;

  assign out_data_load = !rst_n || out_free && (spare_valid || in_fire);

  rdoq_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (out_data_load),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

  // Spare data. It has no reset, so its gate opens on the load alone.
  logic spare_data_load;
  logic spare_data_clk;

  assign spare_data_load = !out_free && in_fire;

  rdoq_clock_gate u_spare_data_gate (
    .clk         (clk),
    .enable      (spare_data_load),
    .test_enable (scan_en),
    .gated_clk   (spare_data_clk)
  );

  always_ff @(posedge spare_data_clk) begin
    spare_data <= in_data;
  end

endmodule
