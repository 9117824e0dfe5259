deliberate test bug: the head flag of the level stream is left without
reset, so lvl_valid is unknown once traffic reaches the output merge

--- a/build/rdoq_clear/src/rtl/rdoq_out_merge.sv
+++ b/build/rdoq_clear/src/rtl/rdoq_out_merge.sv
@@ -143,7 +143,6 @@
   // Head unit of the level stream
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      level_active  <= 1'b0;
       level_lane    <= '0;
       level_pointer <= '0;
     end else if (level_next) begin
