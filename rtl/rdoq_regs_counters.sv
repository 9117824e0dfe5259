// ==========================================================================
// rdoq_regs_counters.sv: counter snapshots into the fabric clock
// ==========================================================================

module rdoq_regs_counters #(
  parameter int COUNT = 5
) (
  // Compute side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fabric_running,
  input  logic [COUNT-1:0][31:0] counts,

  // Fabric side
  input  logic                  hclk,
  input  logic                  hrst_n,
  input  logic                  compute_running,
  output logic [COUNT-1:0][31:0] copies,
  output logic                  copy_loaded
);

  logic                   request;
  logic                   request_seen;
  logic                   acknowledge;
  logic                   acknowledge_seen;
  logic                   send;
  logic [COUNT-1:0][31:0] snapshot;

  // ------------------------------------------------------------------------
  // Compute side
  // ------------------------------------------------------------------------

  rdoq_sync acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // A new snapshot leaves as soon as the previous one is acknowledged
  assign send = fabric_running && request == acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (!fabric_running) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  // Held from the toggle until its acknowledge returns
  always_ff @(posedge clk) begin
    if (rst_n && send) begin
      snapshot <= counts;
    end
  end

  // ------------------------------------------------------------------------
  // Fabric side
  // ------------------------------------------------------------------------

  rdoq_sync request_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign copy_loaded = hrst_n && compute_running && request_seen != acknowledge;

  // Counters read 0 while the compute domain is in reset
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      acknowledge <= 1'b0;
      copies      <= '0;
    end else if (!compute_running) begin
      acknowledge <= 1'b0;
      copies      <= '0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      copies      <= snapshot;
    end
  end

endmodule
