// ==========================================================================
// rdoq_held_check.sv: held data of the toggle crossings
// ==========================================================================

`timescale 1ns / 1ps

module rdoq_held_check #(
  parameter string NAME  = "crossing",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             running,
  input logic             request,
  input logic             acknowledge_seen,
  input logic [WIDTH-1:0] value
);

  // Values sampled at the previous rising edge. Design flip-flops update
  // with nonblocking assignments, so this block reads them before the edge.
  bit               sampled = 1'b0;
  logic             was_running;
  logic             was_busy;
  logic             was_request;
  logic [WIDTH-1:0] was_value;

  always @(posedge clk) begin
    if (sampled && was_running) begin
      assert (!(was_busy && request != was_request))
        else $error("%s: request toggled again before its acknowledge returned", NAME);
      assert (!(was_busy && value != was_value))
        else $error("%s: held value changed while the handshake was busy", NAME);
      assert (!(value != was_value && request == was_request))
        else $error("%s: held value changed without a request toggle", NAME);
    end
    sampled     <= 1'b1;
    was_running <= running;
    was_busy    <= request != acknowledge_seen;
    was_request <= request;
    was_value   <= value;
  end

endmodule

// Counter snapshot, from its request toggle until the acknowledge returns
bind rdoq_regs_counters rdoq_held_check #(
  .NAME  ("counter snapshot"),
  .WIDTH ($bits(snapshot))
) snapshot_held (
  .clk              (clk),
  .running          (rst_n && fabric_running),
  .request          (request),
  .acknowledge_seen (acknowledge_seen),
  .value            (snapshot)
);

// Configuration value, likewise in the fabric clock
bind rdoq_regs_config rdoq_held_check #(
  .NAME  ("configuration value"),
  .WIDTH (1)
) request_value_held (
  .clk              (hclk),
  .running          (hrst_n && compute_running),
  .request          (request),
  .acknowledge_seen (acknowledge_seen),
  .value            (request_value)
);
