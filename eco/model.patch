--- a/model/block.py
+++ b/model/block.py
@@ -507,7 +507,7 @@
             if edge >= epoch["end"]:
                 break
             valid_out[edge] = valid[n]
-            data_out[edge] = join(out_i[n], out_q[n])
+            data_out[edge] = join(out_i[n], out_q[n]) if valid[n] else 0
 
     def _flags(self, count):
         timeline = []
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -520,6 +520,12 @@
     for base in strobes:
         for k, (i, q) in enumerate(corners):
             scenario.sample(base + 20 + 2 * k, i, q)
+
+    # invalid samples while the pulses play, between the corners, in the tails and across both ends
+    for base in strobes:
+        for begin, length in ((21, 1), (27, 1), (33, 1), (36, 4), (200, 16), (530, 40), (-500, 20)):
+            for edge in range(base + begin, base + begin + length):
+                scenario.lines[edge].cin_valid = 0
     scenario.finish(end)
 
     def check(result):
