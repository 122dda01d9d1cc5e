diff -ruN a/model/ceq_model.py b/model/ceq_model.py
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -196,7 +196,7 @@
         estimate = align(tap, h0, history.valid)
         value = average(estimate, h1, avg_shift)
         mag = magnitude(value)
-        kept = mag >= threshold
+        kept = mag >= threshold or (h1 != (0, 0) and mag >= threshold >> 1)
         result.taps.append(tap)
         result.estimates.append(estimate)
         result.averaged.append(value)
diff -ruN a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -111,6 +111,8 @@
   logic                    history_zero;
   logic [16:0]             compared;
   logic [13:0]             average_threshold;
+  logic [13:0]             half_thr_min;
+  logic [13:0]             half_threshold_value;
   logic                    keep;
   logic                    keep_restart;
   logic                    keep_average;
@@ -287,13 +289,16 @@
     end
   end
 
-  // The average comparator takes the threshold through kit multiplexers of its own. Their
-  // inputs keep their nets through synthesis, so a metal change can move each one a bit down
-  // and compare against half the threshold.
+  // A tap with a nonzero history is kept at half the threshold. The average comparator is the
+  // one that decides such a tap, so its own multiplexers take each threshold input one bit
+  // down, and bit 13 reads zero.
+  assign half_thr_min = thr_min >> 1;
+  assign half_threshold_value = threshold_value >> 1;
+
   for (genvar k = 0; k < 14; k++) begin : g_average_threshold
     sg13g2_mux2_1 u_select (
-      .A0 (thr_min[k]),
-      .A1 (threshold_value[k]),
+      .A0 (half_thr_min[k]),
+      .A1 (half_threshold_value[k]),
       .S  (threshold_known),
       .X  (average_threshold[k])
     );
