diff -ruN a/rtl/rdoq.sv b/rtl/rdoq.sv
--- a/rtl/rdoq.sv
+++ b/rtl/rdoq.sv
@@ -236,6 +236,7 @@
   logic [31:0]              beats_dropped;
   logic [31:0]              loads_dropped;
   logic [31:0]              ctus;
+  logic                     counters_clear;
 
   rdoq_dispatch #(
     .LANES       (LANES),
@@ -278,6 +279,7 @@
     .ord_valid      (ord_valid),
     .ord_lane       (ord_lane),
     .ord_free       (ord_free),
+    .counters_clear (counters_clear),
     .units_in       (units_in),
     .beats_dropped  (beats_dropped),
     .ctus           (ctus)
@@ -321,6 +323,7 @@
     .cw_ready       (cw_ready),
     .cw_addr        (cw_addr),
     .cw_data        (cw_data),
+    .counters_clear (counters_clear),
     .loads_dropped  (loads_dropped)
   );
 
@@ -386,32 +389,33 @@
     .LANES (LANES),
     .DEPTH (ORDER_DEPTH)
   ) out_merge (
-    .clk        (clk),
-    .rst_n      (reset_n[RESET_OUTPUT]),
-    .scan_en    (scan_en),
-    .ord_valid  (ord_valid),
-    .ord_lane   (ord_lane),
-    .ord_free   (ord_free),
-    .lo_valid   (lo_valid),
-    .lo_ready   (lo_ready),
-    .lo_data    (lo_data),
-    .lo_first   (lo_first),
-    .lo_last    (lo_last),
-    .lo_tag     (lo_tag),
-    .lc_valid   (lc_valid),
-    .lc_ready   (lc_ready),
-    .lc_data    (lc_data),
-    .lvl_valid  (lvl_buf_valid),
-    .lvl_ready  (lvl_buf_ready),
-    .lvl_data   (lvl_buf_data),
-    .lvl_first  (lvl_buf_first),
-    .lvl_last   (lvl_buf_last),
-    .lvl_tag    (lvl_buf_tag),
-    .cost_valid (cost_buf_valid),
-    .cost_ready (cost_buf_ready),
-    .cost_data  (cost_buf_data),
-    .cost_sent  (cost_valid && cost_ready),
-    .units_out  (units_out)
+    .clk            (clk),
+    .rst_n          (reset_n[RESET_OUTPUT]),
+    .scan_en        (scan_en),
+    .ord_valid      (ord_valid),
+    .ord_lane       (ord_lane),
+    .ord_free       (ord_free),
+    .lo_valid       (lo_valid),
+    .lo_ready       (lo_ready),
+    .lo_data        (lo_data),
+    .lo_first       (lo_first),
+    .lo_last        (lo_last),
+    .lo_tag         (lo_tag),
+    .lc_valid       (lc_valid),
+    .lc_ready       (lc_ready),
+    .lc_data        (lc_data),
+    .lvl_valid      (lvl_buf_valid),
+    .lvl_ready      (lvl_buf_ready),
+    .lvl_data       (lvl_buf_data),
+    .lvl_first      (lvl_buf_first),
+    .lvl_last       (lvl_buf_last),
+    .lvl_tag        (lvl_buf_tag),
+    .cost_valid     (cost_buf_valid),
+    .cost_ready     (cost_buf_ready),
+    .cost_data      (cost_buf_data),
+    .cost_sent      (cost_valid && cost_ready),
+    .counters_clear (counters_clear),
+    .units_out      (units_out)
   );
 
   // --------------------------------------------------------------------------
