diff -ruN a/rtl/rdoq_regs.sv b/rtl/rdoq_regs.sv
--- a/rtl/rdoq_regs.sv
+++ b/rtl/rdoq_regs.sv
@@ -47,8 +47,8 @@
   localparam logic [9:0] ADDR_LOADS_DROPPED = 10'h007;
   localparam logic [9:0] ADDR_CTUS          = 10'h008;
 
-  // Revision 1 adds CTRL.CLEAR
-  localparam logic [3:0]  REVISION = 4'd1;
+  // Revision 1 adds CTRL.CLEAR, revision 2 CTRL.FREEZE
+  localparam logic [3:0]  REVISION = 4'd2;
   localparam logic [31:0] ID_VALUE = 32'h5244_0100 | {24'd0, REVISION, 4'(LANES)};
 
   // ------------------------------------------------------------------------
@@ -104,9 +104,9 @@
   assign ahb_hresp     = 1'b0;
 
   // Sequential and non-sequential transfers are treated alike, and only
-  // CTRL bits 1:0 are written
+  // CTRL bits 2:0 are written
   logic unused_inputs;
-  assign unused_inputs = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:2]};
+  assign unused_inputs = ^{ahb_htrans[0], ahb_hsize[2], ahb_hwdata[31:3]};
 
   // ------------------------------------------------------------------------
   // Writes
@@ -116,6 +116,7 @@
   logic ctrl_written;
   logic clear_written;
   logic ctrl_sdh;
+  logic ctrl_freeze;
 
   // Byte lane 0 select
   always_comb begin
@@ -137,6 +138,14 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (!hrst_n) begin
+      ctrl_freeze <= 1'b0;
+    end else if (ctrl_written) begin
+      ctrl_freeze <= ahb_hwdata[2];
+    end
+  end
+
   // ------------------------------------------------------------------------
   // Crossings
   // ------------------------------------------------------------------------
@@ -171,6 +180,7 @@
     .hclk            (hclk),
     .hrst_n          (hrst_n),
     .compute_running (compute_running),
+    .freeze          (ctrl_freeze),
     .copies          (counter_copies),
     .copy_loaded     (copy_loaded)
   );
@@ -186,7 +196,7 @@
     if (access_valid && !access_write) begin
       case (access_word)
         ADDR_ID:            ahb_hrdata = ID_VALUE;
-        ADDR_CTRL:          ahb_hrdata = {31'd0, ctrl_sdh};
+        ADDR_CTRL:          ahb_hrdata = {29'd0, ctrl_freeze, 1'b0, ctrl_sdh};
         ADDR_STATUS:        ahb_hrdata = {30'd0, !compute_running, cfg_busy};
         ADDR_UNITS_IN:      ahb_hrdata = counter_copies[0];
         ADDR_UNITS_OUT:     ahb_hrdata = counter_copies[1];
diff -ruN a/rtl/rdoq_regs_counters.sv b/rtl/rdoq_regs_counters.sv
--- a/rtl/rdoq_regs_counters.sv
+++ b/rtl/rdoq_regs_counters.sv
@@ -15,6 +15,7 @@
   input  logic                  hclk,
   input  logic                  hrst_n,
   input  logic                  compute_running,
+  input  logic                  freeze,
   output logic [COUNT-1:0][31:0] copies,
   output logic                  copy_loaded
 );
@@ -24,6 +25,7 @@
   logic                   acknowledge;
   logic                   acknowledge_seen;
   logic                   send;
+  logic                   arrived;
   logic [COUNT-1:0][31:0] snapshot;
 
   // ------------------------------------------------------------------------
@@ -68,19 +70,28 @@
     .data_out (request_seen)
   );
 
-  assign copy_loaded = hrst_n && compute_running && request_seen != acknowledge;
+  // A copy that arrives while frozen is acknowledged and dropped
+  assign arrived     = request_seen != acknowledge;
+  assign copy_loaded = hrst_n && compute_running && arrived && !freeze;
 
   // Counters read 0 while the compute domain is in reset
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       acknowledge <= 1'b0;
-      copies      <= '0;
     end else if (!compute_running) begin
       acknowledge <= 1'b0;
-      copies      <= '0;
-    end else if (request_seen != acknowledge) begin
+    end else if (arrived) begin
       acknowledge <= request_seen;
-      copies      <= snapshot;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hrst_n) begin
+      copies <= '0;
+    end else if (!compute_running) begin
+      copies <= '0;
+    end else if (arrived && !freeze) begin
+      copies <= snapshot;
     end
   end
 
