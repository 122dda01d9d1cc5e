diff --git a/model/ceq_model.py b/model/ceq_model.py
--- a/model/ceq_model.py
+++ b/model/ceq_model.py
@@ -54,6 +54,8 @@
 STATUS_KEPT_OVERFLOW = 0x1
 STATUS_STREAM_LATE = 0x2
 STATUS_MARK_ERR = 0x4
+STATUS_LONG_ECHO = 0x8
+LONG_ECHO_INDEX = GUARD_LEN
 
 KIND_BODY = 0
 KIND_TAP = 1
@@ -669,6 +671,8 @@
         write_history(self.history, second)
         if first.overflow or second.overflow:
             self.status |= STATUS_KEPT_OVERFLOW
+        if any(delay > LONG_ECHO_INDEX for delay in second.kept):
+            self.status |= STATUS_LONG_ECHO
         record.cancel_taps = self.final_taps(second)
         record.spill = [self.ring.read(guard_start + q) for q in range(GUARD_LEN)]
 
@@ -692,6 +696,8 @@
         write_history(self.history, second)
         if first.overflow or second.overflow:
             self.status |= STATUS_KEPT_OVERFLOW
+        if any(delay > LONG_ECHO_INDEX for delay in second.kept):
+            self.status |= STATUS_LONG_ECHO
         record.cancel_taps = self.final_taps(second)
 
         # spill from the final taps
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -345,12 +345,12 @@
 
 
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
@@ -509,7 +509,7 @@
     for delay in (10, 11, 900, 901):
         assert delay in store and delay in index_list, f"main tap {delay} not kept"
     assert record.iteration1.over > ceq.K_MAX and record.k2 == ceq.K_MAX
-    assert model.status == ceq.STATUS_KEPT_OVERFLOW
+    assert model.status & ~ceq.STATUS_LONG_ECHO == ceq.STATUS_KEPT_OVERFLOW
     return [f"check: main taps 10, 11, 900 and 901 in the store and the list, {record.iteration1.over} and "
             f"{record.iteration2.over} taps over the thresholds, {record.k1} store entries after the prune and "
             f"{record.k2} list entries, KEPT_OVERFLOW set"]
@@ -565,7 +565,7 @@
     for record in model.frames:
         store, index_list = kept_delays(record)
         assert store == [0] and 800 in index_list and record.taps[800] != (0, 0)
-    assert model.status == 0
+    assert not model.status & ceq.STATUS_KEPT_OVERFLOW
     return ["check: the echo at 800 stays out of the store and is in the index list of every body"]
 
 
diff --git a/rtl/ceq_merge.sv b/rtl/ceq_merge.sv
--- a/rtl/ceq_merge.sv
+++ b/rtl/ceq_merge.sv
@@ -40,6 +40,7 @@
   output logic signed [15:0] hist_data_i,
   output logic signed [15:0] hist_data_q,
   output logic               kept_overflow_set,
+  output logic               long_echo_set,
   output logic        [15:0] noise_level,
   output logic        [13:0] threshold
 );
@@ -62,6 +63,7 @@
     STATE_LIMIT
   } state_t;
 
+  localparam logic [9:0] LONG_ECHO_INDEX = 10'(ceq_pkg::GUARD_LEN);
   localparam int STAGES = 7;
   localparam int LAST = STAGES - 1;
   localparam int SLOT_BITS = $clog2(K_MAX);
@@ -691,11 +693,14 @@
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
diff --git a/rtl/ceq_regs.sv b/rtl/ceq_regs.sv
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
diff --git a/rtl/ceq_top.sv b/rtl/ceq_top.sv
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
@@ -116,6 +117,7 @@
     .sfi_load_taken   (sfi_load_taken),
     .sfi_current      (sfi_current),
     .status_set       ({mark_error_set, stream_late_set, kept_overflow_set}),
+    .long_echo_set    (long_echo_set),
     .body_done        (body_done),
     .noise_level      (noise_level),
     .threshold        (threshold),
@@ -384,6 +386,7 @@
     .hist_data_i       (hist_data_i),
     .hist_data_q       (hist_data_q),
     .kept_overflow_set (kept_overflow_set),
+    .long_echo_set     (long_echo_set),
     .noise_level       (noise_level),
     .threshold         (threshold)
   );
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1058,6 +1058,8 @@
 cases there from the patched model, so every run above checks the respin's
 streams and registers bit for bit. The entry ``steady_echo`` becomes
 ``steady_echo+hysteresis``, which keeps the list at twelve entries.
