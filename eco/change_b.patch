diff -ruN a/model/ceq_model.py b/model/ceq_model.py
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -43,6 +43,8 @@
 STATUS_KEPT_OVERFLOW = 0x1
 STATUS_STREAM_LATE = 0x2
 STATUS_MARK_ERR = 0x4
+STATUS_LONG_ECHO = 0x8
+LONG_ECHO_INDEX = GUARD_LEN
 
 KIND_BODY = 0
 KIND_TAP = 1
@@ -577,6 +579,8 @@
         write_history(self.history, second)
         if first.overflow or second.overflow:
             self.status |= STATUS_KEPT_OVERFLOW
+        if any(delay > LONG_ECHO_INDEX for delay in second.kept):
+            self.status |= STATUS_LONG_ECHO
         record.cancel_taps = self.final_taps(second)
         record.spill = [self.ring.read(guard_start + q) for q in range(GUARD_LEN)]
 
@@ -600,6 +604,8 @@
         write_history(self.history, second)
         if first.overflow or second.overflow:
             self.status |= STATUS_KEPT_OVERFLOW
+        if any(delay > LONG_ECHO_INDEX for delay in second.kept):
+            self.status |= STATUS_LONG_ECHO
         record.cancel_taps = self.final_taps(second)
 
         # spill from the final taps
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -317,12 +317,12 @@
 
 
 def check_workload(model):
-    assert model.status == 0, "workload must not overflow"
+    assert not model.status & ceq.STATUS_KEPT_OVERFLOW, "workload must not overflow"
     for record in model.frames:
         store, index_list = kept_delays(record)
         for delay in (0, 9, 41, 163, 388, 702):
             assert delay in store and delay in index_list, f"path {delay} dropped in body {record.index}"
-    return ["check: every path kept in both iterations of every body, STATUS 0"]
+    return ["check: every path kept in both iterations of every body, KEPT_OVERFLOW clear"]
 
 
 def check_kept_cap(model):
@@ -405,7 +405,7 @@
     for delay in (10, 11, 900, 901):
         assert delay in store and delay in index_list, f"main tap {delay} not kept"
     assert record.k1 == ceq.K_MAX and record.k2 == ceq.K_MAX
-    assert model.status == ceq.STATUS_KEPT_OVERFLOW
+    assert (model.status & ~ceq.STATUS_LONG_ECHO) == ceq.STATUS_KEPT_OVERFLOW
     return [f"check: main taps 10, 11, 900 and 901 in the store and the list, {record.iteration1.over} and "
             f"{record.iteration2.over} taps over the thresholds, KEPT_OVERFLOW set"]
 
@@ -414,7 +414,7 @@
     for record in model.frames:
         store, index_list = kept_delays(record)
         assert store == [0, 511] and 800 in index_list and record.taps[800] != (0, 0)
-    assert model.status == 0
+    assert not model.status & ceq.STATUS_KEPT_OVERFLOW
     return ["check: the echo at 800 stays out of the store and is in the index list of every body"]
 
 
diff -ruN a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -34,6 +34,7 @@
   output logic signed [15:0] hist_data_i,
   output logic signed [15:0] hist_data_q,
   output logic               kept_overflow_set,
+  output logic               long_echo_set,
   output logic        [15:0] noise_level,
   output logic        [13:0] threshold
 );
@@ -56,6 +57,7 @@
     STATE_LIMIT
   } state_t;
 
+  localparam logic [9:0] LONG_ECHO_INDEX = 10'(ceq_pkg::GUARD_LEN);
   localparam int STAGES = 7;
   localparam int LAST = STAGES - 1;
   localparam int SLOT_BITS = $clog2(K_MAX);
@@ -563,11 +565,14 @@
       list_count <= '0;
       noise_sum <= '0;
       kept_overflow_set <= 1'b0;
+      long_echo_set <= 1'b0;
       merged_taps <= '0;
       peak <= '0;
       left_out <= '0;
       left_out_valid <= 1'b0;
     end else begin
+      // Taps reach the pipeline only while a merge runs, so the state needs no term here.
+      long_echo_set <= stage_valid[LAST] & keep & second & (index[LAST] > LONG_ECHO_INDEX);
       kept_overflow_set <= (candidate & rank_full & second)
                          | (prune_active & (prune_read == kept_count) & ~prune_loaded
                             & left_out_valid & (left_out >= 17'(frame_threshold)));
diff -ruN a/rtl/ceq_regs.sv b/rtl/ceq_regs.sv
--- a/rtl/ceq_regs.sv
+++ b/rtl/ceq_regs.sv
@@ -28,6 +28,7 @@
   input  logic        sfi_load_taken,
   input  logic [7:0]  sfi_current,
   input  logic [2:0]  status_set,
+  input  logic        long_echo_set,
   input  logic        body_done,
   input  logic [15:0] noise_level,
   input  logic [13:0] threshold,
@@ -304,6 +305,7 @@
   logic       status_write;
   logic [7:0] sfi_reduced;
   logic [2:0] status;
+  logic       long_echo;
   logic [15:0] frames;
 
   assign write_strobe = request_fire && held_write;
@@ -361,6 +363,17 @@
     end
   end
 
+  // Long-echo status, on a spare flop; a set wins over a clear as for the other bits
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      long_echo <= 1'b0;
+    end else if (long_echo_set) begin
+      long_echo <= 1'b1;
+    end else if (status_write && held_data[3]) begin
+      long_echo <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       frames <= '0;
@@ -370,16 +383,7 @@
   end
 
   // Core register reads
-  // STATUS bit 3 is reserved. It reads an inverter with its input tied high, which keeps a
-  // named net and its term in the read logic, where a tie cell would be replaced during
-  // floorplanning. The respin moves that net's load to the flop of the new bit.
   logic [31:0] core_read_value;
-  logic        status_reserved;
-
-  sg13g2_inv_1 u_status_reserved (
-    .A (1'b1),
-    .Y (status_reserved)
-  );
 
   always_comb begin
     core_read_value = '0;
@@ -397,7 +401,7 @@
       end
       REG_STATUS: begin
         core_read_value[2:0] = status;
-        core_read_value[3] = status_reserved;
+        core_read_value[3] = long_echo;
       end
       REG_NOISE: begin
         core_read_value[15:0] = noise_level;
diff -ruN a/rtl/ceq_top.sv b/rtl/ceq_top.sv
--- a/rtl/ceq_top.sv
+++ b/rtl/ceq_top.sv
@@ -84,6 +84,7 @@
   logic [7:0]  sfi_current;
   logic [7:0]  sfi_previous;
   logic        kept_overflow_set;
+  logic        long_echo_set;
   logic        stream_late_set;
   logic        mark_error_set;
   logic        body_done;
@@ -114,6 +115,7 @@
     .sfi_load_taken   (sfi_load_taken),
     .sfi_current      (sfi_current),
     .status_set       ({mark_error_set, stream_late_set, kept_overflow_set}),
+    .long_echo_set    (long_echo_set),
     .body_done        (body_done),
     .noise_level      (noise_level),
     .threshold        (threshold),
@@ -368,6 +370,7 @@
     .hist_data_i       (hist_data_i),
     .hist_data_q       (hist_data_q),
     .kept_overflow_set (kept_overflow_set),
+    .long_echo_set     (long_echo_set),
     .noise_level       (noise_level),
     .threshold         (threshold)
   );
