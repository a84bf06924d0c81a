--- a/rtl/slab_fetch.sv
+++ b/rtl/slab_fetch.sv
@@ -306,9 +306,15 @@
       end
     end
 
-    always_ff @(posedge step_clk) begin
-      window_low[port]  <= next_low;
-      window_high[port] <= next_high;
+    // The windows start at zero, so that a step whose ray never fetched reads known data.
+    always_ff @(posedge step_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        window_low[port]  <= 64'd0;
+        window_high[port] <= 64'd0;
+      end else begin
+        window_low[port]  <= next_low;
+        window_high[port] <= next_high;
+      end
     end
 
   end