+``STATUS`` at the end of ``workload`` then reads 0x8, because that case keeps
+its noise taps 962 and 1,017 in iteration 2.
 
 Hysteresis
 ~~~~~~~~~~
@@ -1108,3 +1110,131 @@
 
 On the frozen base RTL the run fails as it should. Body 2 differs in 945 body samples and one tap, tap 200 is sent
 as zero, and ``KEPT`` reads 1 list entry instead of 2.
+
+Long-echo status
+~~~~~~~~~~~~~~~~
+
+The ``long_echo`` case keeps tap 985 in iteration 2 of both frames, so
+``STATUS.LONG_ECHO`` is set once in each. In the respin ``long_echo`` keeps
+its stream and tap checks and works the bit around those two sets, and
+``reset_core``, which streams the same case, adds two checks.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - When
+     - Access
+     - Expected
+   * - ``long_echo``
+     - frame 0, before the set
+     - read
+     - 0
+   * - ``long_echo``
+     - taken at the edge of the set of frame 0
+     - write 0x8
+     - 0x8 read afterwards, so the set won
+   * - ``long_echo``
+     - after body 0
+     - read, then writes of 0, 0x7 and 0x8, each followed by a read
+     - 0x8, 0x8, 0x8, 0
+   * - ``long_echo``
+     - taken one edge before the set of frame 1
+     - write 0x8
+     - 0x8 read afterwards
+   * - ``long_echo``
+     - ``apb_presetn`` alone, after body 1
+     - read starting in the first cycle after the slave leaves reset
+     - 0x8 with 11 or 12 wait states, ``CONFIG`` kept
+   * - ``long_echo``
+     - ``rst_n`` alone for three ``clk`` edges
+     - read starting in the first ``apb_pclk`` cycle after ``rst_n`` rises
+     - ``apb_pslverr``, or 0 with 6 or 7 wait states, then 0 and ``CONFIG``
+       at its reset value once ``CORE_RESET`` reads 0
+   * - ``reset_core``
+     - taken one edge after the set of frame 0, in the second attempt
+     - write 0x8
+     - 0 read afterwards
+   * - ``reset_core``
+     - body 1, before the second core reset
+     - read
+     - 0x8, and 0 after the reset as before
+
+The set is not seen at the ports, so the bench aims a write at it from two
+timings. The crossing takes a write at the fifth ``clk`` edge after the
+``apb_pclk`` edge that launches it (Sunbird-CEQ specification, section
+Register crossing). At 12 cycles a sample the schedule is fixed from the
+marker of guard k+1, and in this case the set follows that marker by 36,236
+edges in frame 0 and 36,291 in frame 1 (``LONG_ECHO_SET_CYCLES``), which is
+631 edges before the first offer of the body in both. We measured both on the
+respin RTL with a copy of the bench that prints ``u_regs.long_echo_set``, and
+they were the same in both attempts of ``reset_core`` that reach them (seeds
+1, 2, 6 and 7) and in ``long_echo`` with seeds 1, 2, 3 and 9. An
+``apb_pclk`` edge comes only every 2.3 ``clk`` cycles, so the bench holds the
+marker of guard k+1 back by 0 to 5 cycles until an ``apb_pclk`` edge lies at
+least 0.3 ns inside the window that launches the write in time. It then checks that the marker came at the
+predicted cycle, that the write was launched at the planned ``apb_pclk`` edge
+and that the fifth ``clk`` edge after it is the aimed one, and prints that
+edge. In the probe copy ``u_regs.status_write`` and ``long_echo_set`` were
+high at the same edge (93,046 in ``long_echo`` with seed 9).
+
+In ``reset_core`` the clear is aimed after the first core reset. The guard 0
+checks that end that reset wait for the marker of guard 1, which the aim must
+hold back, so the aim is started at the release of ``rst_n`` and runs beside
+them. Their last read comes about 100 cycles after the marker, long before the
+aimed write.
+
+The offsets -1, 0 and +1 give set, set and clear. That pattern holds only if
+the set lands on the measured edge and wins there. A clear that won would
+read 0 at offset 0, a set one edge later would read 0x8 at offset +1, and one
+edge earlier would read 0 at offset 0. Note that the two figures are
+measured on the RTL and are not derived from the specification, which says
+only that the bit is set before the first body sample of the frame is
+offered. They must be measured again whenever the schedule moves, as it did
+when the merge pipeline was shortened and the canceller gained its result
+stage (the set then came 1,245 and 1,219 edges earlier) and again with the
+estimator change, whose iteration 1 decouples against the store (31 edges
+earlier in frame 0 and 14 later in frame 1). Until then
+``long_echo`` and ``reset_core`` fail.
+
+Each of these checks was seen to fail on a bad input, built from a changed
+copy of the respin RTL or bench:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bad input
+     - Run
+     - What failed
+   * - base RTL, no ``LONG_ECHO``
+     - ``long_echo``, ``reset_core``
+     - every read that expects 0x8
+   * - clear wins over the set, and the flop has no reset
+     - ``long_echo``, ``reset_core``
+     - 0 read after the clear at the edge of the set, 0x8 read after a core
+       reset
+   * - every ``STATUS`` write clears, and the APB reset clears as well
+     - ``long_echo``
+     - 0 read after the writes of 0 and 0x7 and after the APB reset
+   * - no clear
+     - ``long_echo``, ``reset_core``
+     - 0x8 read after the write of 0x8, and after the clear one edge after
+       the set
+   * - marker not held back
+     - ``long_echo``
+     - markers of guards 1 and 2 taken one and four cycles before the
+       predicted edge
+   * - ``LONG_ECHO_SET_CYCLES`` two lower for frame 0, and the take counted
+       at the sixth edge
+     - ``reset_core``
+     - the take edge, and 0x8 read after the clear one edge after the set
+   * - first read after the APB reset started one cycle late
+     - ``long_echo``
+     - 10 wait states with seeds 1 and 3. Seeds 2 and 9 give 11, which the
+       check allows.
+
+In the sign-off run on the respin copy the twelve entries took 2,431,099
+cycles. The hysteresis part takes 216,925 of them, about 9%, and the aimed
+clears add a few cycles of marker hold. The sign-off tool reported 52 s to
+67 s for the runs in three sign-offs on a shared machine, against 58 s before
+these checks were added.
diff --git a/tb/ceq_tb.sv b/tb/ceq_tb.sv
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -36,6 +36,11 @@
   localparam int THROTTLE_WINDOWS = 8;
   localparam int THROTTLE_EDGES = 3_784;
 
