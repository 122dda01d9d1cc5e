diff -ruN a/model/ceq_model.py b/model/ceq_model.py
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -277,6 +277,7 @@
     result = MergeResult()
     added = dict(kept_store or [])
     mags = []
+    held = []
     for delay, tap in enumerate(taps):
         back = added.get(delay, (0, 0))
         tap = (saturate(tap[0] + back[0], 16), saturate(tap[1] + back[1], 16))
@@ -287,13 +288,19 @@
         result.estimates.append(estimate)
         result.averaged.append(value)
         mags.append(magnitude(value))
+        held.append(h1 != (0, 0))
 
+    # The drain comparator keeps a tap with a nonzero history from half its threshold (T in
+    # iteration 1, T_keep in iteration 2). The prune to T_f in iteration 1 ignores the history.
+    drain_threshold = threshold
     result.peak = max(mags)
     if kept_store is None:
         threshold = max(threshold, result.peak >> PEAK_SHIFT)
     result.threshold = threshold
     for delay, mag in enumerate(mags):
-        kept = mag >= threshold
+        kept = mag >= drain_threshold or (held[delay] and mag >= drain_threshold >> 1)
+        if kept_store is None:
+            kept = kept and mag >= threshold
         result.over_threshold.append(kept)
         if kept:
             result.kept.append(delay)
diff -ruN a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -144,6 +144,8 @@
   logic [16:0]             magnitude_next;
   logic [16:0]             magnitude_average;
   logic [13:0]             average_threshold;
+  logic [13:0]             half_threshold;
+  logic [13:0]             half_keep_threshold;
   logic                    keep;
   logic                    keep_restart;
   logic                    keep_average;
@@ -403,13 +405,16 @@
     end
   end
 
-  // The average comparator decides every tap with a nonzero history. It takes the drain threshold
-  // through kit multiplexers of its own, whose inputs keep their nets through synthesis, so that
-  // a metal change can move each one a bit down and compare against half the threshold.
+  // A tap with a nonzero history is kept from half the drain threshold. The average comparator is
+  // the one that decides such a tap, so its own multiplexers take each threshold input one bit
+  // down, and bit 13 reads zero. The prune in iteration 1 still compares with T_f alone.
+  assign half_threshold = threshold >> 1;
+  assign half_keep_threshold = keep_threshold >> 1;
+
   for (genvar k = 0; k < 14; k++) begin : g_average_threshold
     sg13g2_mux2_1 u_select (
-      .A0 (threshold[k]),
-      .A1 (keep_threshold[k]),
+      .A0 (half_threshold[k]),
+      .A1 (half_keep_threshold[k]),
       .S  (second),
       .X  (average_threshold[k])
     );
