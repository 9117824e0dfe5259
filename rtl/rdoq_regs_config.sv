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
  input  logic clear_written,
  input  logic copy_loaded,
  output logic cfg_busy,

  // Compute side
  input  logic clk,
  input  logic rst_n,
  input  logic fabric_running,
  output logic cfg_sdh,
  output logic counters_clear
);

  logic send_pending;
  logic request;
  logic request_value;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_busy;
  logic send_start;
  logic clear_pending;
  logic request_clear;
  logic [1:0] clear_wait;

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
  assign send_start   = compute_running && send_pending && !request_busy;
  assign cfg_busy     = send_pending || request_busy || clear_wait != 2'd0;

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
    if (hrst_n && send_start) begin
      request_value <= ctrl_sdh;
      request_clear <= clear_pending;
    end
  end

  // Pending clear. A write wins over the drop, so that a clear written in
  // the first cycle after hrst_n, while the compute reset's synchronizer is
  // still filling, survives. A compute reset zeroes the counters itself, so
  // a clear that meets one is dropped.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_written) begin
      clear_pending <= 1'b1;
    end else if (!compute_running || send_start) begin
      clear_pending <= 1'b0;
    end
  end

  // Copies awaited after a clear. A copy in flight when the clear takes
  // effect holds older counts, so two copies loaded after the acknowledge
  // are awaited. A new clear restarts the count.
  always_ff @(posedge hclk) begin
    if (!hrst_n || !compute_running) begin
      clear_wait <= 2'd0;
    end else if (send_start && clear_pending) begin
      clear_wait <= 2'd2;
    end else if (copy_loaded && !request_busy && clear_wait != 2'd0) begin
      clear_wait <= clear_wait - 2'd1;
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

  // One-cycle clear of the counters
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_running) begin
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= request_seen != acknowledge && request_clear;
    end
  end

endmodule