@@ -421,26 +425,27 @@
   rdoq_regs #(
     .LANES (LANES)
   ) regs (
-    .clk           (clk),
-    .rst_n         (reset_n[RESET_REGS]),
-    .hclk          (hclk),
-    .hrst_n        (hrst_n),
-    .ahb_hsel      (ahb_hsel),
-    .ahb_haddr     (ahb_haddr),
-    .ahb_htrans    (ahb_htrans),
-    .ahb_hwrite    (ahb_hwrite),
-    .ahb_hsize     (ahb_hsize),
-    .ahb_hwdata    (ahb_hwdata),
-    .ahb_hready    (ahb_hready),
-    .ahb_hreadyout (ahb_hreadyout),
-    .ahb_hrdata    (ahb_hrdata),
-    .ahb_hresp     (ahb_hresp),
-    .units_in      (units_in),
-    .units_out     (units_out),
-    .beats_dropped (beats_dropped),
-    .loads_dropped (loads_dropped),
-    .ctus          (ctus),
-    .cfg_sdh       (cfg_sdh)
+    .clk            (clk),
+    .rst_n          (reset_n[RESET_REGS]),
+    .hclk           (hclk),
+    .hrst_n         (hrst_n),
+    .ahb_hsel       (ahb_hsel),
+    .ahb_haddr      (ahb_haddr),
+    .ahb_htrans     (ahb_htrans),
+    .ahb_hwrite     (ahb_hwrite),
+    .ahb_hsize      (ahb_hsize),
+    .ahb_hwdata     (ahb_hwdata),
+    .ahb_hready     (ahb_hready),
+    .ahb_hreadyout  (ahb_hreadyout),
+    .ahb_hrdata     (ahb_hrdata),
+    .ahb_hresp      (ahb_hresp),
+    .units_in       (units_in),
+    .units_out      (units_out),
+    .beats_dropped  (beats_dropped),
+    .loads_dropped  (loads_dropped),
+    .ctus           (ctus),
+    .cfg_sdh        (cfg_sdh),
+    .counters_clear (counters_clear)
   );
 
 endmodule
diff -ruN a/rtl/rdoq_ctx_load.sv b/rtl/rdoq_ctx_load.sv
--- a/rtl/rdoq_ctx_load.sv
+++ b/rtl/rdoq_ctx_load.sv
@@ -36,6 +36,7 @@
   output logic [63:0]                cw_data,
 
   // Status
+  input  logic                       counters_clear,
   output logic [31:0]                loads_dropped
 );
 
@@ -222,7 +223,11 @@
       loads_dropped <= '0;
     end else begin
       drop_pending  <= drop_amount;
