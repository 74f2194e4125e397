--- a/rtl/tl1_slice.sv
+++ b/rtl/tl1_slice.sv
@@ -428,9 +428,11 @@
         & (stage_multiple[4][port] | (shadow_match[port] != expected_match[port]));
 
     // The shadow write command stays in place through the race window, and
-    // the hit's way is in stage_way beside it.
+    // the hit's way is in stage_way beside it. Only a fill that replaces the
+    // hit's own way races it.
     assign race[port] = stage_hit[4][port] & ~fault[port] & fill_window
-        & (stage_set[4][port] == shadow_write_set);
+        & (stage_set[4][port] == shadow_write_set)
+        & (stage_way[4][port] == shadow_write_way);
   end
 
   always_ff @(posedge clk) begin