+  // Edges from the accepted marker of guard k+1 to the LONG_ECHO set of frame k
+  // in the long_echo case at 12 cycles a sample. They are measured on the respin
+  // RTL and must be measured again whenever its schedule moves.
+  localparam int LONG_ECHO_SET_CYCLES [2] = '{36_236, 36_291};
+
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_HOLDOFF = 2;
@@ -60,6 +65,7 @@
   localparam logic [31:0] NOISE_RESET = 32'h0040_0000;
   localparam logic [1:0] KIND_RESTART = 2'd3;
   localparam logic [31:0] THR_MIN_SWEEP = 32'h0000_3FFF;
+  localparam logic [31:0] LONG_ECHO = 32'h0000_0008;
 
   // ports
   logic clk = 1'b0;
@@ -177,6 +183,8 @@
   int feed_gap_span = 0;
   int feed_restart_req = 0;
   int feed_restart_line = 0;
+  int feed_pause_line = -1;
+  int feed_pause_cycles = 0;
   int inject_req = 0;
   logic [24:0] inject_word = '0;
   int ready_mode = READY_ALWAYS;
@@ -232,6 +240,7 @@
   int bodies_done = 0;
   int markers_seen = 0;
   int captured_upto = -1;
+  longint captured_cycle = 0;
   longint marker_cycle [MAX_FRAMES];
   int frame_cycles_max = 0;
   int throttle_edges = 0;
@@ -309,9 +318,11 @@
 
   // At the nominal rate 4,725 samples take exactly 71,875 cycles (15 or 16 apart).
   function automatic int next_gap(input int acc, input int line);
-    if (line >= feed_nominal_from) return (acc + NOMINAL_CYCLES) / FRAME_LEN;
-    if (feed_gap_span > 0) return feed_gap + int'($urandom % (feed_gap_span + 1));
-    return feed_gap;
+    int pause;
+    pause = line == feed_pause_line ? feed_pause_cycles : 0;
+    if (line >= feed_nominal_from) return (acc + NOMINAL_CYCLES) / FRAME_LEN + pause;
+    if (feed_gap_span > 0) return feed_gap + int'($urandom % (feed_gap_span + 1)) + pause;
+    return feed_gap + pause;
   endfunction
 
   // sample feeder, engine and demapper drive
@@ -515,7 +526,10 @@
       end
 
       // frame-start markers