-      loads_dropped <= loads_dropped + {25'd0, drop_pending};
+      if (counters_clear) begin
+        loads_dropped <= '0;
+      end else begin
+        loads_dropped <= loads_dropped + {25'd0, drop_pending};
+      end
     end
   end
 
diff -ruN a/rtl/rdoq_dispatch.sv b/rtl/rdoq_dispatch.sv
--- a/rtl/rdoq_dispatch.sv
+++ b/rtl/rdoq_dispatch.sv
@@ -57,6 +57,7 @@
   input  logic [FREE_BITS-1:0]       ord_free,
 
   // Counters
+  input  logic                       counters_clear,
   output logic [31:0]                units_in,
   output logic [31:0]                beats_dropped,
   output logic [31:0]                ctus
@@ -577,9 +578,15 @@
         drop_count <= 8'd0;
       end
 
-      beats_dropped <= beats_dropped + {24'd0, drop_count};
-      units_in      <= units_in + {31'd0, finish};
-      ctus          <= ctus + {31'd0, marker_take};
+      if (counters_clear) begin
+        beats_dropped <= 32'd0;
+        units_in      <= 32'd0;
+        ctus          <= 32'd0;
+      end else begin
+        beats_dropped <= beats_dropped + {24'd0, drop_count};
+        units_in      <= units_in + {31'd0, finish};
+        ctus          <= ctus + {31'd0, marker_take};
+      end
     end
   end
 
diff -ruN a/rtl/rdoq_out_merge.sv b/rtl/rdoq_out_merge.sv
--- a/rtl/rdoq_out_merge.sv
+++ b/rtl/rdoq_out_merge.sv
@@ -44,6 +44,7 @@
 
   // Status
   input  logic                           cost_sent,
+  input  logic                           counters_clear,
   output logic [31:0]                    units_out
 );
 
@@ -286,7 +287,7 @@
   logic units_out_load;
   logic units_out_clk;
 
-  assign units_out_load = !rst_n || cost_sent;
+  assign units_out_load = !rst_n || cost_sent || counters_clear;
 
   rdoq_clock_gate u_units_out_gate (
     .clk         (clk),
@@ -296,7 +297,7 @@
   );
 
   always_ff @(posedge units_out_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || counters_clear) begin
       units_out <= '0;
     end else begin
       units_out <= units_out + 32'd1;
diff -ruN a/rtl/rdoq_regs.sv b/rtl/rdoq_regs.sv
--- a/rtl/rdoq_regs.sv
+++ b/rtl/rdoq_regs.sv
@@ -33,7 +33,8 @@
   input  logic [31:0] ctus,
 
   // Configuration in the compute domain
-  output logic        cfg_sdh
+  output logic        cfg_sdh,
+  output logic        counters_clear
 );
 
   // Word offsets
@@ -46,7 +47,9 @@
   localparam logic [9:0] ADDR_LOADS_DROPPED = 10'h007;
   localparam logic [9:0] ADDR_CTUS          = 10'h008;
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_0100 | 32'(LANES);
+  // Revision 1 adds CTRL.CLEAR
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0100 | {24'd0, REVISION, 4'(LANES)};
 
   // ------------------------------------------------------------------------
   // Reset views of the other domain
@@ -101,9 +104,9 @@
   assign ahb_hresp     = 1'b0;
 
   // Sequential and non-sequential transfers are treated alike, and only
-  // CTRL bit 0 is writable
+  // CTRL bits 1:0 are written
   logic unused_inputs;
-  assign unused_inputs = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:1]};
+  assign unused_inputs = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:2]};
 
   // ------------------------------------------------------------------------
   // Writes
@@ -111,6 +114,7 @@
 
   logic byte_zero;
   logic ctrl_written;
+  logic clear_written;
   logic ctrl_sdh;
 
   // Byte lane 0 select
@@ -122,7 +126,8 @@
     endcase
   end
 
-  assign ctrl_written = access_valid && access_write && access_word == ADDR_CTRL && byte_zero;
+  assign ctrl_written  = access_valid && access_write && access_word == ADDR_CTRL && byte_zero;
+  assign clear_written = ctrl_written && ahb_hwdata[1];
 
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
@@ -138,6 +143,7 @@
 
   logic             cfg_busy;
   logic [4:0][31:0] counter_copies;
+  logic             copy_loaded;
 
   rdoq_regs_config config_crossing (
     .hclk            (hclk),
@@ -145,11 +151,14 @@
     .compute_running (compute_running),
     .ctrl_sdh        (ctrl_sdh),
     .ctrl_written    (ctrl_written),
+    .clear_written   (clear_written),
+    .copy_loaded     (copy_loaded),
     .cfg_busy        (cfg_busy),
     .clk             (clk),
     .rst_n           (rst_n),
     .fabric_running  (fabric_running),
-    .cfg_sdh         (cfg_sdh)
+    .cfg_sdh         (cfg_sdh),
+    .counters_clear  (counters_clear)
   );
 
   rdoq_regs_counters #(
@@ -162,7 +171,8 @@
     .hclk            (hclk),
     .hrst_n          (hrst_n),
     .compute_running (compute_running),
-    .copies          (counter_copies)
+    .copies          (counter_copies),
+    .copy_loaded     (copy_loaded)
   );
 
   // ------------------------------------------------------------------------
diff -ruN a/rtl/rdoq_regs_config.sv b/rtl/rdoq_regs_config.sv
--- a/rtl/rdoq_regs_config.sv
+++ b/rtl/rdoq_regs_config.sv
@@ -9,13 +9,16 @@
   input  logic compute_running,
   input  logic ctrl_sdh,
   input  logic ctrl_written,
+  input  logic clear_written,
+  input  logic copy_loaded,
   output logic cfg_busy,
 
   // Compute side
   input  logic clk,
   input  logic rst_n,
   input  logic fabric_running,
-  output logic cfg_sdh
+  output logic cfg_sdh,
+  output logic counters_clear
 );
 
   logic send_pending;
