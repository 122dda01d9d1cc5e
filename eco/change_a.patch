diff --git a/design.json b/design.json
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
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -295,9 +295,12 @@
     return result
 
 
-def first_iteration(taps, threshold):
+def first_iteration(taps, threshold, history=None):
     """Iteration 1 of revision 2 on the fresh correlation, with the store kept as the RTL keeps it.
     Each tap from 511 on whose lower partner is in the store is decoupled against it."""
+    # The drain comparator admits a tap with a nonzero history from half of T. The prune to T_f
+    # ignores the history.
+    held = [history.read(delay)[1] != (0, 0) for delay in range(NUM_TAPS)] if history else [False] * NUM_TAPS
     result = MergeResult()
     store = {}
     ranked = []
@@ -326,7 +329,7 @@
         mags.append(mag)
 
         # rank: the 32 largest at or over T, ties to the lower index
-        if mag >= threshold:
+        if mag >= threshold or (held[delay] and mag >= threshold >> 1):
             key = (mag, -delay)
             if len(ranked) == K_MAX and key < ranked[-1][0]:
                 continue
@@ -362,7 +365,9 @@
         estimate = align(tap, h0, history.valid)
         value = average(estimate, h1, avg_shift)
         mag = magnitude(value)
+        # The drain comparator keeps a tap with a nonzero history from half of T_keep.
         kept = mag >= threshold and (h1 != (0, 0) or magnitude(h0) >= threshold)
+        kept = kept or (h1 != (0, 0) and mag >= threshold >> 1)
         result.taps.append(tap)
         result.estimates.append(estimate)
         result.averaged.append(value)
@@ -671,7 +676,7 @@
         # iteration 1, threshold lifted to the peak
         window = self.ring.read_span(guard_start, WINDOW_LEN)
         taps = correlate(*window, record.next_phase)
-        first = first_iteration(taps, self.threshold)
+        first = first_iteration(taps, self.threshold, self.history)
         record.iteration1 = first
         store = first.store()
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -569,6 +569,29 @@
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
@@ -590,6 +613,17 @@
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
@@ -641,6 +675,15 @@
          seed=6, bodies=2, thr_min=110, sfi=0xC9, check=check_sfi_high, estimator=REVISED,
          echoes=[Echo(0, 1.0, 0)] + [Echo(20 + 31 * n, 0.6 if n == 29 else 0.3, 61 * n) for n in range(30)]),
 
+    # A new tap needs T_k in two guards, so the echo rises to 0.04 in guard 1 and 0.07 in guard 2 to be
+    # kept in body 1, and its value in body 0 and body 2 lies between T_k / 2 and T_k.
+    Case("hysteresis", "an echo at delay 200 of 0.01, 0.04 from guard 1, 0.07 from guard 2 and 0.02 in the "
+         "opposite phase from guard 3, AVG_SHIFT 0",
+         seed=7, bodies=3, config=0x018, check=check_hysteresis,
+         echoes=[Echo(0, 1.0, 0)] + stepped_echo(200, [(None, 0.01, 30), (ceq.FRAME_LEN, 0.04, 30),
+                                                       (2 * ceq.FRAME_LEN, 0.07, 30),
+                                                       (3 * ceq.FRAME_LEN, 0.02, 210)])),
+
     # Channels of the design review, as make review-cases builds them: no noise, body RMS 300
     Case("single_path", "review case 1, one path at delay 0, THR_MIN at 10% of the path",
          seed=21, bodies=3, body_rms=300.0, noise_sigma=0.0, threshold_share=0.1, estimator=REVISED,
diff --git a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -198,6 +198,8 @@
   logic [16:0]             magnitude_next;
   logic [16:0]             magnitude_average;
   logic [13:0]             average_threshold;
+  logic [13:0]             half_threshold;
+  logic [13:0]             half_keep_threshold;
   logic                    keep;
   logic                    keep_restart;
   logic                    keep_average;
@@ -508,13 +510,16 @@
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
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1049,5 +1049,62 @@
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
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -25,6 +25,7 @@
   localparam int RESTART_EDGE = 3;
   localparam int SWEEP_STEPS = 61;
   localparam real SWEEP_STEP_NS = 4.0;
+  localparam int HYSTERESIS_TAP = 200;
 
   // The throttled engine refuses 12 edges and then takes a window of 1 to 8
   // edges, the windows in turn. A window asks for at most the eight taps that
@@ -2310,6 +2311,10 @@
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
@@ -2341,6 +2346,7 @@
       end
       if (!found) script_error("long_echo case keeps no tap beyond 945");
     end
+    if (case_name == "hysteresis") hysteresis_checks();
     if (case_name == "steady_echo") begin
       for (int b = 1; b < bodies_expected; b++) begin
         found = 1'b0;
@@ -2365,6 +2371,30 @@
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