-      if (smp_valid && smp_line >= 0) captured_upto <= smp_line;
+      if (smp_valid && smp_line >= 0) begin
+        captured_upto <= smp_line;
+        captured_cycle <= cycle;
+      end
       if (smp_valid && smp_frame_start && smp_line >= 0 && smp_line % FRAME_LEN == 0) begin
         marker_cycle[smp_line / FRAME_LEN] <= cycle;
         markers_seen <= smp_line / FRAME_LEN + 1;
@@ -1730,8 +1744,20 @@
     $display("[%0d] core reset after %0d register writes", cycle, writes);
     restarts_before = restarts_seen;
     dropped_before = pairs_dropped;
-    core_reset_in_traffic(writes);
-    expect_restart(restarts_before, dropped_before, 1'b1);
+
+    // Guard 0's checks at the end of the reset wait for the marker of guard 1,
+    // which the aimed clear has to hold back, so the aim starts at the release.
+    fork
+      begin
+        core_reset_in_traffic(writes);
+        expect_restart(restarts_before, dropped_before, 1'b1);
+      end
+      begin
+        @(posedge rst_n);
+        aim_long_echo_clear(0, 1);
+      end
+    join
+    check_read(ADDR_STATUS, 32'h0, "LONG_ECHO after a clear one cycle after its set");
 
     // Odd count, reset in the stream of body 1 once the engine holds about
     // 2,000 of its samples. The marker of guard 2 is in by then, so any
@@ -1750,6 +1776,7 @@
       apb_write(ADDR_CONFIG, 32'h0000_0135);
       writes += 1;
     end
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO set by frame 1 before the core reset");
     `WAIT_UNTIL(req_count >= WORDS_PER_BODY + 2000)
     if (range_current >= ranges_total) script_error("no pair is in flight at the core reset in body 1");
     $display("[%0d] core reset after %0d register writes, %0d samples of body 1 taken", cycle, writes, req_count - WORDS_PER_BODY);
@@ -1868,6 +1895,153 @@
     run_bodies(1, 1'b0);
   endtask
 
+  // A STATUS write of LONG_ECHO that the core takes offset edges after the set
+  // of frame k. The marker of guard k+1 is held back by up to five cycles so
+  // that an apb_pclk edge can launch the write five clk edges ahead.
+  task automatic aim_long_echo_clear(input int frame, input int offset);
+    int line;
+    int hold;
+    real clk_at;
+    real clk_period;
+    real pclk_at;
+    real window_start;
+    real launch;
+    longint clk_count;
+    longint marker;
+    longint target;
+    longint taken;
+    bit found;
+    line = (frame + 1) * FRAME_LEN;
+    if (feed_next >= line - 20) begin
+      script_error($sformatf("the marker of guard %0d is too close to aim a STATUS clear", frame + 1));
+      return;
+    end
+
+    // clock edges as simulated
+    @(posedge clk);
+    clk_at = $realtime;
+    clk_count = cycle;
+    repeat (256) @(posedge clk);
+    clk_period = ($realtime - clk_at) / 256.0;
+    @(posedge apb_pclk);
+    pclk_at = $realtime;
+
+    // hold of the marker that puts a launch edge at least 0.3 ns from both clk edges
+    `WAIT_UNTIL(feed_next >= line - 20)
+    @(negedge clk);
+    found = 1'b0;
+    hold = 0;
+    while (!found && hold < 6) begin
+      marker = captured_cycle + longint'(line - captured_upto) * longint'(feed_gap) + longint'(hold);
+      target = marker + longint'(LONG_ECHO_SET_CYCLES[frame]) + longint'(offset);
+      window_start = clk_at + real'(target - 5 - clk_count) * clk_period + 0.3;
+      launch = pclk_at + 20.0 * $ceil((window_start - pclk_at) / 20.0);
+      if (launch <= window_start + clk_period - 0.6) found = 1'b1;
+      else hold++;
+    end
+    if (!found) begin
+      script_error("no apb_pclk edge launches the aimed STATUS clear");
+      return;
+    end
+    feed_pause_line = line;
+    feed_pause_cycles = hold;
+    `WAIT_UNTIL(markers_seen > frame + 1)
+    feed_pause_line = -1;
+    if (marker_cycle[frame + 1] != marker) begin
+      script_error($sformatf("marker of guard %0d taken at cycle %0d, expected %0d", frame + 1, marker_cycle[frame + 1], marker));
+      return;
+    end
+
+    // launch and take
+    #(launch - 15.0 - $realtime);
+    fork
+      apb_write(ADDR_STATUS, LONG_ECHO);
+      begin
+        @(posedge apb_pclk);
+        if ($realtime - launch > 0.01 || launch - $realtime > 0.01 || !apb_psel || apb_penable) begin
+          script_error($sformatf("STATUS clear launched at %.3f ns, planned at %.3f ns", $realtime, launch));
+        end
+        repeat (5) @(posedge clk);
+        taken = cycle;
+      end
+    join
+    if (taken != target) script_error($sformatf("STATUS clear taken at cycle %0d, aimed at %0d", taken, target));
+    $display("[%0d] STATUS clear of LONG_ECHO taken at cycle %0d, %0d after the set of frame %0d (marker held %0d cycles)",
+             cycle, taken, offset, frame, hold);
+  endtask
+
+  // The long_echo case sets LONG_ECHO in both frames. A clear is aimed at the
+  // set in frame 0 and one cycle before it in frame 1, and each reset alone
+  // is applied with the bit set.
+  task automatic test_long_echo(input string name);
+    int writes;
+    int restarts_before;
+    logic [31:0] data;
+    logic error;
+    int waits;
+    bit abandoned;
+    writes = 0;
+    load_case(name);
+    bodies_expected = 2;
+    late_allowed = 1'b0;
+    if (case_bodies < 2 || status_mem[0] != LONG_ECHO) script_error("the long_echo case does not set LONG_ECHO in two bodies");
+    program_case(writes);
+    repeat (3) inject_sample(1'b0);
+    start_feed(12, 0, DEPTH, 3 * FRAME_LEN);
+
+    // frame 0, the set wins over a clear in its cycle
+    check_read(ADDR_STATUS, 32'h0, "STATUS before the first long echo");
+    aim_long_echo_clear(0, 0);
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO after a clear in the cycle of its set");
+    `WAIT_UNTIL(bodies_done > 0)
+    body_checks(0);
+    tap_checks(0);
+
+    // held, and cleared only by a write of 1 to its own bit
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO held after body 0");
+    apb_write(ADDR_STATUS, 32'h0);
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO after a STATUS write of 0");
+    apb_write(ADDR_STATUS, 32'h7);
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO after a clear of the other STATUS bits");
+    apb_write(ADDR_STATUS, LONG_ECHO);
+    check_read(ADDR_STATUS, 32'h0, "LONG_ECHO after a STATUS write of 1");
+
+    // frame 1, a clear one cycle before the set
+    aim_long_echo_clear(1, -1);
+    check_read(ADDR_STATUS, LONG_ECHO, "LONG_ECHO after a clear one cycle before its set");
+    `WAIT_UNTIL(bodies_done > 1)
+    body_checks(1);
+    tap_checks(1);
+    wait_symbols_done();
+    feed_enable = 1'b0;
+
+    // APB reset alone, then a read in the first cycle after the slave leaves reset
+    pulse_apb_reset();
+    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, waits, abandoned);
+    if (error || abandoned || waits < 11 || waits > 12) begin
+      script_error($sformatf("first STATUS read after an APB reset: pslverr %b abandoned %b, %0d wait states", error, abandoned, waits));
+    end
+    if (data !== LONG_ECHO) script_error($sformatf("STATUS read %08h after an APB reset, LONG_ECHO must stay set", data));
+    check_read(ADDR_CONFIG, config_mem[0], "CONFIG after an APB reset");
+
+    // core reset alone, then a read in the first apb_pclk cycle after rst_n rises
+    restarts_before = restarts_seen;
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(posedge clk);
+    #(real'($urandom % 8000) / 1000.0);
+    rst_n = 1'b1;
+    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, waits, abandoned);
+    if (abandoned || (!error && (waits < 6 || waits > 7 || data !== 32'h0))) begin
+      script_error($sformatf("first STATUS read after a core reset: pslverr %b abandoned %b, %0d wait states, read %08h",
+                             error, abandoned, waits, data));
+    end
+    wait_core_ready();
+    check_read(ADDR_STATUS, 32'h0, "LONG_ECHO after a core reset");
+    check_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a core reset");
+    expect_restart(restarts_before, pairs_dropped, 1'b0);
+  endtask
+
   task automatic pulse_core_reset();
     #(real'($urandom % 8000) / 1000.0);
     rst_n = 1'b0;
@@ -2328,6 +2502,7 @@
     else if (name == "reset_apb") test_reset_apb(stream_case);
     else if (name == "collide") test_collide();
     else if (name == "reset_sweep") test_reset_sweep();
+    else if (name == "long_echo") test_long_echo(stream_case);
     else test_stream(stream_case, stream_bodies, stream_gap, stream_span, stream_nominal, stream_late);
 
     // what the case must exercise
