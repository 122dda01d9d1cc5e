diff --git a/design.json b/design.json
index 8a83ecb..5dae6d9 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=reset_apb +seed=7",
       "+test=collide+reset_sweep +seed=8",
       "+test=long_echo +seed=9",
-      "+test=steady_echo +seed=10",
+      "+test=steady_echo+hysteresis +seed=10",
       "+test=sfi +seed=11",
       "+test=head_echo+full_scale+weak_echo +seed=12"
     ]
diff --git a/model/ceq_model.py b/model/ceq_model.py
index 4e939d2..5aa46aa 100644
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -305,6 +305,7 @@ def merge_revised(taps, history, threshold, avg_shift, kept_store=None):
     result = MergeResult()
     added = dict(kept_store or [])
     mags = []
+    held = []
     for delay, tap in enumerate(taps):
         back = added.get(delay, (0, 0))
         tap = (saturate(tap[0] + back[0], 16), saturate(tap[1] + back[1], 16))
@@ -315,13 +316,19 @@ def merge_revised(taps, history, threshold, avg_shift, kept_store=None):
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
diff --git a/model/gen_cases.py b/model/gen_cases.py
index da30acb..799a394 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -491,6 +491,29 @@ def check_weak_echo(model):
     return ["check: the echo at 800 stays out of the store and is in the index list of every body"]
 
 
+def check_hysteresis(model, delay=200):
+    """Tap 200 lies between T_k / 2 and T_k in bodies 0 and 2, with a zero and a nonzero history."""
+    notes = []
+    held = False
+    for record in model.frames:
+        second = record.iteration2
+        mag = ceq.magnitude(second.averaged[delay])
+        keep = second.threshold
+        kept = delay in second.kept
+        notes.append(f"body {record.index}: tap {delay} mag {mag} T_k {keep}, history {'nonzero' if held else 'zero'}, "
+                     f"kept {kept}, sent {record.taps[delay]}, K2 {record.k2}")
+        if record.index == 1:
+            assert mag >= keep and kept, f"tap {delay} not kept from T_k in body 1"
+        else:
+            assert keep >> 1 <= mag < keep, f"tap {delay} outside T_k / 2 .. T_k in body {record.index}"
+            assert kept == held and (record.taps[delay] != (0, 0)) == held, f"tap {delay} in body {record.index}"
+        held = second.averaged[delay] != (0, 0) and second.over_threshold[delay]
+    assert model.status == 0
+    notes.insert(0, f"check: tap {delay} dropped in body 0 with a zero history and kept in body 2 with a nonzero "
+                    f"one, both times between T_k / 2 and T_k, STATUS 0")
+    return notes
+
+
 def path_notes(case, model):
     notes = []
     for delay, gain, tolerance in case.paths:
@@ -512,6 +535,17 @@ def sinc_path(center, span=30):
     return echoes
 
 