@@ -25,6 +28,10 @@
   logic acknowledge;
   logic acknowledge_seen;
   logic request_busy;
+  logic send_start;
+  logic clear_pending;
+  logic request_clear;
+  logic [1:0] clear_wait;
 
   // ------------------------------------------------------------------------
   // Fabric side
@@ -38,7 +45,8 @@
   );
 
   assign request_busy = request != acknowledge_seen;
-  assign cfg_busy     = send_pending || request_busy;
+  assign send_start   = compute_running && send_pending && !request_busy;
+  assign cfg_busy     = send_pending || request_busy || clear_wait != 2'd0;
 
   // A compute reset drops the crossing and queues the value again
   always_ff @(posedge hclk) begin
@@ -59,8 +67,36 @@
   // Held from the toggle until its acknowledge returns. No reset, so a fabric
   // reset never changes it under a crossing in flight.
   always_ff @(posedge hclk) begin
-    if (hrst_n && compute_running && send_pending && !request_busy) begin
+    if (hrst_n && send_start) begin
       request_value <= ctrl_sdh;
+      request_clear <= clear_pending;
+    end
+  end
+
+  // Pending clear. A write wins over the drop, so that a clear written in
+  // the first cycle after hrst_n, while the compute reset's synchronizer is
+  // still filling, survives. A compute reset zeroes the counters itself, so
+  // a clear that meets one is dropped.
+  always_ff @(posedge hclk) begin
+    if (!hrst_n) begin
+      clear_pending <= 1'b0;
+    end else if (clear_written) begin
+      clear_pending <= 1'b1;
+    end else if (!compute_running || send_start) begin
+      clear_pending <= 1'b0;
+    end
+  end
+
+  // Copies awaited after a clear. A copy in flight when the clear takes
+  // effect holds older counts, so two copies loaded after the acknowledge
+  // are awaited. A new clear restarts the count.
+  always_ff @(posedge hclk) begin
+    if (!hrst_n || !compute_running) begin
+      clear_wait <= 2'd0;
+    end else if (send_start && clear_pending) begin
+      clear_wait <= 2'd2;
+    end else if (copy_loaded && !request_busy && clear_wait != 2'd0) begin
+      clear_wait <= clear_wait - 2'd1;
     end
   end
 
@@ -87,4 +123,13 @@
     end
   end
 
+  // One-cycle clear of the counters
+  always_ff @(posedge clk) begin
+    if (!rst_n || !fabric_running) begin
+      counters_clear <= 1'b0;
+    end else begin
+      counters_clear <= request_seen != acknowledge && request_clear;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rdoq_regs_counters.sv b/rtl/rdoq_regs_counters.sv
--- a/rtl/rdoq_regs_counters.sv
+++ b/rtl/rdoq_regs_counters.sv
@@ -15,7 +15,8 @@
   input  logic                  hclk,
   input  logic                  hrst_n,
   input  logic                  compute_running,
-  output logic [COUNT-1:0][31:0] copies
+  output logic [COUNT-1:0][31:0] copies,
+  output logic                  copy_loaded
 );
 
   logic                   request;
@@ -67,6 +68,8 @@
     .data_out (request_seen)
   );
 
+  assign copy_loaded = hrst_n && compute_running && request_seen != acknowledge;
+
   // Counters read 0 while the compute domain is in reset
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
