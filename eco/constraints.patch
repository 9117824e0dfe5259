diff -ruN a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -163,7 +163,8 @@
 
 set clk_sync_first  [crossing_pins clk  *stage_first* D]
 set hclk_sync_first [crossing_pins hclk *stage_first* D]
-set clk_held_data   [crossing_pins clk  *config_crossing*cfg_sdh* D]
+set clk_held_data   [concat [crossing_pins clk *config_crossing*cfg_sdh* D] \
+                         [crossing_pins clk *config_crossing*counters_clear* D]]
 set hclk_held_data  [crossing_pins hclk *counter_crossing*copies* D]
 
 # Synchronizer first stages are asynchronous to their data. Bound the wire
@@ -182,9 +183,9 @@
 set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hrst_n] -to [get_clocks clk]
 set_false_path -hold -from [get_ports hrst_n] -to [get_clocks clk]
 
-# The configuration bit and the counter snapshot are held still from their
-# toggle until the acknowledge returns, and are taken only after the toggle
-# has passed a synchronizer. The same bound keeps their skew inside one
+# The configuration bits (SDH and the counter clear) and the counter
+# snapshot are held still from their toggle until the acknowledge returns,
+# and are taken only after the toggle has passed a synchronizer. The same bound keeps their skew inside one
 # synchronizer delay, and hold is again meaningless.
 set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $clk_held_data
 set_false_path -hold -from [get_clocks hclk] -to $clk_held_data
diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -147,7 +147,8 @@
 
 set clk_sync_first  [crossing_pins clk  *stage_first* D]
 set hclk_sync_first [crossing_pins hclk *stage_first* D]
-set clk_held_data   [crossing_pins clk  *config_crossing*cfg_sdh* D]
+set clk_held_data   [concat [crossing_pins clk *config_crossing*cfg_sdh* D] \
+                         [crossing_pins clk *config_crossing*counters_clear* D]]
 set hclk_held_data  [crossing_pins hclk *counter_crossing*copies* D]
 
 # Synchronizer first stages are asynchronous to their data. Bound the wire
@@ -157,9 +158,9 @@
 set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_sync_first
 set_false_path -hold -from [get_clocks clk] -to $hclk_sync_first
 
-# The configuration bit and the counter snapshot are held still from their
-# toggle until the acknowledge returns, and are taken only after the toggle
-# has passed a synchronizer. The same bound keeps their skew inside one
+# The configuration bits (SDH and the counter clear) and the counter
+# snapshot are held still from their toggle until the acknowledge returns,
+# and are taken only after the toggle has passed a synchronizer. The same bound keeps their skew inside one
 # synchronizer delay, and hold is again meaningless.
 set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $clk_held_data
 set_false_path -hold -from [get_clocks hclk] -to $clk_held_data
