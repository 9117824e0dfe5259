deliberate test bug: the configuration snapshot, with its clear bit, is
reloaded while its crossing is busy, which breaks the held-data rule of
the toggle handshake

--- a/build/rdoq_clear/src/rtl/rdoq_regs_config.sv
+++ b/build/rdoq_clear/src/rtl/rdoq_regs_config.sv
@@ -67,7 +67,7 @@
   // Held from the toggle until its acknowledge returns. No reset, so a fabric
   // reset never changes it under a crossing in flight.
   always_ff @(posedge hclk) begin
-    if (hrst_n && send_start) begin
+    if (hrst_n && compute_running && send_pending) begin
       request_value <= ctrl_sdh;
       request_clear <= clear_pending;
     end
