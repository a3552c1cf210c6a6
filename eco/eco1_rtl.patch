diff --git a/rtl/dpc_stats.v b/rtl/dpc_stats.v
index e2021d4..cb7da92 100644
--- a/rtl/dpc_stats.v
+++ b/rtl/dpc_stats.v
@@ -121,12 +121,18 @@ module dpc_stats (
         end
     end
 
-    // Open-belt lines completed without a framing error
+    // Open-belt lines completed without a framing error. One whose copy of CONTROL.statistics was
+    // clear restarts the count, because its statistics were not updated. statistics_enable still
+    // holds that copy at E(2047) + 10, since the next line cannot start before E(2047) + 65.
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             settle_count <= 8'd0;
-        end else if (wb_end & wb_last & line_open & (settle_count != 8'd255)) begin
-            settle_count <= settle_count + 8'd1;
+        end else if (wb_end & wb_last & line_open) begin
+            if (!statistics_enable) begin
+                settle_count <= 8'd0;
+            end else if (settle_count != 8'd255) begin
+                settle_count <= settle_count + 8'd1;
+            end
         end
     end
 
