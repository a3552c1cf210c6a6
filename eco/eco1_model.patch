diff --git a/model/dpc_model.py b/model/dpc_model.py
index 8457c18..be3f636 100644
--- a/model/dpc_model.py
+++ b/model/dpc_model.py
@@ -533,8 +533,11 @@ class Model:
         line.status = "complete"
         self._write_back(line, LINE_SAMPLES)
         if line.kind == OPEN:
-            self.settle_count = min(self.settle_count + 1, 255)
-            self.settle_edges.append(edge + SETTLE_DELAY)
+            if line.shadow["CONTROL"] & 4:
+                self.settle_count = min(self.settle_count + 1, 255)
+            else:
+                self.settle_count = 0
+            self.settle_edges.append((edge + SETTLE_DELAY, self.settle_count))
         self.band_a_busy_until = edge + BAND_A_TAIL
         self.receiving = None
         self.ingress_state = "idle"
@@ -808,7 +811,10 @@ class Model:
             for loaded, value, _ in self.shadow_settle:
                 if loaded <= after:
                     settle = value
-            count = min(255, sum(1 for moved in self.settle_edges if moved <= after))
+            count = 0
+            for moved, value in self.settle_edges:
+                if moved <= after:
+                    count = value
             judged = count >= settle
             return int(busy) | (synchronized << 1) | (int(judged) << 2)
         return 0
