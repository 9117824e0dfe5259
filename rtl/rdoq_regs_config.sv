// ==========================================================================
// rdoq_regs_config.sv: configuration crossing into the compute clock
// ==========================================================================

module rdoq_regs_config (
  // Fabric side
  input  logic hclk,
  input  logic hrst_n,
  input  logic compute_running,
  input  logic ctrl_sdh,
  input  logic ctrl_written,
  output logic cfg_busy,

  // Compute side
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_running,
  output logic cfg_sdh
);

  logic send_pending;
  logic request;
  logic request_value;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_busy;

  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------

  rdoq_sync acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign request_busy = request != acknowledge_seen;
  assign cfg_busy     = send_pending || request_busy;

  // A compute reset drops the crossing and queues the value again
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      send_pending <= 1'b1;
      request      <= 1'b0;
    end else if (!compute_running) begin
      send_pending <= 1'b1;
      request      <= 1'b0;
    end else begin
      if (send_pending && !request_busy) begin
        request <= !request;
      end
      send_pending <= ctrl_written || (send_pending && request_busy);
    end
  end

  // Held from the toggle until its acknowledge returns. No reset, so a fabric
  // reset never changes it under a crossing in flight.
  always_ff @(posedge hclk) begin
    if (hrst_n && compute_running && send_pending && !request_busy) begin
      request_value <= ctrl_sdh;
    end
  end

  // ------------------------------------------------------------------------
  // Compute side
  // ------------------------------------------------------------------------

  rdoq_sync request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_sdh     <= 1'b1;
    end else if (!fabric_running) begin
      acknowledge <= 1'b0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      cfg_sdh     <= request_value;
    end
  end

endmodule
