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

// Clear bit of the configuration snapshot (release 1.2), held like the value
bind rdoq_regs_config rdoq_held_check #(
  .NAME  ("configuration clear"),
  .WIDTH (1)
) request_clear_held (
  .clk              (hclk),
  .running          (hrst_n && compute_running),
  .request          (request),
  .acknowledge_seen (acknowledge_seen),
  .value            (request_clear)
);

// --------------------------------------------------------------------------
// Counter clear (release 1.2): what the ports cannot show
// --------------------------------------------------------------------------

// Fabric side of the clear at each hclk edge, by the priorities of section
// 14.2 of the block specification, and the compute side's registered clear
// at each clk edge
module rdoq_clear_config_check (
  input logic       hclk,
  input logic       hrst_n,
  input logic       compute_running,
  input logic       clear_written,
  input logic       send_start,
  input logic       request_busy,
  input logic       copy_loaded,
  input logic       cfg_busy,
  input logic       clear_pending,
  input logic [1:0] clear_wait,
  input logic       clk,
  input logic       rst_n,
  input logic       fabric_running,
  input logic       request_seen,
  input logic       acknowledge,
  input logic       request_clear,
  input logic       counters_clear
);

  bit         h_sampled = 1'b0;
  logic       was_hrst_n;
  logic       was_compute_running;
  logic       was_clear_written;
  logic       was_send_start;
  logic       was_request_busy;
  logic       was_copy_loaded;
  logic       was_pending;
  logic [1:0] was_wait;
  logic       want_pending;
  logic [1:0] want_wait;

  always_comb begin
    // pending flag: hrst_n, then a CLEAR write, then the compute reset or a
    // sent toggle
    if (!was_hrst_n) want_pending = 1'b0;
    else if (was_clear_written) want_pending = 1'b1;
    else if (!was_compute_running || was_send_start) want_pending = 1'b0;
    else want_pending = was_pending;
    // awaited copies: either reset, then a toggle sent with the flag, then a
    // copy loaded with no toggle in flight
    if (!was_hrst_n || !was_compute_running) want_wait = 2'd0;
    else if (was_send_start && was_pending) want_wait = 2'd2;
    else if (was_copy_loaded && !was_request_busy && was_wait != 2'd0) want_wait = was_wait - 2'd1;
    else want_wait = was_wait;
  end

  always @(posedge hclk) begin
    if (h_sampled) begin
      assert (clear_pending == want_pending)
        else $error("clear: pending flag %b, expected %b by the priorities of section 14.2", clear_pending,
                    want_pending);
      assert (clear_wait == want_wait)
        else $error("clear: %0d copies awaited, expected %0d (was %0d)", clear_wait, want_wait, was_wait);
      assert (!(was_wait == 2'd0 && clear_wait == 2'd3))
        else $error("clear: the count of awaited copies wrapped");
      assert (clear_wait != 2'd3)
        else $error("clear: the count of awaited copies is 3");
      assert (clear_wait == 2'd0 || cfg_busy)
        else $error("clear: CFG_BUSY low while %0d copies are awaited", clear_wait);
    end
    h_sampled           <= 1'b1;
    was_hrst_n          <= hrst_n;
    was_compute_running <= compute_running;
    was_clear_written   <= clear_written;
    was_send_start      <= send_start;
    was_request_busy    <= request_busy;
    was_copy_loaded     <= copy_loaded;
    was_pending         <= clear_pending;
    was_wait            <= clear_wait;
  end

  bit   c_sampled = 1'b0;
  logic was_take;
  logic was_clear;
  logic was_fabric_running;

  always @(posedge clk) begin
    if (c_sampled) begin
      // raised for one cycle by the cycle that takes a snapshot with the flag
      assert (counters_clear == was_take)
        else $error("clear: counters_clear %b, expected %b from the snapshot taken before", counters_clear, was_take);
      assert (!(was_clear && counters_clear))
        else $error("clear: counters_clear high for two cycles");
      // raised only from an edge at which the compute domain did not yet see
      // the fabric reset; it may last into the first cycle that sees it
      assert (!(counters_clear && !was_fabric_running))
        else $error("clear: counters_clear raised while the compute domain saw the fabric reset");
    end
    c_sampled <= 1'b1;
    was_fabric_running <= fabric_running;
    was_take  <= rst_n && fabric_running && request_seen != acknowledge && request_clear;
    was_clear <= counters_clear;
  end

endmodule

bind rdoq_regs_config rdoq_clear_config_check clear_config_check (
  .hclk            (hclk),
  .hrst_n          (hrst_n),
  .compute_running (compute_running),
  .clear_written   (clear_written),
  .send_start      (send_start),
  .request_busy    (request_busy),
  .copy_loaded     (copy_loaded),
  .cfg_busy        (cfg_busy),
  .clear_pending   (clear_pending),
  .clear_wait      (clear_wait),
  .clk             (clk),
  .rst_n           (rst_n),
  .fabric_running  (fabric_running),
  .request_seen    (request_seen),
  .acknowledge     (acknowledge),
  .request_clear   (request_clear),
  .counters_clear  (counters_clear)
);

// A lowered count of awaited copies is judged from the counter crossing's
// acknowledge, which toggles exactly when the copies load, rather than from
// copy_loaded, which the model above takes as given.
module rdoq_clear_wait_check (
  input logic       hclk,
  input logic       running,
  input logic       request_busy,
  input logic       acknowledge,
  input logic [1:0] clear_wait
);

  bit         sampled = 1'b0;
  logic       was_running;
  logic       was_busy;
  logic       was_acknowledge;
  logic [1:0] was_wait;

  always @(posedge hclk) begin
    if (sampled && was_running && clear_wait < was_wait) begin
      assert (acknowledge != was_acknowledge)
        else $error("clear: clear_wait lowered from %0d without a copy load", was_wait);
      assert (!was_busy)
        else $error("clear: clear_wait lowered from %0d while a toggle was in flight", was_wait);
    end
    sampled         <= 1'b1;
    was_running     <= running;
    was_busy        <= request_busy;
    was_acknowledge <= acknowledge;
    was_wait        <= clear_wait;
  end

endmodule

bind rdoq_regs rdoq_clear_wait_check clear_wait_check (
  .hclk         (hclk),
  .running      (hrst_n && compute_running),
  .request_busy (config_crossing.request_busy),
  .acknowledge  (counter_crossing.acknowledge),
  .clear_wait   (config_crossing.clear_wait)
);

// Every counter of a module reads 0 at the edge after counters_clear, also
// when an event meets the clear at its edge (clear_count). The first such
// meeting of each module is reported.
module rdoq_clear_count_check #(
  parameter string NAME  = "counters",
  parameter int    WIDTH = 32
) (
  input logic             clk,
  input logic             counters_clear,
  input logic             event_due,
  input logic [WIDTH-1:0] counters
);

  bit   sampled = 1'b0;
  bit   met     = 1'b0;
  logic was_clear;

  always @(posedge clk) begin
    if (sampled && was_clear) begin
      assert (counters == '0)
        else $error("clear: %s read %0h at the edge after counters_clear", NAME, counters);
    end
    if (counters_clear && event_due && !met) begin
      met <= 1'b1;
      $display("held check: clear_count, counters_clear met an event of %s at %t", NAME, $realtime);
    end
    sampled   <= 1'b1;
    was_clear <= counters_clear;
  end

endmodule

bind rdoq_dispatch rdoq_clear_count_check #(
  .NAME  ("UNITS_IN, BEATS_DROPPED and CTUS"),
  .WIDTH (96)
) clear_count_check (
  .clk            (clk),
  .counters_clear (counters_clear),
  .event_due      (finish || marker_take || drop_count != 8'd0),
  .counters       ({units_in, beats_dropped, ctus})
);

bind rdoq_ctx_load rdoq_clear_count_check #(
  .NAME  ("LOADS_DROPPED"),
  .WIDTH (32)
) clear_count_check (
  .clk            (clk),
  .counters_clear (counters_clear),
  .event_due      (drop_pending != 7'd0),
  .counters       (loads_dropped)
);

bind rdoq_out_merge rdoq_clear_count_check #(
  .NAME  ("UNITS_OUT"),
  .WIDTH (32)
) clear_count_check (
  .clk            (clk),
  .counters_clear (counters_clear),
  .event_due      (cost_sent),
  .counters       (units_out)
);