+def stepped_echo(delay, steps):
+    """One echo whose gain changes at the given samples, as a sum of echoes that start there."""
+    echoes = []
+    before = 0j
+    for since, amplitude, angle in steps:
+        step = cmath.rect(amplitude, math.radians(angle)) - before
+        echoes.append(Echo(delay, abs(step), math.degrees(cmath.phase(step)), since=since))
+        before += step
+    return echoes
+
+
 CASE_LIST = [
     Case("workload", "six paths, two of them beyond the cyclic extension, default registers",
          seed=1, bodies=3, body_rms=300.0, check=check_workload,
@@ -556,6 +590,11 @@ CASE_LIST = [
          "threshold in iteration 1 with the coupled tap 511",
          seed=6, bodies=2, thr_min=110, sfi=0xC9, check=check_sfi_high, estimator=REVISED,
          echoes=[Echo(0, 1.0, 0)] + [Echo(20 + 31 * n, 0.3, 61 * n) for n in range(30)]),
+    Case("hysteresis", "an echo at delay 200 of 0.024, then 0.07 from guard 2 and 0.02 in the opposite phase "
+         "from guard 3, AVG_SHIFT 0",
+         seed=7, bodies=3, config=0x018, check=check_hysteresis,
+         echoes=[Echo(0, 1.0, 0)] + stepped_echo(200, [(None, 0.024, 30), (2 * ceq.FRAME_LEN, 0.07, 30),
+                                                       (3 * ceq.FRAME_LEN, 0.02, 210)])),
 
     # Channels of the design review, as make review-cases builds them: no noise, body RMS 300
     Case("single_path", "review case 1, one path at delay 0, THR_MIN at 10% of the path",
diff --git a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
index 405024c..ea49f12 100644
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -187,6 +187,8 @@ module ceq_merge #(
   logic [16:0]             magnitude_next;
   logic [16:0]             magnitude_average;
   logic [13:0]             average_threshold;
+  logic [13:0]             half_threshold;
+  logic [13:0]             half_keep_threshold;
   logic                    keep;
   logic                    keep_restart;
   logic                    keep_average;
@@ -472,13 +474,16 @@ module ceq_merge #(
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
diff --git a/tb/README.rst b/tb/README.rst
index 215c389..f118444 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -749,5 +749,62 @@ and mutants will be slow. A run passes
 when its last line is ``BENCH PASS``. Misses that are still open are listed
 in ``signoff/pending``.
 
-The respin adds runs for its two changes. They are kept with its RTL in the
-patches of ``eco/`` and described in the patched copy of this file.
+Respin runs
+-----------
+
+The respin's RTL, model, case generator and bench additions are kept as the
+patches ``eco/change_a.patch`` and ``eco/change_b.patch``. ``make respin-rtl
+respin-cases`` applies them to a copy in ``build/respin`` and regenerates the
+cases there from the patched model, so every run above checks the respin's
+streams and registers bit for bit. The entry ``steady_echo`` becomes
+``steady_echo+hysteresis``, which keeps the list at twelve entries.
+
+Hysteresis
+~~~~~~~~~~
+
+The ``hysteresis`` case has one path at delay 0 and an echo at delay 200 whose
+gain changes at guards 2 and 3, with ``AVG_SHIFT`` 0 so that the average is
+the aligned estimate itself. It runs three bodies at 12 cycles. Tap 200 then
+lies between ``T_k / 2`` and ``T_k`` in bodies 0 and 2, once with a zero
+history and once with the nonzero history that body 1 leaves. The figures
+below are from the case's ``summary.txt``.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Body
+     - Echo at guard k+1
+     - ``mag`` of tap 200
+     - ``T_k``
+     - History of tap 200
+     - Tap 200 sent
+     - ``KEPT`` list entries
+   * - 0
+     - 0.024
+     - 81
+     - 105
+     - zero
+     - zero
+     - 1
+   * - 1
+     - 0.07
+     - 150
+     - 105
+     - zero
+     - nonzero
+     - 2
+   * - 2
+     - 0.02, opposite phase
+     - 83
+     - 105
+     - nonzero
+     - nonzero
+     - 2
+
+The bench checks that tap 200 is sent with kind 1 as zero where the model
+drops it and nonzero where the model keeps it, and it reads ``KEPT`` once more
+after body 2, where the list must count the tap. The streams and ``KEPT``
+after every body are compared as in the other runs.
+
+On the frozen base RTL the run fails as it should. Body 2 differs in 945 body samples and one tap, tap 200 is sent
+as zero, and ``KEPT`` reads 1 list entry instead of 2.
diff --git a/tb/ceq_tb.sv b/tb/ceq_tb.sv
index c65e6a0..64c6b4f 100644
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -23,6 +23,7 @@ module ceq_tb;
   localparam int RESTART_EDGE = 3;
   localparam int SWEEP_STEPS = 61;
   localparam real SWEEP_STEP_NS = 4.0;
+  localparam int HYSTERESIS_TAP = 200;
 
   // The throttled engine refuses 12 edges and then takes a window of 1 to 8
   // edges, the windows in turn. A window asks for at most the eight taps that
@@ -2027,6 +2028,10 @@ module ceq_tb;
         part_cycles = 220_000;
         stream_bodies = 2;
       end
+      "hysteresis": begin
+        part_cycles = 280_000;
+        stream_bodies = 3;
+      end
       "sfi_high", "single_path", "head_echo", "off_grid", "full_scale", "weak_echo": ;
       default: begin
         script_error($sformatf("unknown test %s", name));
@@ -2057,6 +2062,7 @@ module ceq_tb;
       end
       if (!found) script_error("long_echo case keeps no tap beyond 945");
     end
+    if (case_name == "hysteresis") hysteresis_checks();
     if (case_name == "steady_echo") begin
       for (int b = 1; b < bodies_expected; b++) begin
         found = 1'b0;
@@ -2069,6 +2075,30 @@ module ceq_tb;
     $display("[%0d] part %s ends with %0d errors so far", cycle, name, monitor_errors + script_errors + apb_monitor_errors);
   endtask
 
+  // Tap 200 lies between T_k / 2 and T_k in bodies 0 and 2, with a zero
+  // history in body 0 and a nonzero one in body 2. KEPT still holds body 2's
+  // counts, because the feed stops before the window of guard 4.
+  task automatic hysteresis_checks();
+    logic [31:0] data;
+    bit kept;
+    bit sent;
+    for (int b = 0; b < 3; b++) begin
+      kept = request_mem[b * WORDS_PER_BODY + BODY_LEN + HYSTERESIS_TAP][27:0] != 28'h0;
+      sent = sent_taps[b][HYSTERESIS_TAP] != 28'h0;
+      if (kept != (b > 0)) script_error($sformatf("hysteresis case %s tap %0d in body %0d", kept ? "keeps" : "drops", HYSTERESIS_TAP, b));
+      if (sent != kept) begin
+        script_error($sformatf("tap %0d of body %0d sent %s, the model %s it", HYSTERESIS_TAP, b,
+                               sent ? "nonzero" : "as zero", kept ? "keeps" : "drops"));
+      end
+    end
+    if (registers_mem[2][5:0] != registers_mem[1][5:0]) script_error("hysteresis case does not keep tap 200 in the list of body 2");
+    apb_read(ADDR_KEPT, data);
+    if (data[5:0] !== registers_mem[2][5:0]) begin
+      script_error($sformatf("KEPT shows %0d list entries after body 2, the model keeps %0d with tap %0d", data[5:0],
+                             registers_mem[2][5:0], HYSTERESIS_TAP));
+    end
+  endtask
+
   task automatic check_overflow();
     logic [31:0] data;
     string count;
