`timescale 1ns/1ps

// Top-level testbench of ceq_top
module ceq_tb;

  localparam int GUARD_LEN = 945;
  localparam int BODY_LEN = 3780;
  localparam int FRAME_LEN = 4725;
  localparam int WINDOW_LEN = 1751;
  localparam int NUM_TAPS = 1024;
  localparam int RING_LEN = 7168;
  localparam int K_MAX = 32;
  localparam int SUPERFRAME_LEN = 200;
  localparam int WORDS_PER_BODY = BODY_LEN + NUM_TAPS;
  localparam int DEPTH = 65536;
  localparam int QUEUE_DEPTH = 256;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_RANGES = 64;
  localparam int RESPONSE_DELAY = 256;
  localparam int TAP_BODIES = 4;
  localparam int FIRST_PASS_POSITION = 750;
  localparam int STEADY_TAP = 150;
  localparam int MAX_PATHS = 8;
  localparam int NOMINAL_CYCLES = 71875;
  localparam int RESTART_EDGE = 3;
  localparam int SWEEP_STEPS = 61;
  localparam real SWEEP_STEP_NS = 4.0;

  // The throttled engine refuses 12 edges and then takes a window of 1 to 8
  // edges, the windows in turn. A window asks for at most the eight taps that
  // the block holds and 12 edges refill them, so every ready edge must move a
  // tap. Then 28 rounds of windows move 1,008 taps in 3,696 edges, and windows
  // 1 to 5 and one edge of window 6 move the last 16 in 88.
  localparam int THROTTLE_REFUSED = 12;
  localparam int THROTTLE_WINDOWS = 8;
  localparam int THROTTLE_EDGES = 3_784;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLDOFF = 2;
  localparam int READY_PERIODIC = 3;

  // the interface's bound, from a pair's move to the first offer of its symbol
  localparam int EQ_LATENCY_LIMIT = 13;

  // In long_echo the prune of guard 0 moves three entries, one a cycle, and
  // a move is pending in the cycles that follow edges 941 to 943 after the
  // edge that takes window position 1,750 at 12 cycles a sample.
  localparam int PRUNE_MOVE_EDGE = 941;
  localparam int PRUNE_RESETS = 3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_BUS_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CONFIG = 8'h10;
  localparam logic [7:0] ADDR_THR_MIN = 8'h14;
  localparam logic [7:0] ADDR_SFI = 8'h18;
  localparam logic [7:0] ADDR_STATUS = 8'h1C;
  localparam logic [7:0] ADDR_NOISE = 8'h20;
  localparam logic [7:0] ADDR_FRAMES = 8'h24;
  localparam logic [7:0] ADDR_KEPT = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0218;
  localparam logic [31:0] THR_MIN_RESET = 32'h0000_0040;
  localparam logic [31:0] NOISE_RESET = 32'h0040_0000;
  localparam logic [1:0] KIND_RESTART = 2'd3;
  localparam logic [31:0] THR_MIN_SWEEP = 32'h0000_3FFF;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic smp_frame_start = 1'b0;
  logic tfm_req_valid;
  logic tfm_req_ready = 1'b0;
  logic [13:0] tfm_req_i;
  logic [13:0] tfm_req_q;
  logic [1:0] tfm_req_kind;
  logic tfm_req_last;
  logic tfm_rsp_valid = 1'b0;
  logic tfm_rsp_ready;
  logic [15:0] tfm_rsp_x_i = '0;
  logic [15:0] tfm_rsp_x_q = '0;
  logic [15:0] tfm_rsp_h_i = '0;
  logic [15:0] tfm_rsp_h_q = '0;
  logic [11:0] tfm_rsp_index = '0;
  logic tfm_rsp_last = 1'b0;
  logic dmp_valid;
  logic dmp_ready = 1'b0;
  logic [11:0] dmp_sym_i;
  logic [11:0] dmp_sym_q;
  logic [7:0] dmp_csi;
  logic [11:0] dmp_index;
  logic dmp_last;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ceq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_frame_start(smp_frame_start),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tfm_req_valid(tfm_req_valid),
    .tfm_req_ready(tfm_req_ready),
    .tfm_req_i(tfm_req_i),
    .tfm_req_q(tfm_req_q),
    .tfm_req_kind(tfm_req_kind),
    .tfm_req_last(tfm_req_last),
    .tfm_rsp_valid(tfm_rsp_valid),
    .tfm_rsp_ready(tfm_rsp_ready),
    .tfm_rsp_x_i(tfm_rsp_x_i),
    .tfm_rsp_x_q(tfm_rsp_x_q),
    .tfm_rsp_h_i(tfm_rsp_h_i),
    .tfm_rsp_h_q(tfm_rsp_h_q),
    .tfm_rsp_index(tfm_rsp_index),
    .tfm_rsp_last(tfm_rsp_last),
    .dmp_valid(dmp_valid),
    .dmp_ready(dmp_ready),
    .dmp_sym_i(dmp_sym_i),
    .dmp_sym_q(dmp_sym_q),
    .dmp_csi(dmp_csi),
    .dmp_index(dmp_index),
    .dmp_last(dmp_last)
  );

  // vector case
  logic [24:0] sample_mem [DEPTH];
  logic [31:0] request_mem [DEPTH];
  logic [76:0] response_mem [DEPTH];
  logic [44:0] symbol_mem [DEPTH];
  logic [31:0] config_mem [4];
  logic [31:0] status_mem [1];
  logic [63:0] registers_mem [MAX_FRAMES];
  logic [63:0] guard_mem [2];
  logic [63:0] paths_mem [MAX_PATHS];
  string case_name = "";
  int case_bodies = 0;
  int sfi_first = 0;

  // run settings, written by the test sequence only
  string test_name = "workload";
  string part_name = "";
  int seed = 1;
  real period_ns = 8.695;
  real pclk_phase_ns = 0.0;
  longint watchdog_cycles = 64'd4_000_000;
  int bodies_expected = 0;
  bit feed_enable = 1'b0;
  int feed_end = 0;
  int feed_gap = 12;
  int feed_nominal_from = 0;
  int feed_gap_span = 0;
  int feed_restart_req = 0;
  int feed_restart_line = 0;
  int inject_req = 0;
  logic [24:0] inject_word = '0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int holdoff_cycles = 0;
  int dmp_mode = READY_ALWAYS;
  int dmp_percent = 100;
  int dmp_burst_span = 4;
  int dmp_period = 40;
  bit rsp_gaps = 1'b0;
  bit late_allowed = 1'b0;
  int prerelease_req = 0;
  int prerelease_body = 0;
  int restart_holdoff = 0;
  int offer_expected = -1;
  bit offer_checked = 1'b0;
  int throttle_body = -1;
  bit throttle_checked = 1'b0;
  int script_errors = 0;

  // the specification's figures for the case, -1 where it leaves one open
  int expect_store = -1;
  int expect_list = -1;
  int expect_overflow = -1;
  int taps_kept [$];
  int taps_zero [$];
  bit taps_only = 1'b0;
  bit check_paths = 1'b0;
  real other_tap_bound = 0.0;
  real body_error_bound_db = 0.0;

  // sample feeder state
  int feed_next = 0;
  int feed_wait = 0;
  int feed_acc = 0;
  int feed_restart_ack = 0;
  int inject_ack = 0;
  int smp_line = -1;

  // monitor state
  longint cycle = 0;
  int reset_edges = 0;
  int reset_falls = 0;
  int reset_falls_seen = 0;
  bit released_once = 1'b0;
  int monitor_errors = 0;
  int req_count = 0;
  int late_total = 0;
  bit late_run_seen = 1'b0;
  bit late_run_over = 1'b0;
  int late_over_position = 0;
  localparam int CANCEL_GROUP = 56;
  int bodies_done = 0;
  int markers_seen = 0;
  int captured_upto = -1;
  longint marker_cycle [MAX_FRAMES];
  int frame_cycles_max = 0;
  int throttle_edges = 0;
  int throttle_idle = 0;
  int throttle_first_idle = -1;
  bit req_held = 1'b0;
  logic [30:0] req_held_word = '0;
  int range_start [MAX_RANGES];
  longint range_cycle [MAX_RANGES];
  int ranges_total = 0;
  int range_current = 0;
  int range_offset = 0;
  int prerelease_ack = 0;
  int pairs_accepted = 0;
  int queue_pair [QUEUE_DEPTH];
  longint queue_cycle [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_tail = 0;
  int symbols_checked = 0;
  int symbols_lost = 0;
  int eq_latency_max = 0;
  int eq_latency_symbols = 0;
  int eq_latency_over = 0;
  int part_latency_max = 0;
  longint dmp_low_edges = 0;
  longint queue_low [QUEUE_DEPTH];
  int bodies_offered = 0;
  longint body_error [TAP_BODIES];
  longint body_power [TAP_BODIES];
  bit dmp_held = 1'b0;
  logic [44:0] dmp_held_word = '0;
  int mismatches_shown = 0;
  int error_limit = 40;
  int body_sample_errors = 0;
  int body_tap_errors = 0;
  logic [27:0] sent_taps [TAP_BODIES][NUM_TAPS];

  // restart and dropped pairs, both due from time zero
  bit restart_due = 1'b1;
  bit restart_offered = 1'b0;
  int restart_wait = 0;
  int restarts_seen = 0;
  bit rsp_dropping = 1'b1;
  int pairs_dropped = 0;
  bit rsp_gap_seen = 1'b1;
  bit queue_joined [QUEUE_DEPTH];
  bit dmp_took = 1'b0;

  // engine and demapper drive state
  int rsp_driven_serial = -1;
  int rsp_driven_pair = 0;
  int rsp_driven_range = 0;
  int holdoff_left = 0;
  bit holdoff_started = 1'b0;
  int ready_burst = 0;
  int throttle_count = 0;
  int throttle_window = 1;
  int dmp_burst = 0;
  int dmp_count = 0;
  logic rsp_ready_before = 1'b0;
  int run_edges = 0;

  // APB monitor state
  int pclk_reset_edges = 0;
  int apb_monitor_errors = 0;

  // taps of the chosen body, after its last sample has moved
  logic tap_throttle;
  assign tap_throttle = throttle_body >= 0 && !restart_due && req_count / WORDS_PER_BODY == throttle_body
                        && req_count % WORDS_PER_BODY >= BODY_LEN;

  // Script waits poll every eight cycles. An event control on each condition
  // would be evaluated at every time step and slows the simulation by half.
  `define WAIT_UNTIL(condition) while (!(condition)) #(8.0 * period_ns);

  // At the nominal rate 4,725 samples take exactly 71,875 cycles (15 or 16 apart).
  function automatic int next_gap(input int acc, input int line);
    if (line >= feed_nominal_from) return (acc + NOMINAL_CYCLES) / FRAME_LEN;
    if (feed_gap_span > 0) return feed_gap + int'($urandom % (feed_gap_span + 1));
    return feed_gap;
  endfunction

  // sample feeder, engine and demapper drive
  always @(negedge clk) begin
    smp_valid <= 1'b0;
    smp_frame_start <= 1'b0;
    smp_line <= -1;
    if (inject_ack != inject_req) begin
      inject_ack <= inject_req;
      smp_valid <= 1'b1;
      smp_frame_start <= inject_word[24];
      smp_i <= inject_word[23:12];
      smp_q <= inject_word[11:0];
    end else if (feed_restart_ack != feed_restart_req) begin
      feed_restart_ack <= feed_restart_req;
      smp_valid <= 1'b1;
      smp_frame_start <= sample_mem[feed_restart_line][24];
      smp_i <= sample_mem[feed_restart_line][23:12];
      smp_q <= sample_mem[feed_restart_line][11:0];
      smp_line <= feed_restart_line;
      feed_next <= feed_restart_line + 1;
      feed_acc <= NOMINAL_CYCLES % FRAME_LEN;
      feed_wait <= next_gap(0, feed_restart_line + 1) - 1;
    end else if (feed_enable && feed_next < feed_end) begin
      if (feed_wait <= 0) begin
        smp_valid <= 1'b1;
        smp_frame_start <= sample_mem[feed_next][24];
        smp_i <= sample_mem[feed_next][23:12];
        smp_q <= sample_mem[feed_next][11:0];
        smp_line <= feed_next;
        feed_next <= feed_next + 1;
        feed_wait <= next_gap(feed_acc, feed_next + 1) - 1;
        feed_acc <= (feed_acc + NOMINAL_CYCLES) % FRAME_LEN;
      end else begin
        feed_wait <= feed_wait - 1;
      end
    end

    // request ready, with the restart taken at once unless held off
    if (!tap_throttle) begin
      throttle_count <= 0;
      throttle_window <= 1;
    end
    if (tap_throttle) begin
      if (throttle_count < THROTTLE_REFUSED + throttle_window) begin
        tfm_req_ready <= throttle_count >= THROTTLE_REFUSED;
        throttle_count <= throttle_count + 1;
      end else begin
        tfm_req_ready <= 1'b0;
        throttle_count <= 1;
        throttle_window <= throttle_window % THROTTLE_WINDOWS + 1;
      end
    end else if (restart_due && restart_wait > 0) begin
      tfm_req_ready <= 1'b0;
    end else if (ready_mode == READY_ALWAYS || (ready_mode == READY_HOLDOFF && tfm_req_valid && tfm_req_kind == KIND_RESTART)) begin
      tfm_req_ready <= 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      if (ready_burst > 0) begin
        ready_burst <= ready_burst - 1;
        tfm_req_ready <= 1'b0;
      end else if (int'($urandom % 100) >= ready_percent) begin
        ready_burst <= int'($urandom % 4);
        tfm_req_ready <= 1'b0;
      end else begin
        tfm_req_ready <= 1'b1;
      end
    end else begin
      // hold-off counted from the body's first offer
      if (req_count % WORDS_PER_BODY != 0) begin
        holdoff_started <= 1'b0;
        tfm_req_ready <= 1'b1;
      end else if (!holdoff_started) begin
        tfm_req_ready <= 1'b0;
        if (tfm_req_valid) begin
          holdoff_started <= 1'b1;
          holdoff_left <= holdoff_cycles - 1;
        end
      end else if (holdoff_left > 0) begin
        holdoff_left <= holdoff_left - 1;
        tfm_req_ready <= 1'b0;
      end else begin
        tfm_req_ready <= 1'b1;
      end
    end

    // demapper ready
    if (dmp_mode == READY_ALWAYS) begin
      dmp_ready <= 1'b1;
    end else if (dmp_mode == READY_PERIODIC) begin
      dmp_ready <= dmp_count != dmp_period - 1;
      dmp_count <= (dmp_count + 1) % dmp_period;
    end else if (dmp_burst > 0) begin
      dmp_burst <= dmp_burst - 1;
      dmp_ready <= 1'b0;
    end else if (int'($urandom % 100) >= dmp_percent) begin
      dmp_burst <= int'($urandom % dmp_burst_span);
      dmp_ready <= 1'b0;
    end else begin
      dmp_ready <= 1'b1;
    end

    // response pairs
    rsp_ready_before <= tfm_rsp_ready;
    if (tfm_rsp_valid && rsp_driven_serial == pairs_accepted) begin
      tfm_rsp_valid <= 1'b1;
    end else if (range_current < ranges_total && cycle >= range_cycle[range_current] && !(rsp_gaps && $urandom % 4 == 0)) begin
      tfm_rsp_valid <= 1'b1;
      rsp_driven_serial <= pairs_accepted;
      rsp_driven_range <= range_current;
      rsp_driven_pair <= range_start[range_current] + range_offset;
      tfm_rsp_last <= response_mem[range_start[range_current] + range_offset][76];
      tfm_rsp_index <= response_mem[range_start[range_current] + range_offset][75:64];
      tfm_rsp_x_i <= response_mem[range_start[range_current] + range_offset][63:48];
      tfm_rsp_x_q <= response_mem[range_start[range_current] + range_offset][47:32];
      tfm_rsp_h_i <= response_mem[range_start[range_current] + range_offset][31:16];
      tfm_rsp_h_q <= response_mem[range_start[range_current] + range_offset][15:0];
    end else begin
      tfm_rsp_valid <= 1'b0;
    end
  end

  // link monitor and scoreboard
  always @(posedge clk) begin
    logic [30:0] req_word;
    logic [44:0] dmp_word;
    logic [31:0] expected;
    int position;
    int body;
    int fc;
    int ranges_next;
    int head_next;
    int tail_next;
    bit discard_output;
    longint low_edges;
    int latency;
    int wanted_i;
    int wanted_q;

    cycle <= cycle + 1;
    ranges_next = ranges_total;
    discard_output = 1'b0;

    // watchdog and error limit
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d (requests %0d, symbols %0d, samples fed %0d)", cycle, req_count, symbols_checked, feed_next);
      $display("BENCH FAIL");
      $finish;
    end
    if (monitor_errors + script_errors + apb_monitor_errors > error_limit) begin
      $display("ERROR: too many errors, stopping at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    head_next = queue_head;
    tail_next = queue_tail;
    // refused demapper edges up to and including this one
    low_edges = dmp_low_edges + (dmp_ready === 1'b1 ? 0 : 1);
    dmp_low_edges <= low_edges;

    // A reset pulse between two edges counts as a reset as well.
    if (!rst_n || reset_falls != reset_falls_seen) begin
      reset_falls_seen <= reset_falls;
      reset_edges <= reset_edges + 1;
      // a pulse between two edges already counts this edge as the first after it
      run_edges <= rst_n ? 1 : 0;
      if ((released_once || reset_edges >= 2) && (tfm_req_valid !== 1'b0 || tfm_rsp_ready !== 1'b0 || dmp_valid !== 1'b0)) begin
        monitor_error($sformatf("link active in core reset: tfm_req_valid %b tfm_rsp_ready %b dmp_valid %b", tfm_req_valid, tfm_rsp_ready, dmp_valid));
      end
      symbols_lost <= symbols_lost + (queue_tail - queue_head);
      head_next = queue_tail;
      req_count <= 0;
      body_sample_errors <= 0;
      body_tap_errors <= 0;
      late_run_seen <= 1'b0;
      late_run_over <= 1'b0;
      bodies_done <= 0;
      bodies_offered <= 0;
      markers_seen <= 0;
      captured_upto <= -1;
      req_held <= 1'b0;
      dmp_held <= 1'b0;
      restart_due <= 1'b1;
      restart_offered <= 1'b0;
      restart_wait <= restart_holdoff;
      rsp_dropping <= 1'b1;
      rsp_gap_seen <= 1'b1;
      dmp_took <= 1'b0;
    end else begin
      reset_edges <= 0;
      released_once <= 1'b1;
      run_edges <= run_edges + 1;

      // tfm_rsp_ready comes from a register, and the equalizer takes a pair
      // every cycle while the demapper takes every symbol.
      if (run_edges > 2 && tfm_rsp_ready !== rsp_ready_before) begin
        monitor_error("tfm_rsp_ready changed between clock edges");
      end
      if (run_edges > 4 && dmp_mode == READY_ALWAYS && tfm_rsp_ready !== 1'b1) begin
        monitor_error("tfm_rsp_ready low while dmp_ready is held high");
      end

      // frame-start markers
      if (smp_valid && smp_line >= 0) captured_upto <= smp_line;
      if (smp_valid && smp_frame_start && smp_line >= 0 && smp_line % FRAME_LEN == 0) begin
        marker_cycle[smp_line / FRAME_LEN] <= cycle;
        markers_seen <= smp_line / FRAME_LEN + 1;
      end

      // transform request
      req_word = {tfm_req_kind, tfm_req_last, tfm_req_i, tfm_req_q};
      position = req_count % WORDS_PER_BODY;
      body = req_count / WORDS_PER_BODY;

      // A throttled engine must find a tap at every ready edge.
      if (tap_throttle) begin
        throttle_edges <= throttle_edges + 1;
        if (tfm_req_ready && !tfm_req_valid) begin
          throttle_idle <= throttle_idle + 1;
          if (throttle_first_idle < 0) throttle_first_idle <= position - BODY_LEN;
        end
      end

      // The first word offered after every core reset must be one restart,
      // offered from the fourth edge after rst_n rises, and no other word may
      // use kind 3. A missing restart is reported once.
      if (run_edges < RESTART_EDGE && tfm_req_valid) begin
        monitor_error($sformatf("tfm_req_valid high at edge %0d after the core reset ends", run_edges + 1));
      end
      if (run_edges == RESTART_EDGE && restart_due && !(tfm_req_valid && tfm_req_kind == KIND_RESTART)) begin
        monitor_error($sformatf("no restart offered at edge %0d after the core reset ends", RESTART_EDGE + 1));
      end
      if (tfm_req_valid && !req_held) begin
        if (tfm_req_kind == KIND_RESTART) begin
          if (!restart_due) monitor_error("restart offered with no core reset since the last one");
          restart_offered <= 1'b1;
        end else if (restart_due) begin
          monitor_error($sformatf("kind %0d word offered before the restart that follows a core reset", tfm_req_kind));
          restart_due <= 1'b0;
        end
      end
      if (restart_due && restart_wait > 0) restart_wait <= restart_wait - 1;

      // A sample offered before the newer sample of its ring slot has even
      // arrived was read in time, so it must not be marked late.
      if (tfm_req_valid && !req_held && position < BODY_LEN && tfm_req_kind == 2'd2
          && captured_upto < body * FRAME_LEN + GUARD_LEN + position + RING_LEN) begin
        monitor_error($sformatf("tfm_req body %0d sample %0d marked late before its slot was overwritten", body, position));
      end
      if (tfm_req_valid && !req_held && position == 0 && tfm_req_kind != KIND_RESTART) bodies_offered <= body + 1;

      // Body k cannot be processed before the window of guard k+1 is in the
      // ring, so a word offered earlier is a streamed guard 0 or a schedule
      // that started too soon.
      if (tfm_req_valid && !req_held && tfm_req_kind != KIND_RESTART
          && captured_upto < (body + 1) * FRAME_LEN + WINDOW_LEN - 1) begin
        monitor_error($sformatf("tfm_req word %0d of body %0d offered with guard %0d only up to position %0d in the ring",
                                position, body, body + 1, captured_upto - (body + 1) * FRAME_LEN));
      end
      if (tfm_req_valid && !req_held && position == 0 && markers_seen > body + 1) begin
        $display("[%0d] body %0d: first offered %0d cycles after the marker of guard %0d", cycle, body,
                 cycle - marker_cycle[body + 1], body + 1);
        if (body == 0 && offer_expected >= 0) begin
          offer_checked <= 1'b1;
          if (cycle - marker_cycle[1] != longint'(offer_expected)) begin
            monitor_error($sformatf("body 0 first offered %0d cycles after the marker of guard 1, the schedule gives %0d",
                                    cycle - marker_cycle[1], offer_expected));
          end
        end
      end
      if (tfm_req_valid) begin
        if (req_held && req_word != req_held_word) begin
          monitor_error($sformatf("tfm_req word changed while held: %08h to %08h", req_held_word, req_word));
        end
        if (tfm_req_ready) begin
          req_held <= 1'b0;
          if (tfm_req_kind == KIND_RESTART) begin
            if (tfm_req_i != 14'h0 || tfm_req_q != 14'h0 || tfm_req_last != 1'b1) begin
              monitor_error($sformatf("restart word with i %04h q %04h last %b", tfm_req_i, tfm_req_q, tfm_req_last));
            end

            // The engine drops this client's partial body and its pending pairs.
            if (restart_due) begin
              restart_due <= 1'b0;
              restarts_seen <= restarts_seen + 1;
              discard_output = 1'b1;
              req_count <= 0;
              body_sample_errors <= 0;
              body_tap_errors <= 0;
              late_run_seen <= 1'b0;
              late_run_over <= 1'b0;
            end
          end else begin
            // counting engine: kind and last follow from the count alone
            if ((position < BODY_LEN) == (tfm_req_kind == 2'd1)
                || tfm_req_last != (position == BODY_LEN - 1 || position == WORDS_PER_BODY - 1)) begin
              monitor_error($sformatf("tfm_req word %0d of body %0d has kind %0d and last %b", position, body, tfm_req_kind, tfm_req_last));
            end
            expected = request_mem[req_count];
            if (position >= BODY_LEN && body < TAP_BODIES) sent_taps[body][position - BODY_LEN] <= {tfm_req_i, tfm_req_q};

            // With one path at delay 0 and no noise the body should come out as it was received.
            if (position < BODY_LEN && body < TAP_BODIES && body_error_bound_db < 0.0) begin
              wanted_i = int'($signed(sample_mem[body * FRAME_LEN + GUARD_LEN + position][23:12]));
              wanted_q = int'($signed(sample_mem[body * FRAME_LEN + GUARD_LEN + position][11:0]));
              body_error[body] <= body_error[body] + longint'((int'($signed(tfm_req_i)) - wanted_i) ** 2)
                                  + longint'((int'($signed(tfm_req_q)) - wanted_q) ** 2);
              body_power[body] <= body_power[body] + longint'(wanted_i * wanted_i + wanted_q * wanted_q);
            end
            if (body >= bodies_expected) begin
              monitor_error($sformatf("tfm_req word %0d after the last expected body: %08h", req_count, req_word));
            end else if (position < BODY_LEN && tfm_req_kind == 2'd2) begin
              if (!late_allowed) monitor_error($sformatf("tfm_req body %0d sample %0d sent with kind 2", body, position));
              if (late_run_over && position >= late_over_position + CANCEL_GROUP)
                monitor_error($sformatf("tfm_req body %0d sample %0d is stale %0d samples after the stream overtook capture",
                                        body, position, position - late_over_position));
              if (tfm_req_last != expected[28]) monitor_error($sformatf("tfm_req body %0d sample %0d last %b, expected %b", body, position, tfm_req_last, expected[28]));
              late_total <= late_total + 1;
            end else if (req_word != expected[30:0]) begin
              if (position < BODY_LEN) body_sample_errors <= body_sample_errors + 1;
              else body_tap_errors <= body_tap_errors + 1;
              show_mismatch($sformatf("tfm_req body %0d word %0d: expected kind %0d last %0d i %04h q %04h, got kind %0d last %0d i %04h q %04h",
                                      body, position, expected[30:29], expected[28], expected[27:14], expected[13:0],
                                      tfm_req_kind, tfm_req_last, tfm_req_i, tfm_req_q));
            end
            // Words read before the overwrite may precede the stale ones. Cancel 2 emits the
            // body head in groups of 56, so a few stale words may follow within one group of the
            // point where the stream overtakes capture, but none later.
            if (position < BODY_LEN && tfm_req_kind == 2'd2) late_run_seen <= 1'b1;
            if (position < BODY_LEN && tfm_req_kind == 2'd0 && late_run_seen && !late_run_over) begin
              late_run_over <= 1'b1;
              late_over_position <= position;
            end
            if (position == WORDS_PER_BODY - 1) begin
              if (body_sample_errors + body_tap_errors > 0 || req_word != expected[30:0]) begin
                $display("ERROR: [%0d] body %0d: %0d body samples and %0d taps differ", cycle, body,
                         body_sample_errors, body_tap_errors + (req_word != expected[30:0] ? 1 : 0));
              end
              body_sample_errors <= 0;
              body_tap_errors <= 0;
              late_run_seen <= 1'b0;
              late_run_over <= 1'b0;
              bodies_done <= body + 1;
              if (body == throttle_body) begin
                throttle_checked <= 1'b1;
                $display("[%0d] body %0d: taps took %0d edges against the throttled engine, %0d ready edges without a tap",
                         cycle, body, throttle_edges + 1, throttle_idle);
                if (throttle_idle != 0) begin
                  monitor_error($sformatf("body %0d: %0d ready edges of the throttled engine found no tap, the first before tap %0d",
                                          body, throttle_idle, throttle_first_idle));
                end
                if (throttle_edges + 1 != THROTTLE_EDGES) begin
                  monitor_error($sformatf("body %0d taps took %0d edges against the throttled engine, every ready edge moving a tap gives %0d",
                                          body, throttle_edges + 1, THROTTLE_EDGES));
                end
              end
              if (body + 1 < MAX_FRAMES && markers_seen > body + 1) begin
                fc = int'(cycle - marker_cycle[body + 1]);
                if (fc > frame_cycles_max) frame_cycles_max <= fc;
                $display("[%0d] body %0d: last tap accepted %0d cycles after the marker of guard %0d", cycle, body, fc, body + 1);
              end
              if (ranges_next < MAX_RANGES) begin
                range_start[ranges_next] <= body * BODY_LEN;
                range_cycle[ranges_next] <= cycle + longint'(RESPONSE_DELAY);
                ranges_next = ranges_next + 1;
              end
            end
            req_count <= req_count + 1;
          end
        end else begin
          req_held <= 1'b1;
          req_held_word <= req_word;
        end
      end else if (req_held) begin
        monitor_error("tfm_req_valid fell while a word was held");
        req_held <= 1'b0;
      end

      // transform response, where pairs after a core reset are dropped up to index 0
      if (tfm_rsp_valid && tfm_rsp_ready) begin
        if (rsp_dropping && tfm_rsp_index != 12'd0) begin
          pairs_dropped <= pairs_dropped + 1;
        end else if (tail_next - head_next >= QUEUE_DEPTH) begin
          monitor_error("more than 256 pairs in the equalizer");
        end else begin
          rsp_dropping <= 1'b0;
          queue_pair[tail_next % QUEUE_DEPTH] <= rsp_driven_pair;
          queue_cycle[tail_next % QUEUE_DEPTH] <= cycle;
          queue_low[tail_next % QUEUE_DEPTH] <= dmp_low_edges;
          queue_joined[tail_next % QUEUE_DEPTH] <= !rsp_gap_seen && !rsp_dropping;
          tail_next = tail_next + 1;
        end
        pairs_accepted <= pairs_accepted + 1;

        // A pair that was held when its range was discarded moves no range.
        if (rsp_driven_range == range_current) begin
          if (range_offset == BODY_LEN - 1) begin
            range_offset <= 0;
            range_current <= range_current + 1;
          end else begin
            range_offset <= range_offset + 1;
          end
        end
      end
      if (discard_output) begin
        range_current <= ranges_next;
        range_offset <= 0;
      end

      // A pair counts as joined to the one before when the engine offered
      // something at every edge between the two moves.
      if (tfm_rsp_valid && tfm_rsp_ready) rsp_gap_seen <= 1'b0;
      else if (!tfm_rsp_valid) rsp_gap_seen <= 1'b1;

      // demapper
      dmp_word = {dmp_last, dmp_index, dmp_csi, dmp_sym_i, dmp_sym_q};

      // Symbols of pairs that the engine offered back to back reach a ready
      // demapper back to back, so a stall costs no more cycles than the
      // demapper refused.
      if (dmp_took && dmp_ready && !dmp_valid && queue_head != queue_tail && queue_joined[queue_head % QUEUE_DEPTH]) begin
        monitor_error($sformatf("no symbol for pair %0d in the cycle after the one before it, with both offered back to back",
                                queue_pair[queue_head % QUEUE_DEPTH]));
      end
      dmp_took <= dmp_valid && dmp_ready;
      if (dmp_valid) begin
        if (dmp_held && dmp_word != dmp_held_word) begin
          monitor_error($sformatf("dmp word changed while held: %012h to %012h", dmp_held_word, dmp_word));
        end
        if (queue_head == queue_tail) begin
          if (!dmp_held) monitor_error($sformatf("dmp symbol %012h offered with no pair outstanding", dmp_word));
        end else if (!dmp_held && queue_low[queue_head % QUEUE_DEPTH] == low_edges) begin
          // latency of a pair that saw dmp_ready high at every edge since it moved
          latency = int'(cycle - queue_cycle[queue_head % QUEUE_DEPTH]);
          eq_latency_symbols <= eq_latency_symbols + 1;
          if (latency > eq_latency_max) eq_latency_max <= latency;
          if (latency > part_latency_max) part_latency_max <= latency;
          if (latency > EQ_LATENCY_LIMIT) begin
            if (eq_latency_over < 4) begin
              $display("ERROR: [%0d] pair %0d: symbol first offered %0d cycles after the pair moved, with dmp_ready high throughout",
                       cycle, queue_pair[queue_head % QUEUE_DEPTH], latency);
            end
            eq_latency_over <= eq_latency_over + 1;
          end
        end
        if (dmp_ready) begin
          dmp_held <= 1'b0;
          if (queue_head != queue_tail) begin
            if (dmp_word != symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]]) begin
              show_mismatch($sformatf("dmp pair %0d: expected last %0d index %0d csi %02h i %03h q %03h, got last %0d index %0d csi %02h i %03h q %03h",
                                      queue_pair[queue_head % QUEUE_DEPTH],
                                      symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]][44], symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]][43:32],
                                      symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]][31:24], symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]][23:12],
                                      symbol_mem[queue_pair[queue_head % QUEUE_DEPTH]][11:0],
                                      dmp_last, dmp_index, dmp_csi, dmp_sym_i, dmp_sym_q));
            end
            head_next = head_next + 1;
            symbols_checked <= symbols_checked + 1;
          end
        end else begin
          dmp_held <= 1'b1;
          dmp_held_word <= dmp_word;
        end
      end else if (dmp_held) begin
        monitor_error("dmp_valid fell while a symbol was held");
        dmp_held <= 1'b0;
      end
    end

    // early response release, used to keep the demapper busy across resets
    if (prerelease_ack != prerelease_req) begin
      prerelease_ack <= prerelease_req;
      if (ranges_next < MAX_RANGES) begin
        range_start[ranges_next] <= prerelease_body * BODY_LEN;
        range_cycle[ranges_next] <= cycle;
        ranges_next = ranges_next + 1;
      end
    end

    ranges_total <= ranges_next;
    queue_head <= head_next;
    queue_tail <= tail_next;
  end

  always @(negedge rst_n) reset_falls <= reset_falls + 1;

  // APB reset monitor
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      pclk_reset_edges <= pclk_reset_edges + 1;
      if (pclk_reset_edges >= 2 && apb_pready !== 1'b0) begin
        $display("ERROR: [%0t] apb_pready high while apb_presetn is low", $realtime);
        apb_monitor_errors <= apb_monitor_errors + 1;
      end
    end else begin
      pclk_reset_edges <= 0;
    end
  end

  function automatic void monitor_error(input string text);
    $display("ERROR: [%0d] %s", cycle, text);
    monitor_errors = monitor_errors + 1;
  endfunction

  function automatic void show_mismatch(input string text);
    if (mismatches_shown < 12) $display("ERROR: [%0d] mismatch, %s", cycle, text);
    mismatches_shown = mismatches_shown + 1;
    monitor_errors = monitor_errors + 1;
  endfunction

  task automatic script_error(input string text);
    $display("ERROR: [%0d] %s", cycle, text);
    script_errors = script_errors + 1;
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits, output bit abandoned);
    int count;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    count = 0;
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : 32'h0;
    @(negedge apb_pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      count++;
      if (count > 500) begin
        script_error($sformatf("APB access to %02h did not complete", addr));
        break;
      end
    end
    waits = count;
    @(negedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    int waits;
    bit abandoned;
    apb_access(1'b1, addr, data, rdata, error, waits, abandoned);
    if (error || abandoned) script_error($sformatf("APB write %02h <= %08h: pslverr %b abandoned %b", addr, data, error, abandoned));
    check_waits(addr, waits);
  endtask

  task automatic apb_read(input logic [7:0] addr, output logic [31:0] data);
    logic error;
    int waits;
    bit abandoned;
    apb_access(1'b0, addr, 32'h0, data, error, waits, abandoned);
    if (error || abandoned) script_error($sformatf("APB read %02h: pslverr %b abandoned %b", addr, error, abandoned));
    check_waits(addr, waits);
  endtask

  // APB-side registers have no wait state, and a core register takes about
  // six; twelve is taken as the bound.
  task automatic check_waits(input logic [7:0] addr, input int waits);
    if ((addr == ADDR_ID || addr == ADDR_BUS_STATUS) && waits != 0) script_error($sformatf("access to %02h took %0d wait states", addr, waits));
    if (waits > 12) script_error($sformatf("access to %02h took %0d wait states", addr, waits));
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected) script_error($sformatf("%s: register %02h read %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic check_error_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    logic error;
    int waits;
    bit abandoned;
    apb_access(write, addr, wdata, data, error, waits, abandoned);
    if (!error) script_error($sformatf("%s: %s of %02h completed without pslverr", what, write ? "write" : "read", addr));
    if (!write && data !== 32'h0) script_error($sformatf("%s: erroneous read of %02h returned %08h", what, addr, data));
  endtask

  // helpers
  function automatic int sfi_index(input int frame);
    return (sfi_first + frame) % SUPERFRAME_LEN;
  endfunction

  function automatic int kept_taps(input int body);
    int count;
    count = 0;
    for (int t = 0; t < NUM_TAPS; t++) begin
      if (request_mem[body * WORDS_PER_BODY + BODY_LEN + t][27:0] != 28'h0) count++;
    end
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    config_mem[3] = 32'h0;
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "status.hex"}, status_mem);
    // The feed runs past the case's last sample line, so the rest must read
    // as samples without a marker whatever the memory started with.
    foreach (sample_mem[n]) sample_mem[n] = '0;
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "request.hex"}, request_mem);
    $readmemh({folder, "response.hex"}, response_mem);
    $readmemh({folder, "symbol.hex"}, symbol_mem);
    foreach (registers_mem[n]) registers_mem[n] = '1;
    $readmemh({folder, "registers.hex"}, registers_mem);
    foreach (guard_mem[n]) guard_mem[n] = '1;
    $readmemh({folder, "guard.hex"}, guard_mem);
    case_bodies = int'(config_mem[3]);
    if (case_bodies < 1 || case_bodies > 8) begin
      $display("ERROR: vector case %s is missing or has %0d bodies", name, case_bodies);
      $display("BENCH FAIL");
      $finish;
    end
    if (config_mem[2] == 32'hFFFF_FFFF) sfi_first = 0;
    else if (config_mem[2][7:0] >= 8'd200) sfi_first = int'(config_mem[2][7:0]) - 200;
    else sfi_first = int'(config_mem[2][7:0]);
    $display("case %s: %0d bodies, CONFIG %08h THR_MIN %08h SFI %08h STATUS %08h", name, case_bodies,
             config_mem[0], config_mem[1], config_mem[2], status_mem[0]);
    if (sample_mem[0][24] !== 1'b1) script_error($sformatf("case %s: the first sample carries no frame-start marker", name));
    if (registers_mem[case_bodies - 1] === '1) script_error($sformatf("case %s: registers.hex has no line for every body", name));
    if (guard_mem[1] === '1) script_error($sformatf("case %s: guard.hex is missing", name));
    case_expectations(name);
  endtask

  task automatic program_case(inout int writes);
    apb_write(ADDR_CONFIG, config_mem[0]);
    apb_write(ADDR_THR_MIN, config_mem[1]);
    writes += 2;
    if (config_mem[2] != 32'hFFFF_FFFF) begin
      apb_write(ADDR_SFI, config_mem[2]);
      writes += 1;
    end
  endtask

  // Samples come every gap to gap + span cycles up to line nominal_from and
  // at 7.56 Msps from there on.
  task automatic start_feed(input int gap, input int span, input int nominal_from, input int last_line);
    feed_gap = gap;
    feed_gap_span = span;
    feed_nominal_from = nominal_from;
    feed_end = last_line;
    feed_restart_line = 0;
    feed_enable = 1'b1;
    feed_restart_req = feed_restart_req + 1;
  endtask

  task automatic inject_sample(input logic frame_start);
    @(posedge clk);
    inject_word = {frame_start, 12'h0, 12'h0};
    inject_req = inject_req + 1;
    @(posedge clk);
    repeat (12) @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Poll BUS_STATUS until CORE_RESET reads 0.
  task automatic wait_core_ready();
    logic [31:0] data;
    for (int n = 0; n < 20; n++) begin
      apb_read(ADDR_BUS_STATUS, data);
      if (data == 32'h0) return;
      if (data != 32'h1) script_error($sformatf("BUS_STATUS read %08h", data));
    end
    script_error("CORE_RESET did not return to 0");
  endtask

  // Checks after each body: bodies streamed, the noise level and threshold,
  // the kept-tap counts of both iterations, and the superframe index.
  task automatic body_checks(input int body);
    logic [31:0] data;
    logic [31:0] expected;
    int markers_before;
    apb_read(ADDR_FRAMES, data);
    if (data !== 32'(body + 1)) script_error($sformatf("FRAMES read %0d after body %0d, expected %0d", data, body, body + 1));
    expected = {10'h0, registers_mem[body][21:16], 10'h0, registers_mem[body][5:0]};
    apb_read(ADDR_KEPT, data);
    if (data !== expected) script_error($sformatf("KEPT read %08h after body %0d, expected %08h", data, body, expected));
    if (expect_store >= 0 && 32'(data[21:16]) != 32'(expect_store)) begin
      script_error($sformatf("KEPT shows %0d store entries after body %0d, the case keeps %0d in iteration 1", data[21:16], body, expect_store));
    end
    if (expect_list >= 0 && 32'(data[5:0]) != 32'(expect_list)) begin
      script_error($sformatf("KEPT shows %0d list entries after body %0d, the case keeps %0d in iteration 2", data[5:0], body, expect_list));
    end
    expected = {2'b00, registers_mem[body][45:32], registers_mem[body][63:48]};
    apb_read(ADDR_NOISE, data);
    if (data !== expected) begin
      script_error($sformatf("NOISE read %08h after body %0d (N %0d T %0d), expected N %0d T %0d", data, body,
                             data[15:0], data[29:16], expected[15:0], expected[29:16]));
    end
    markers_before = markers_seen;
    apb_read(ADDR_SFI, data);
    if (markers_before > 0 && (data[8] !== 1'b0 || (32'(data[7:0]) != sfi_index(markers_before - 1) && 32'(data[7:0]) != sfi_index(markers_seen - 1)))) begin
      script_error($sformatf("SFI read %03h after body %0d, expected index %0d", data[8:0], body, sfi_index(markers_before - 1)));
    end
  endtask

  // Figures for the cases built on the channels of the design review. A path
  // and its coupled image 511 away both pass the frame threshold, and the
  // prune keeps only the path in the store.
  task automatic case_expectations(input string name);
    expect_store = -1;
    expect_list = -1;
    expect_overflow = -1;
    taps_kept.delete();
    taps_zero.delete();
    taps_only = 1'b0;
    check_paths = 1'b0;
    other_tap_bound = 0.0;
    body_error_bound_db = 0.0;
    foreach (body_error[n]) begin
      body_error[n] = 0;
      body_power[n] = 0;
    end
    case (name)
      "single_path", "full_scale": begin
        expect_store = 1;
        expect_list = 1;
        expect_overflow = 0;
        taps_kept = '{0};
        taps_only = 1'b1;
        check_paths = 1'b1;
      end
      "head_echo": begin
        expect_store = 2;
        expect_list = 2;
        expect_overflow = 0;
        taps_kept = '{0, 800};
        taps_only = 1'b1;
        check_paths = 1'b1;
      end
      "off_grid": begin
        expect_store = 28;
        expect_list = K_MAX;
        expect_overflow = 1;
        taps_kept = '{10, 11, 900, 901};
        check_paths = 1'b1;
      end
      "full_scale_gauss": begin
        taps_kept = '{0};
        check_paths = 1'b1;
        other_tap_bound = 0.03;
        body_error_bound_db = -25.0;
      end
      "weak_echo": begin
        expect_store = 1;
        expect_overflow = 0;
        taps_kept = '{0, 800};
      end
      "long_echo": begin
        taps_kept = '{0, 985};
        check_paths = 1'b1;
      end
      "partner_echo": begin
        expect_store = 2;
        expect_list = 2;
        expect_overflow = 0;
        taps_kept = '{0, 511};
        taps_only = 1'b1;
        check_paths = 1'b1;
      end
      "sfi_high": begin
        expect_store = K_MAX - 1;
        expect_list = K_MAX - 1;
        expect_overflow = 0;
        taps_kept = '{0};
        taps_zero = '{408, 511};
      end
      default: ;
    endcase
    if (check_paths) begin
      foreach (paths_mem[n]) paths_mem[n] = '1;
      $readmemh({"tests/cases/", name, "/paths.hex"}, paths_mem);
      if (paths_mem[0] === '1) script_error($sformatf("case %s has no paths.hex", name));
    end
  endtask

  function automatic real magnitude(input logic [15:0] value_i, input logic [15:0] value_q);
    real rail_i;
    real rail_q;
    rail_i = real'($signed(value_i));
    rail_q = real'($signed(value_q));
    return $sqrt(rail_i * rail_i + rail_q * rail_q);
  endfunction

  // The taps of a body as the engine took them. A path's tap is held to its
  // true size within the bound that the specification's estimator limits
  // give, 3% for a main path and 5% for an echo.
  task automatic tap_checks(input int body);
    logic [27:0] word;
    logic [15:0] sent_i;
    logic [15:0] sent_q;
    real ratio;
    real tolerance;
    int delay;
    int extra;
    string first_extra;
    bit listed;
    if (body >= TAP_BODIES) return;

    // kept, cleared and nothing else
    foreach (taps_kept[n]) begin
      if (sent_taps[body][taps_kept[n]] == 28'h0) script_error($sformatf("tap %0d of body %0d sent as zero, the case keeps it", taps_kept[n], body));
    end
    foreach (taps_zero[n]) begin
      word = sent_taps[body][taps_zero[n]];
      if (word != 28'h0) begin
        script_error($sformatf("tap %0d of body %0d sent as %0d %0d, the case keeps it out of iteration 2",
                               taps_zero[n], body, $signed(word[27:14]), $signed(word[13:0])));
      end
    end
    if (taps_only) begin
      extra = 0;
      first_extra = "";
      for (int t = 0; t < NUM_TAPS; t++) begin
        listed = 1'b0;
        foreach (taps_kept[n]) if (taps_kept[n] == t) listed = 1'b1;
        word = sent_taps[body][t];
        if (!listed && word != 28'h0) begin
          if (extra < 4) first_extra = {first_extra, $sformatf(" %0d (%0d %0d)", t, $signed(word[27:14]), $signed(word[13:0]))};
          extra++;
        end
      end
      if (extra > 0) script_error($sformatf("%0d taps of body %0d sent nonzero that the case does not keep, first%s", extra, body, first_extra));
    end

    // every other tap against the first path of paths.hex
    if (other_tap_bound > 0.0) begin
      extra = 0;
      first_extra = "";
      for (int t = 0; t < NUM_TAPS; t++) begin
        listed = 1'b0;
        foreach (taps_kept[n]) if (taps_kept[n] == t) listed = 1'b1;
        word = sent_taps[body][t];
        sent_i = {{2{word[27]}}, word[27:14]};
        sent_q = {{2{word[13]}}, word[13:0]};
        ratio = magnitude(sent_i, sent_q) / magnitude(paths_mem[0][31:16], paths_mem[0][15:0]);
        if (!listed && ratio > other_tap_bound) begin
          if (extra < 4) first_extra = {first_extra, $sformatf(" %0d (%0d %0d, %.3f)", t, $signed(sent_i), $signed(sent_q), ratio)};
          extra++;
        end
      end
      if (extra > 0) begin
        script_error($sformatf("%0d taps of body %0d sent over %.2f of the path, first%s", extra, body, other_tap_bound, first_extra));
      end
    end
    if (body_error_bound_db < 0.0) begin
      ratio = 10.0 * $log10(real'(body_error[body]) / real'(body_power[body]));
      $display("[%0d] body %0d: error against the received body %.1f dB", cycle, body, ratio);
      if (body_power[body] == 0 || ratio > body_error_bound_db) begin
        script_error($sformatf("body %0d sent with an error of %.1f dB against the received body, bound %.0f dB",
                               body, ratio, body_error_bound_db));
      end
    end

    // size of each listed path
    if (!check_paths) return;
    foreach (paths_mem[n]) begin
      if (paths_mem[n][63:48] == 16'hFFFF) continue;
      delay = int'(paths_mem[n][57:48]);
      tolerance = real'(paths_mem[n][47:32]) / 1000.0;
      word = sent_taps[body][delay];
      sent_i = {{2{word[27]}}, word[27:14]};
      sent_q = {{2{word[13]}}, word[13:0]};
      ratio = magnitude(sent_i, sent_q) / magnitude(paths_mem[n][31:16], paths_mem[n][15:0]);
      $display("[%0d] body %0d: tap %0d sent at %.3f of its path", cycle, body, delay, ratio);
      if (ratio < 1.0 - tolerance || ratio > 1.0 + tolerance) begin
        script_error($sformatf("tap %0d of body %0d sent at %.3f of its path (%0d %0d against %0d %0d), outside 1 +- %.2f",
                               delay, body, ratio, $signed(sent_i), $signed(sent_q), $signed(paths_mem[n][31:16]),
                               $signed(paths_mem[n][15:0]), tolerance));
      end
    end
  endtask

  task automatic wait_symbols_done();
    `WAIT_UNTIL(range_current == ranges_total && queue_head == queue_tail && !tfm_rsp_valid)
  endtask

  // KEPT after each completed iteration of the case: 0 after the reset, then
  // for guard 0 and each body in turn the K1 of its iteration 1 with the K2
  // of the one before, then its own K1 and K2. Record 0 is guard 0.
  function automatic logic [63:0] record_word(input int record);
    return record == 0 ? guard_mem[0] : registers_mem[record - 1];
  endfunction

  function automatic logic [31:0] kept_step_value(input int step);
    int record;
    logic [63:0] word;
    logic [63:0] previous;
    if (step == 0) return 32'h0;
    record = (step - 1) / 2;
    word = record_word(record);
    previous = record > 0 ? record_word(record - 1) : 64'h0;
    return {10'h0, word[21:16], 10'h0, step % 2 == 0 ? word[5:0] : previous[5:0]};
  endfunction

  // Guard 0 is processed as a frame without a body. From the marker of guard
  // 1 until its position 750 is captured, before which frame 0 cannot start,
  // the registers must show what guard 0 left: its K1 with no list entry,
  // because no tap has a history yet, its N and T, no body counted, and its
  // KEPT_OVERFLOW.
  task automatic guard_checks();
    logic [31:0] data;
    logic [31:0] expected;
    `WAIT_UNTIL(markers_seen >= 2)
    apb_read(ADDR_KEPT, data);
    expected = kept_step_value(2);
    if (data !== expected) script_error($sformatf("KEPT read %08h after guard 0, expected %08h", data, expected));
    if (data[5:0] !== 6'd0) script_error($sformatf("KEPT shows %0d list entries after guard 0, which has no history", data[5:0]));
    apb_read(ADDR_NOISE, data);
    expected = {2'b00, guard_mem[0][45:32], guard_mem[0][63:48]};
    if (data !== expected) begin
      script_error($sformatf("NOISE read %08h after guard 0 (N %0d T %0d), expected N %0d T %0d", data,
                             data[15:0], data[29:16], expected[15:0], expected[29:16]));
    end
    apb_read(ADDR_FRAMES, data);
    if (data !== 32'h0) script_error($sformatf("FRAMES read %0d after guard 0, which has no body", data));
    apb_read(ADDR_STATUS, data);
    if (data !== guard_mem[1][31:0]) script_error($sformatf("STATUS read %08h after guard 0, expected %08h", data, guard_mem[1][31:0]));
    if (captured_upto >= FRAME_LEN + FIRST_PASS_POSITION) script_error("the registers of guard 0 were read after frame 0 could start");
    $display("[%0d] guard 0: registers read up to guard 1 position %0d", cycle, captured_upto - FRAME_LEN);
  endtask

  // Reads KEPT until the body has streamed. Every value must be one that a
  // completed iteration leaves, and none may come before the one read last.
  task automatic poll_kept(input int body, inout int step, inout int wrong);
    logic [31:0] data;
    int found;
    int early;
    int guard_reads;
    bit guard_window;
    bit guard_checked;
    early = 0;
    guard_reads = 0;
    guard_checked = 1'b0;
    while (bodies_done <= body) begin
      if (body == 0 && !guard_checked && markers_seen >= 2) begin
        guard_checks();
        guard_checked = 1'b1;
      end
      guard_window = body == 0 && markers_seen >= 2;
      apb_read(ADDR_KEPT, data);
      if (guard_window && captured_upto < FRAME_LEN + FIRST_PASS_POSITION) begin
        guard_reads++;
        if (data !== kept_step_value(2)) begin
          script_error($sformatf("KEPT read %08h between guard 0 and frame 0, guard 0 leaves %08h", data, kept_step_value(2)));
        end
      end
      found = -1;
      for (int n = step; n <= 2 * case_bodies + 2 && found < 0; n++) if (kept_step_value(n) == data) found = n;
      if (found >= 0) begin
        step = found;
      end else begin
        if (wrong < 4) begin
          $display("ERROR: [%0d] KEPT read %08h while body %0d is processed, a completed iteration leaves %08h or %08h",
                   cycle, data, body, kept_step_value(step), kept_step_value(step + 1));
        end
        wrong++;
      end
      if (captured_upto >= (body + 1) * FRAME_LEN + 750 && bodies_offered <= body) early++;
    end
    $display("[%0d] body %0d: KEPT read %0d times between guard position 750 of frame %0d and the first body word",
             cycle, body, early, body + 1);
    if (early < 100) script_error($sformatf("KEPT read only %0d times while body %0d was processed", early, body));
    if (body == 0) begin
      $display("[%0d] KEPT read %0d times between the marker of guard 1 and its position %0d", cycle, guard_reads,
               FIRST_PASS_POSITION);
      if (guard_reads < 100) script_error($sformatf("KEPT read only %0d times between guard 0 and frame 0", guard_reads));
    end
  endtask

  // Runs the case's first bodies and checks every word, then STATUS.
  task automatic run_bodies(input int bodies, input bit expect_late);
    logic [31:0] data;
    logic [31:0] expected_status;
    int kept_step;
    int kept_wrong;
    kept_step = 0;
    kept_wrong = 0;
    if (markers_seen < 2 && part_name != "workload") guard_checks();
    for (int b = 0; b < bodies; b++) begin
      if (part_name == "workload") poll_kept(b, kept_step, kept_wrong);
      else `WAIT_UNTIL(bodies_done > b)

      // KEPT and NOISE hold this body's values only until the next frame's first merge
      if (markers_seen <= b + 2) body_checks(b);
      tap_checks(b);
      if (part_name == "workload") apb_read(ADDR_STATUS, data);
    end
    if (kept_wrong > 0) script_error($sformatf("%0d reads of KEPT gave a value that no completed iteration leaves", kept_wrong));
    wait_symbols_done();
    wait_cycles(64);
    apb_read(ADDR_STATUS, data);
    expected_status = status_mem[0];
    expected_status[1] = expect_late;
    if (bodies == case_bodies) begin
      if (data !== expected_status) script_error($sformatf("STATUS read %08h at the end, expected %08h", data, expected_status));
    end else begin
      if (data[1] !== expect_late) script_error($sformatf("STATUS.STREAM_LATE read %0d at the end, expected %0d", data[1], expect_late));
      if (data[2] !== 1'b0) script_error("STATUS.MARK_ERR set");
    end
    if (expect_late && late_total == 0) script_error("no body sample was sent with kind 2");
  endtask

  task automatic finish_run();
    int errors;
    errors = monitor_errors + script_errors + apb_monitor_errors;
    $display("run %s: %0d cycles, %0d request words checked in the last epoch, %0d late, %0d symbols checked, %0d lost in resets",
             test_name, cycle, req_count, late_total, symbols_checked, symbols_lost);
    $display("run %s: %0d restarts taken, %0d pairs dropped after core resets", test_name, restarts_seen, pairs_dropped);
    $display("run %s: %0d symbols saw dmp_ready high from the move of their pair to their first offer",
             test_name, eq_latency_symbols);
    if (frame_cycles_max > 0) $display("FIGURE frame_cycles %0d", frame_cycles_max);
    if (eq_latency_symbols > 0) $display("FIGURE eq_latency_cycles %0d", eq_latency_max);

    // A run with no latency to measure could not check the bound.
    if (eq_latency_symbols == 0) begin
      $display("ERROR: no symbol saw dmp_ready high over its whole latency");
      errors++;
    end
    if (eq_latency_over > 0) begin
      $display("ERROR: %0d symbols took more than %0d cycles from the move of their pair, the worst %0d",
               eq_latency_over, EQ_LATENCY_LIMIT, eq_latency_max);
      errors++;
    end
    if (errors > 0) begin
      $display("ERROR: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Core reset in mid-traffic with a core read in progress, checks while in
  // reset, release with a fresh marker on the third edge and an APB write in
  // the first cycle after the release. With fall_edge set, rst_n falls in the
  // clk cycle after that edge, and the caller starts the task a few cycles
  // ahead so that the read is still in progress then.
  task automatic core_reset_in_traffic(inout int writes, input longint fall_edge = -1, input bit check_guard = 1'b1);
    logic [31:0] data;
    logic error;
    int waits;
    bit abandoned;
    realtime rise;
    realtime start;
    logic first_error;
    logic [31:0] first_value;

    // read in progress when rst_n falls
    fork
      begin
        apb_access(1'b0, ADDR_THR_MIN, 32'h0, data, error, waits, abandoned);
        if (!error) script_error("core read in progress at the core reset completed without pslverr");
      end
      begin
        if (fall_edge < 0) begin
          @(posedge apb_pclk);
          @(posedge apb_pclk);
          #(real'($urandom % 9000) / 1000.0);
        end else begin
          while (cycle < fall_edge) @(posedge clk);
          @(negedge clk);
        end
        rst_n = 1'b0;
      end
    join

    // registers while in reset
    check_read(ADDR_BUS_STATUS, 32'h1, "core reset");
    check_read(ADDR_ID, ID_VALUE, "core reset");
    apb_access(1'b0, ADDR_CONFIG, 32'h0, data, error, waits, abandoned);
    if (!error || waits > 1) script_error($sformatf("CONFIG read in core reset: pslverr %b after %0d wait cycles", error, waits));
    apb_access(1'b1, ADDR_SFI, 32'h0000_0033, data, error, waits, abandoned);
    if (!error || waits > 1) script_error($sformatf("SFI write in core reset: pslverr %b after %0d wait cycles", error, waits));
    wait_cycles(20);

    // release
    @(negedge clk);
    #(real'($urandom % 4000) / 1000.0);
    rst_n = 1'b1;
    rise = $realtime;
    writes = 0;
    fork
      begin
        @(posedge clk);
        inject_word = {1'b1, 12'h7FF, 12'h801};
        inject_req = inject_req + 1;
        @(posedge clk);
        feed_restart_line = 0;
        feed_restart_req = feed_restart_req + 1;
      end
      begin
        apb_access(1'b1, ADDR_CONFIG, 32'h0000_02A5, data, first_error, waits, abandoned);
        first_value = first_error ? CONFIG_RESET : 32'h0000_02A5;
        if (!first_error) writes += 1;
        if (!first_error && (waits < 6 || waits > 7)) script_error($sformatf("first write after the core reset took %0d wait states", waits));
        $display("[%0d] core reset released, first APB write %s", cycle, first_error ? "ended with pslverr" : "completed");
      end
    join
    // CORE_RESET must be 0 three apb_pclk cycles after the core leaves reset,
    // which is two clk edges after the release. One more cycle is allowed for
    // the read itself.
    for (int n = 0; n < 20; n++) begin
      start = $realtime;
      apb_read(ADDR_BUS_STATUS, data);
      if (data == 32'h0) break;
      if (start - rise > 2.0 * period_ns + 80.0) begin
        script_error($sformatf("CORE_RESET still 1 %.0f ns after the release of rst_n", start - rise));
        break;
      end
    end
    check_read(ADDR_CONFIG, first_value, "first write after the core reset");

    // reset values
    check_read(ADDR_THR_MIN, THR_MIN_RESET, "after core reset");
    check_read(ADDR_SFI, 32'h0, "after core reset");
    check_read(ADDR_STATUS, 32'h0, "after core reset");
    check_read(ADDR_NOISE, NOISE_RESET, "after core reset");
    check_read(ADDR_FRAMES, 32'h0, "after core reset");
    check_read(ADDR_KEPT, 32'h0, "after core reset");
    program_case(writes);

    // The case starts again with guard 0, which the first reset met in its
    // iteration 1.
    if (check_guard) guard_checks();
  endtask

  // Core resets in the prune of guard 0 at PRUNE_RESETS successive edges
  // from PRUNE_MOVE_EDGE on, each in the attempt that the one before started
  task automatic core_resets_in_prune(inout int writes);
    longint taken;
    int restarts_before;
    for (int step = 0; step < PRUNE_RESETS; step++) begin
      `WAIT_UNTIL(feed_next >= WINDOW_LEN - 2)
      do @(posedge clk); while (!(smp_valid && smp_line == WINDOW_LEN - 1));
      taken = cycle;
      `WAIT_UNTIL(cycle >= taken + PRUNE_MOVE_EDGE + step - 12)
      if (cycle >= taken + PRUNE_MOVE_EDGE + step - 4) script_error("the prune reset was started too late for a read in progress");
      $display("[%0d] core reset %0d edges after window position 1,750 of guard 0", cycle, PRUNE_MOVE_EDGE + step);
      restarts_before = restarts_seen;
      core_reset_in_traffic(writes, taken + PRUNE_MOVE_EDGE + step, 1'b0);
      expect_restart(restarts_before, pairs_dropped, 1'b0);
    end
  endtask

  // APB reset in mid-traffic with a core read in progress, then a read in
  // the first cycle after the slave leaves reset.
  task automatic apb_reset_in_traffic(input int frame);
    logic [31:0] data;
    logic error;
    int waits;
    bit abandoned;

    // A stale completion after the reset would return this NOISE value.
    apb_read(ADDR_NOISE, data);
    fork
      begin
        apb_access(1'b0, ADDR_CONFIG, 32'h0, data, error, waits, abandoned);
        if (!abandoned) script_error("core read in progress at the APB reset was not abandoned");
      end
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #(real'($urandom % 9000) / 1000.0);
        apb_presetn = 1'b0;
      end
    join
    repeat (6) @(posedge apb_pclk);
    #(real'($urandom % 19000) / 1000.0);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    apb_access(1'b0, ADDR_SFI, 32'h0, data, error, waits, abandoned);
    if (error || abandoned) script_error($sformatf("first access after the APB reset: pslverr %b abandoned %b", error, abandoned));
    if (data !== 32'(sfi_index(frame))) script_error($sformatf("SFI read %08h after the APB reset, expected %08h", data, sfi_index(frame)));
    check_read(ADDR_CONFIG, config_mem[0], "after APB reset");
    check_read(ADDR_THR_MIN, config_mem[1], "after APB reset");
    check_read(ADDR_BUS_STATUS, 32'h0, "after APB reset");
    $display("[%0d] APB reset done in frame %0d", cycle, frame);
  endtask

  // Writes that bring the count since the last reset to the wanted parity and
  // leave THR_MIN at old_value. With the canary, the last write clears
  // STATUS.MARK_ERR and a misplaced marker sets it again, so a replay of that
  // write would show as a cleared bit.
  task automatic sweep_prepare(inout int writes, input int parity, input int index, input bit canary,
                               output logic [31:0] old_value, output logic [31:0] config_value);
    old_value = 32'h0000_0100 + 32'(index);
    config_value = 32'(index % 1024);
    if ((writes + (canary ? 2 : 1)) % 2 != parity) begin
      apb_write(ADDR_CONFIG, config_value);
      writes += 1;
    end else begin
      apb_read(ADDR_CONFIG, config_value);
    end
    apb_write(ADDR_THR_MIN, old_value);
    writes += 1;
    if (canary) begin
      apb_write(ADDR_STATUS, 32'h4);
      writes += 1;
      inject_sample(1'b1);
    end
  endtask

  // APB reset asserted offset_ns after the setup phase of a THR_MIN write.
  // Returns 1 if THR_MIN ends up with the new value.
  task automatic sweep_apb_try(input real offset_ns, input int parity, input int index, inout int writes, output bit took);
    logic [31:0] old_value;
    logic [31:0] config_value;
    logic [31:0] data;
    logic [31:0] first;
    logic error;
    int waits;
    bit abandoned;
    bit completed;
    int earlier;
    took = 1'b0;
    sweep_prepare(writes, parity, index, 1'b1, old_value, config_value);
    earlier = writes;
    fork
      apb_access(1'b1, ADDR_THR_MIN, THR_MIN_SWEEP, data, error, waits, abandoned);
      begin
        @(negedge apb_pclk);
        #(offset_ns);
        apb_presetn = 1'b0;
      end
    join
    if (!abandoned && error) script_error($sformatf("THR_MIN write %.1f ns before an APB reset ended with pslverr", offset_ns));
    completed = !abandoned && !error;
    writes = 0;
    repeat (2) @(posedge apb_pclk);
    #(real'($urandom % 19000) / 1000.0);
    apb_presetn = 1'b1;

    // first access after the slave leaves reset
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    apb_access(1'b0, ADDR_THR_MIN, 32'h0, first, error, waits, abandoned);
    if (error || abandoned) script_error($sformatf("first access after an APB reset: pslverr %b abandoned %b", error, abandoned));
    check_waits(ADDR_THR_MIN, waits);
    if (first !== old_value && first !== THR_MIN_SWEEP) begin
      script_error($sformatf("APB reset %.1f ns into a THR_MIN write after %0d writes: read %08h, old %08h, new %08h",
                             offset_ns, earlier, first, old_value, THR_MIN_SWEEP));
    end
    if (completed && first !== THR_MIN_SWEEP) script_error($sformatf("THR_MIN write completed %.1f ns before an APB reset was lost", offset_ns));
    if (offset_ns < 9.0 && first !== old_value) script_error("a write that the slave never saw took effect");
    took = first === THR_MIN_SWEEP;

    // nothing lands late, and no other register moves
    wait_cycles(24);
    check_read(ADDR_THR_MIN, first, "THR_MIN settled after an APB reset");
    check_read(ADDR_CONFIG, config_value, "CONFIG kept through an APB reset");
    check_read(ADDR_SFI, 32'h0, "SFI after an APB reset");
    check_read(ADDR_STATUS, 32'h4, "STATUS.MARK_ERR after an APB reset");
  endtask

  // Core reset asserted offset_ns after the setup phase of a THR_MIN write,
  // then an access in the first apb_pclk cycle after rst_n rises.
  task automatic sweep_core_try(input real offset_ns, input int parity, input int index, inout int writes,
                                output bit completed);
    logic [31:0] old_value;
    logic [31:0] config_value;
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    int waits;
    bit abandoned;
    realtime fall;
    realtime done;
    int restarts_before;
    sweep_prepare(writes, parity, index, 1'b0, old_value, config_value);
    restarts_before = restarts_seen;
    fork
      begin
        apb_access(1'b1, ADDR_THR_MIN, THR_MIN_SWEEP, data, error, waits, abandoned);
        done = $realtime;
      end
      begin
        @(negedge apb_pclk);
        #(offset_ns);
        rst_n = 1'b0;
        fall = $realtime;
      end
    join
    completed = !error;
    if (abandoned) script_error("THR_MIN write across a core reset was abandoned");

    // The access ends at the apb_pclk edge half a cycle before done, and its
    // outcome is fixed one cycle earlier, at the edge where apb_pready rises.
    if (!error && fall < done - 30.5) begin
      script_error($sformatf("THR_MIN write completed without pslverr although rst_n fell %.1f ns before apb_pready rose",
                             done - 30.0 - fall));
    end
    writes = 0;
    repeat (3) @(posedge clk);
    #(real'($urandom % 4000) / 1000.0);
    rst_n = 1'b1;

    // A write or a read in the first cycle. One that starts while CORE_RESET
    // is 1 ends with pslverr and no effect.
    expected = THR_MIN_RESET;
    if (index % 2 == 1) begin
      apb_access(1'b1, ADDR_THR_MIN, 32'h0000_2AAA, data, error, waits, abandoned);
      if (!error) begin
        expected = 32'h0000_2AAA;
        writes += 1;
      end
    end else begin
      apb_access(1'b0, ADDR_THR_MIN, 32'h0, data, error, waits, abandoned);
      if (!error && data !== THR_MIN_RESET) script_error($sformatf("THR_MIN read %08h in the first cycle after a core reset", data));
    end
    if (abandoned) script_error("first access after a core reset was abandoned");
    if (!error && (waits < 6 || waits > 7)) script_error($sformatf("first access after a core reset took %0d wait states", waits));
    wait_core_ready();

    // reset values, with no write replayed
    check_read(ADDR_THR_MIN, expected, $sformatf("THR_MIN after a core reset %.1f ns into a write", offset_ns));
    check_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a core reset");
    check_read(ADDR_SFI, 32'h0, "SFI after a core reset");
    wait_cycles(24);
    check_read(ADDR_THR_MIN, expected, "THR_MIN settled after a core reset");
    expect_restart(restarts_before, pairs_dropped, 1'b0);
  endtask

  task automatic test_reset_sweep();
    int writes;
    int index;
    int took_count [2];
    int completed_count [2];
    bit result;
    writes = 0;
    index = 0;
    took_count = '{0, 0};
    completed_count = '{0, 0};

    // APB reset alone, parity 1 for an odd count and 0 for an even one,
    // after the frame start that makes later markers misplaced
    inject_sample(1'b1);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int parity = 1; parity >= 0; parity--) begin
        sweep_apb_try(SWEEP_STEP_NS * real'(step), parity, index, writes, result);
        if (result) took_count[parity]++;
        index++;
      end
    end
    $display("APB reset sweep: new value taken %0d of %0d times after an odd count and %0d of %0d after an even one",
             took_count[1], SWEEP_STEPS, took_count[0], SWEEP_STEPS);
    foreach (took_count[p]) begin
      if (took_count[p] == 0 || took_count[p] == SWEEP_STEPS) script_error("the APB reset sweep did not see both the old and the new value");
    end

    // core reset alone
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      for (int parity = 1; parity >= 0; parity--) begin
        sweep_core_try(SWEEP_STEP_NS * real'(step), parity, index, writes, result);
        if (result) completed_count[parity]++;
        index++;
      end
    end
    $display("core reset sweep: write completed %0d of %0d times after an odd count and %0d of %0d after an even one",
             completed_count[1], SWEEP_STEPS, completed_count[0], SWEEP_STEPS);
    foreach (completed_count[p]) begin
      if (completed_count[p] == 0 || completed_count[p] == SWEEP_STEPS) script_error("the core reset sweep did not see both write outcomes");
    end
  endtask

  // tests
  task automatic test_stream(input string name, input int max_bodies, input int gap, input int span,
                             input int nominal_from, input bit expect_late);
    int writes;
    int bodies;
    writes = 0;
    load_case(name);
    bodies = case_bodies < max_bodies ? case_bodies : max_bodies;
    if (bodies < 1) begin
      script_error($sformatf("case %s has no body", name));
      return;
    end
    bodies_expected = bodies;
    late_allowed = expect_late;
    program_case(writes);

    // samples ahead of the first marker must be dropped
    repeat (3) inject_sample(1'b0);

    // The feed runs on past the last window, without the next marker, so the
    // ring keeps being overwritten while the last body streams.
    start_feed(gap, span, nominal_from, (bodies + 1) * FRAME_LEN);
    run_bodies(bodies, expect_late);
  endtask

  task automatic test_reset_core(input string name);
    int writes;
    int pairs_before;
    int restarts_before;
    int dropped_before;
    writes = 0;
    load_case(name);
    if (config_mem[2] != 32'hFFFF_FFFF) script_error("the case has an SFI preload, which cannot be written before a marker on the third edge");
    if (case_bodies < 2) script_error("the case has fewer than two bodies");
    bodies_expected = 2;
    program_case(writes);
    start_feed(12, 0, DEPTH, 3 * FRAME_LEN);

    // even count, reset in the guard samples
    `WAIT_UNTIL(feed_next >= 900)
    pairs_before = pairs_accepted;
    prerelease_body = 0;
    prerelease_req = prerelease_req + 1;
    apb_write(ADDR_CONFIG, 32'h0000_01F9);
    writes += 1;
    if (writes % 2 == 1) begin
      apb_write(ADDR_CONFIG, 32'h0000_0135);
      writes += 1;
    end
    `WAIT_UNTIL(pairs_accepted >= pairs_before + 1000)
    $display("[%0d] core reset after %0d register writes", cycle, writes);
    restarts_before = restarts_seen;
    dropped_before = pairs_dropped;
    core_reset_in_traffic(writes);
    expect_restart(restarts_before, dropped_before, 1'b1);

    // Odd count, reset in the stream of body 1 once the engine holds about
    // 2,000 of its samples. The marker of guard 2 is in by then, so any
    // frame-start state that outlives the reset would move the schedule of
    // the fresh start that follows.
    `WAIT_UNTIL(bodies_done > 0)
    if (markers_seen <= 2) body_checks(0);
    `WAIT_UNTIL(req_count >= WORDS_PER_BODY + 1000)
    if (markers_seen < 3) script_error("body 1 streams before the marker of guard 2");
    prerelease_body = 0;
    prerelease_req = prerelease_req + 1;
    apb_write(ADDR_CONFIG, 32'h0000_01F9);
    apb_write(ADDR_CONFIG, 32'h0000_02A5);
    writes += 2;
    if (writes % 2 == 0) begin
      apb_write(ADDR_CONFIG, 32'h0000_0135);
      writes += 1;
    end
    `WAIT_UNTIL(req_count >= WORDS_PER_BODY + 2000)
    if (range_current >= ranges_total) script_error("no pair is in flight at the core reset in body 1");
    $display("[%0d] core reset after %0d register writes, %0d samples of body 1 taken", cycle, writes, req_count - WORDS_PER_BODY);
    restarts_before = restarts_seen;
    dropped_before = pairs_dropped;
    core_reset_in_traffic(writes, -1, 1'b0);
    expect_restart(restarts_before, dropped_before, 1'b1);

    // The fresh start that follows is cut in the prune of guard 0, and so are
    // the next two, before the last one runs guard 0 and body 0.
    core_resets_in_prune(writes);
    bodies_expected = 1;
    run_bodies(1, 1'b0);
  endtask

  // Pairs at every edge from the reset on, with the demapper refusing one edge
  // in 40 and then 30% of edges at random. Only the equalizer works here.
  task automatic test_demapper_stalls();
    load_case("workload");
    bodies_expected = 0;
    rsp_gaps = 1'b0;

    dmp_mode = READY_PERIODIC;
    dmp_period = 40;
    demapper_pattern(0, 1, "dmp_ready low one edge in 40", 2_000);

    dmp_mode = READY_RANDOM;
    dmp_percent = 70;
    dmp_burst_span = 1;
    demapper_pattern(1, 2, "dmp_ready high on 70% of edges", 20);
  endtask

  task automatic demapper_pattern(input int first_body, input int bodies, input string pattern, input int least);
    int measured;
    measured = eq_latency_symbols;
    part_latency_max = 0;
    for (int b = first_body; b < first_body + bodies; b++) begin
      prerelease_body = b;
      prerelease_req = prerelease_req + 1;
      @(posedge clk);
      @(posedge clk);
    end
    wait_symbols_done();
    wait_cycles(4);
    measured = eq_latency_symbols - measured;
    $display("[%0d] %s: %0d of %0d symbols saw dmp_ready high throughout, the worst after %0d cycles",
             cycle, pattern, measured, bodies * BODY_LEN, part_latency_max);
    if (measured < least) script_error($sformatf("%s: only %0d symbols saw dmp_ready high over their whole latency", pattern, measured));
  endtask

  // Waits for the restart that follows a core reset. With drops expected,
  // the engine must have offered pairs of the interrupted frame after the
  // reset, which the scoreboard expects no symbol for.
  task automatic expect_restart(input int restarts_before, input int dropped_before, input bit expect_drops);
    // The monitor reports a restart that is never offered.
    for (int n = 0; n < 500 && restarts_seen == restarts_before; n++) begin
      if (!restart_offered && run_edges > RESTART_EDGE) return;
      wait_cycles(8);
    end
    if (restarts_seen == restarts_before) begin
      script_error("restart offered but not taken after the core reset");
      return;
    end
    if (expect_drops) begin
      $display("[%0d] restart taken, %0d pairs dropped after the core reset", cycle, pairs_dropped - dropped_before);
      if (pairs_dropped == dropped_before) script_error("no pair of the interrupted frame arrived after the core reset");
    end
  endtask

  // The last write before each APB reset loads SFI with the index that the
  // next frame carries anyway, so the streams stay exact and a replayed write
  // would show as LOAD_PENDING.
  task automatic test_reset_apb(input string name);
    int writes;
    writes = 0;
    load_case(name);
    bodies_expected = 1;

    // odd count
    program_case(writes);
    if (config_mem[2] == 32'hFFFF_FFFF) begin
      apb_write(ADDR_SFI, 32'(sfi_index(0)));
      writes += 1;
    end
    if (writes % 2 == 0) begin
      apb_write(ADDR_THR_MIN, config_mem[1]);
      writes += 1;
    end
    check_read(ADDR_SFI, 32'h100, "SFI write pending");
    start_feed(12, 0, DEPTH, 2 * FRAME_LEN);
    `WAIT_UNTIL(markers_seen >= 1)
    wait_cycles(100);
    check_read(ADDR_SFI, 32'(sfi_index(0)), "SFI loaded at frame 0");
    `WAIT_UNTIL(feed_next >= 900)
    prerelease_body = 0;
    prerelease_req = prerelease_req + 1;
    `WAIT_UNTIL(pairs_accepted >= 1000)
    $display("[%0d] APB reset after %0d register writes", cycle, writes);
    apb_reset_in_traffic(0);

    // even count
    writes = 0;
    `WAIT_UNTIL(feed_next >= FRAME_LEN - 1500)
    apb_write(ADDR_CONFIG, config_mem[0]);
    apb_write(ADDR_SFI, 32'(sfi_index(1)));
    writes += 2;
    check_read(ADDR_SFI, 32'h100 | 32'(sfi_index(0)), "SFI write pending");
    `WAIT_UNTIL(markers_seen >= 2)
    wait_cycles(100);
    check_read(ADDR_SFI, 32'(sfi_index(1)), "SFI loaded at frame 1");

    // The first APB reset met guard 0's iteration 1, which must not notice it.
    guard_checks();
    `WAIT_UNTIL(req_count >= 1500)
    $display("[%0d] APB reset after %0d register writes", cycle, writes);
    apb_reset_in_traffic(1);

    run_bodies(1, 1'b0);
  endtask

  task automatic pulse_core_reset();
    #(real'($urandom % 8000) / 1000.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(real'($urandom % 4000) / 1000.0);
    rst_n = 1'b1;
    wait_core_ready();
    check_read(ADDR_SFI, 32'h0, "SFI after a core reset");
  endtask

  task automatic test_collide();
    logic [31:0] data;
    logic error;
    int waits;
    bit abandoned;
    logic [7:0] unmapped [7];
    logic [7:0] misaligned [6];
    int outcome [30];
    int value;
    bit found;
    int delay;
    int error_count;
    int waits_count [2];

    load_case("workload");

    // reset values
    check_read(ADDR_ID, ID_VALUE, "reset value");
    check_read(ADDR_BUS_STATUS, 32'h0, "reset value");
    check_read(ADDR_CONFIG, CONFIG_RESET, "reset value");
    check_read(ADDR_THR_MIN, THR_MIN_RESET, "reset value");
    check_read(ADDR_SFI, 32'h0, "reset value");
    check_read(ADDR_STATUS, 32'h0, "reset value");
    check_read(ADDR_NOISE, NOISE_RESET, "reset value");
    check_read(ADDR_FRAMES, 32'h0, "reset value");
    check_read(ADDR_KEPT, 32'h0, "reset value");

    // unmapped and misaligned addresses
    unmapped = '{8'h08, 8'h0C, 8'h2C, 8'h30, 8'h40, 8'h80, 8'hFC};
    misaligned = '{8'h01, 8'h12, 8'h13, 8'h19, 8'h1E, 8'h15};
    foreach (unmapped[n]) begin
      check_error_access(1'b0, unmapped[n], 32'h0, "unmapped");
      check_error_access(1'b1, unmapped[n], 32'hFFFF_FFFF, "unmapped");
    end
    foreach (misaligned[n]) begin
      check_error_access(1'b0, misaligned[n], 32'h0, "misaligned");
      check_error_access(1'b1, misaligned[n], 32'h0000_00FF, "misaligned");
    end
    check_read(ADDR_CONFIG, CONFIG_RESET, "after misaligned writes");
    check_read(ADDR_THR_MIN, THR_MIN_RESET, "after misaligned writes");
    check_read(ADDR_SFI, 32'h0, "after misaligned writes");

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_BUS_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_NOISE, 32'h0);
    apb_write(ADDR_FRAMES, 32'h0000_FFFF);
    apb_write(ADDR_KEPT, 32'h003F_003F);
    check_read(ADDR_ID, ID_VALUE, "after a write to a read-only register");
    check_read(ADDR_BUS_STATUS, 32'h0, "after a write to a read-only register");
    check_read(ADDR_NOISE, NOISE_RESET, "after a write to a read-only register");
    check_read(ADDR_FRAMES, 32'h0, "after a write to a read-only register");
    check_read(ADDR_KEPT, 32'h0, "after a write to a read-only register");

    // unlisted fields
    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    check_read(ADDR_CONFIG, 32'h0000_03FF, "unlisted fields");
    apb_write(ADDR_THR_MIN, 32'hFFFF_FFFF);
    check_read(ADDR_THR_MIN, 32'h0000_3FFF, "unlisted fields");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_read(ADDR_STATUS, 32'h0, "unlisted fields");
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_THR_MIN, THR_MIN_RESET);
    apb_write(ADDR_SFI, 32'hFFFF_FF05);
    check_read(ADDR_SFI, 32'h0000_0100, "SFI write pending");
    inject_sample(1'b1);
    check_read(ADDR_SFI, 32'h0000_0005, "SFI loaded at the first marker");

    // Accesses that start around the end of a core reset. One that starts
    // while CORE_RESET is 1 ends with pslverr and no effect, a later one
    // completes normally with the usual six or seven wait states. The read
    // before each pulse leaves a distinct value behind, so a stale completion
    // shows. The release of rst_n moves across the apb_pclk period in 2 ns
    // steps, so the first access that is accepted meets every phase of the
    // core's reset drain.
    error_count = 0;
    waits_count = '{0, 0};
    for (int step = 0; step < 100; step++) begin
      delay = step % 10;
      apb_read(ADDR_NOISE, data);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(posedge apb_pclk);
      #(2.0 * real'(step / 10) + 0.5);
      rst_n = 1'b1;
      repeat (delay) @(posedge apb_pclk);
      value = (delay % 2 == 1) ? 32'h155 + delay : 32'h0;
      apb_access(delay % 2 == 1, ADDR_THR_MIN, 32'(value), data, error, waits, abandoned);
      if (abandoned) script_error("access after a core reset was abandoned");
      if (delay % 2 == 0 && !error && data !== THR_MIN_RESET) begin
        script_error($sformatf("THR_MIN read %08h %0d cycles after a core reset", data, delay));
      end
      if (error) begin
        error_count++;
      end else if (waits == 6 || waits == 7) begin
        waits_count[waits - 6]++;
      end else begin
        script_error($sformatf("THR_MIN access %0d cycles after a core reset took %0d wait states", delay, waits));
      end
      wait_core_ready();
      check_read(ADDR_THR_MIN, (delay % 2 == 1 && !error) ? 32'(value) : THR_MIN_RESET, "write across the end of a core reset");
    end
    $display("accesses across the end of a core reset: %0d with pslverr, %0d with 6 and %0d with 7 wait states",
             error_count, waits_count[0], waits_count[1]);

    // Core reset pulses that hold no clk edge, one edge and three edges,
    // each after a single write. None may replay the write.
    for (int width = 0; width <= 3; width += (width == 0) ? 1 : 2) begin
      pulse_core_reset();
      apb_write(ADDR_CONFIG, 32'h0000_01F9);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (width) @(posedge clk);
      #2.0;
      rst_n = 1'b1;
      wait_core_ready();
      check_read(ADDR_CONFIG, CONFIG_RESET, "after a short core reset");
      check_read(ADDR_SFI, 32'h0, "after a short core reset");
    end

    // SFI write against the frame start
    for (int offset = 0; offset < 30; offset++) begin
      pulse_core_reset();
      value = 100 + offset;
      fork
        apb_write(ADDR_SFI, 32'(value));
        begin
          @(negedge apb_pclk);
          repeat (offset) @(posedge clk);
          inject_word = {1'b1, 24'h0};
          inject_req = inject_req + 1;
          repeat (2) @(posedge clk);
        end
      join
      apb_read(ADDR_SFI, data);
      if (data == 32'(value)) outcome[offset] = 1;
      else if (data == 32'h100) outcome[offset] = 0;
      else begin
        outcome[offset] = -1;
        script_error($sformatf("SFI write of %0d met a frame start %0d cycles after the access began: read %03h", value, offset, data));
      end
    end
    $display("SFI write against frame start, loaded at once (1) or at the next (0) by offset: %p", outcome);
    if (outcome[0] != 0) script_error("an SFI write together with a frame start loaded at once");
    if (outcome[29] != 1) script_error("an SFI write well before a frame start did not load at it");

    // a read that meets the frame start returns the old or the new value, whole
    for (int offset = 0; offset < 30; offset++) begin
      pulse_core_reset();
      apb_write(ADDR_SFI, 32'd77);
      fork
        apb_access(1'b0, ADDR_SFI, 32'h0, data, error, waits, abandoned);
        begin
          @(negedge apb_pclk);
          repeat (offset) @(posedge clk);
          inject_word = {1'b1, 24'h0};
          inject_req = inject_req + 1;
          repeat (2) @(posedge clk);
        end
      join
      if (error || abandoned) script_error("SFI read across a frame start failed");
      if (data == 32'h100) outcome[offset] = 0;
      else if (data == 32'd77) outcome[offset] = 1;
      else begin
        outcome[offset] = -1;
        script_error($sformatf("SFI read %03h across a frame start, expected 100 or 04d", data));
      end
      check_read(ADDR_SFI, 32'd77, "SFI after the frame start");
    end
    $display("SFI read across a frame start, old (0) or new (1) by offset: %p", outcome);
    value = 0;
    foreach (outcome[n]) value += outcome[n];
    if (value == 0 || value == 30) script_error("SFI reads across a frame start did not see both values");

    // two SFI writes before a frame start
    pulse_core_reset();
    apb_write(ADDR_SFI, 32'd10);
    apb_write(ADDR_SFI, 32'd230);
    check_read(ADDR_SFI, 32'h100, "two SFI writes pending");
    inject_sample(1'b1);
    check_read(ADDR_SFI, 32'd30, "the later of two SFI writes");

    // STATUS write-1-to-clear against a MARK_ERR set
    for (int offset = 0; offset < 30; offset++) begin
      inject_sample(1'b1);
      check_read(ADDR_STATUS, 32'h4, "MARK_ERR after a misplaced marker");
      fork
        apb_write(ADDR_STATUS, 32'h4);
        begin
          @(negedge apb_pclk);
          repeat (offset) @(posedge clk);
          inject_word = {1'b1, 24'h0};
          inject_req = inject_req + 1;
          repeat (2) @(posedge clk);
        end
      join
      wait_cycles(12);
      apb_read(ADDR_STATUS, data);
      if (data == 32'h4) outcome[offset] = 1;
      else if (data == 32'h0) outcome[offset] = 0;
      else begin
        outcome[offset] = -1;
        script_error($sformatf("STATUS read %08h after a clear that met a MARK_ERR set", data));
      end
    end
    $display("STATUS clear against MARK_ERR set, bit kept (1) or cleared (0) by offset: %p", outcome);
    if (outcome[0] != 0) script_error("a STATUS clear after the MARK_ERR set left the bit set");
    if (outcome[29] != 1) script_error("a MARK_ERR set after the STATUS clear was lost");
    apb_write(ADDR_STATUS, 32'h0);
    check_read(ADDR_STATUS, 32'h4, "STATUS write of zero");
    apb_write(ADDR_STATUS, 32'h3);
    check_read(ADDR_STATUS, 32'h4, "STATUS clear of other bits");
    apb_write(ADDR_STATUS, 32'h4);
    check_read(ADDR_STATUS, 32'h0, "STATUS clear");

    // APB reset with the crossing idle, after an odd and an even number of
    // accesses that end with an SFI write already loaded. A replayed write
    // would set LOAD_PENDING again.
    for (int count = 1; count <= 2; count++) begin
      pulse_core_reset();
      for (int n = 0; n < count; n++) apb_write(ADDR_SFI, 32'(40 + n));
      inject_sample(1'b1);
      pulse_apb_reset();
      check_read(ADDR_SFI, 32'(40 + count - 1), "SFI after an APB reset with the crossing idle");
    end

    // Core reads abandoned by an APB reset in the clk cycle in which the core
    // takes the request, with pwrite raised as psel falls.
    apb_write(ADDR_THR_MIN, 32'h0000_0123);
    value = 0;
    for (int attempt = 0; attempt < 21 && value < 3; attempt++) begin
      // each idle apb_pclk cycle moves the clk edges by 2.6 ns against it
      repeat (attempt % 7) @(posedge apb_pclk);
      abandon_read_at_take(ADDR_THR_MIN, found);
      if (found) begin
        value++;
        $display("[%0d] APB reset met the core's take of a read at try %0d", cycle, attempt);
      end
      check_read(ADDR_THR_MIN, 32'h0000_0123, "THR_MIN after a read abandoned by an APB reset");
    end
    if (value < 3) script_error($sformatf("an APB reset met the core's take of a read only %0d times", value));

    // one body of pairs, so that the run measures the equalizer latency too
    prerelease_body = 0;
    prerelease_req = prerelease_req + 1;
    wait_cycles(2);
    wait_symbols_done();
    if (symbols_checked < BODY_LEN) script_error($sformatf("only %0d symbols after the register tests", symbols_checked));
  endtask

  task automatic pulse_apb_reset();
    @(negedge apb_pclk);
    #(real'($urandom % 9000) / 1000.0);
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #(real'($urandom % 19000) / 1000.0);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    @(posedge apb_pclk);
  endtask

  // The request is launched at the apb_pclk edge that starts the access, and
  // in simulation the core takes it at the fifth clk edge after that. The
  // APB reset is applied only when an apb_pclk edge follows before the next
  // clk edge, so that edge samples the raised pwrite while the take is still
  // under way.
  task automatic abandon_read_at_take(input logic [7:0] addr, output bit hit);
    realtime launch;
    realtime now;
    realtime next_rise;
    hit = 1'b0;
    @(negedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= addr;
    apb_pwdata <= 32'h0000_2A5A;
    @(posedge apb_pclk);
    launch = $realtime;
    fork
      begin
        @(negedge apb_pclk);
        apb_penable <= 1'b1;
      end
    join_none
    @(posedge clk);
    now = $realtime;
    if (now - launch > 0.2) begin
      repeat (4) @(posedge clk);
      now = $realtime;
      next_rise = pclk_phase_ns + 10.0 + 20.0 * ($floor((now - pclk_phase_ns - 10.0) / 20.0) + 1.0);
      hit = next_rise - now > 0.2 && now + period_ns - next_rise > 0.2;
    end
    if (hit) begin
      #0.1;
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      repeat (3) @(posedge apb_pclk);
      #(real'($urandom % 19000) / 1000.0);
      apb_presetn = 1'b1;
      @(posedge apb_pclk);
      @(posedge apb_pclk);
    end else begin
      do @(posedge apb_pclk); while (!apb_pready);
      if (apb_pslverr) script_error("THR_MIN read ended with pslverr");
      @(negedge apb_pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  // Both resets as at power-on, asserted together and released apart, so that
  // the next part of a run starts as the first one did.
  task automatic fresh_start();
    int restarts_before;
    feed_enable = 1'b0;
    wait_cycles(16);
    restarts_before = restarts_seen;
    @(negedge clk);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge clk);
    #(real'($urandom % 5000) / 1000.0);
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #(real'($urandom % 7000) / 1000.0);
    rst_n = 1'b1;
    wait_core_ready();
    expect_restart(restarts_before, pairs_dropped, 1'b0);
  endtask

  // One test with its settings, then what its case must exercise. A run
  // costs about 100,000 cycles before its first body and all runs share one
  // time budget, so the feature tests reuse the cases.
  task automatic run_part(input string name);
    string stream_case;
    int stream_bodies;
    int stream_gap;
    int stream_span;
    int stream_nominal;
    bit stream_late;
    int part_cycles;
    bit found;
    part_name = name;
    stream_case = name;
    stream_bodies = 1;
    stream_gap = 12;
    stream_span = 0;
    stream_nominal = DEPTH;
    stream_late = 1'b0;
    part_cycles = 160_000;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    holdoff_cycles = 0;
    dmp_mode = READY_ALWAYS;
    dmp_percent = 100;
    dmp_burst_span = 4;
    dmp_count = 0;
    rsp_gaps = 1'b0;
    restart_holdoff = 0;
    offer_expected = -1;
    offer_checked = 1'b0;
    throttle_body = -1;
    throttle_checked = 1'b0;
    throttle_edges = 0;
    throttle_idle = 0;
    throttle_first_idle = -1;
    late_total = 0;
    case (name)
      "workload": begin
        part_cycles = 320_000;
        stream_bodies = 3;
        stream_nominal = 0;
      end
      "holdoff_margin", "holdoff_past": begin
        // Frame 0 only fills the ring, so it comes at the fast rate. The
        // margin run holds off for the interface's 7,800 cycles, and the past
        // run 600 cycles longer, so that part of the body head goes stale.
        stream_case = name == "holdoff_margin" ? "full_store" : "sfi_high";
        stream_nominal = FRAME_LEN;
        ready_mode = READY_HOLDOFF;
        holdoff_cycles = name == "holdoff_margin" ? 7_800 : 8_400;
        if ($value$plusargs("holdoff_cycles=%d", holdoff_cycles)) $display("hold-off set to %0d cycles", holdoff_cycles);
        stream_late = name == "holdoff_past";

        // The margin is measured from this start, so a body that is offered
        // a cycle early or late means the schedule has moved.
        if (name == "holdoff_margin") offer_expected = 43_898;
      end
      "stalls": begin
        part_cycles = 220_000;
        stream_case = "workload";
        stream_bodies = 2;
        stream_span = 4;
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        dmp_mode = READY_RANDOM;
        dmp_percent = 80;
        rsp_gaps = 1'b1;

        // Body 0's taps meet a slower engine in windows, so a stage that
        // costs throughput shows. Body 1 keeps the random stalls.
        throttle_body = 0;
      end
      "reset_core": begin
        part_cycles = 420_000;
        stream_case = "long_echo";
        restart_holdoff = 300;
      end
      "reset_apb": begin
        part_cycles = 140_000;
        stream_case = "sfi";
      end
      "collide": begin
        part_cycles = 60_000;
      end
      "reset_sweep": begin
        part_cycles = 200_000;
      end
      "demapper_stalls": begin
        part_cycles = 40_000;
      end
      "rank_order", "full_scale_gauss", "merge_carry", "partner_echo", "lookup_lead": ;
      "steady_echo": begin
        part_cycles = 280_000;
        stream_bodies = 3;
      end
      "kept_cap", "long_echo", "sfi": begin
        part_cycles = 220_000;
        stream_bodies = 2;
      end
      "sfi_high", "single_path", "head_echo", "off_grid", "full_scale", "weak_echo": ;
      default: begin
        script_error($sformatf("unknown test %s", name));
        finish_run();
      end
    endcase
    watchdog_cycles = cycle + part_cycles;

    if (name == "demapper_stalls") test_demapper_stalls();
    else if (name == "reset_core") test_reset_core(stream_case);
    else if (name == "reset_apb") test_reset_apb(stream_case);
    else if (name == "collide") test_collide();
    else if (name == "reset_sweep") test_reset_sweep();
    else test_stream(stream_case, stream_bodies, stream_gap, stream_span, stream_nominal, stream_late);

    // what the case must exercise
    if (name == "workload" && case_bodies < 3) script_error("the workload case has fewer than three bodies");
    if (case_name == "kept_cap") check_read(ADDR_STATUS, status_mem[0] | 32'h1, "KEPT_OVERFLOW");
    if (expect_overflow >= 0) check_overflow();
    if (offer_expected >= 0 && !offer_checked) script_error("body 0 was never offered");
    if (throttle_body >= 0 && !throttle_checked) script_error($sformatf("the taps of body %0d never met the throttled engine", throttle_body));
    if (case_name == "sfi_high" && kept_taps(0) != K_MAX - 1) script_error("sfi_high case does not send exactly K_MAX - 1 taps");
    if (case_name == "long_echo") begin
      found = 1'b0;
      for (int b = 0; b < bodies_expected; b++) begin
        for (int t = GUARD_LEN + 1; t < NUM_TAPS; t++) begin
          if (request_mem[b * WORDS_PER_BODY + BODY_LEN + t][27:0] != 28'h0) found = 1'b1;
        end
      end
      if (!found) script_error("long_echo case keeps no tap beyond 945");
    end
    if (case_name == "steady_echo") begin
      for (int b = 1; b < bodies_expected; b++) begin
        found = 1'b0;
        for (int t = 0; t < NUM_TAPS; t++) begin
          if (request_mem[b * WORDS_PER_BODY + BODY_LEN + t][27:0] != 28'h0 && request_mem[BODY_LEN + t][27:0] == 28'h0) found = 1'b1;
        end
        if (found && b < 2) script_error($sformatf("steady_echo case keeps a new tap in body %0d", b));
        if (!found && b >= 2) script_error($sformatf("steady_echo case keeps no new tap in body %0d", b));
      end

      // The echo at 150 starts with body 1, so guard 2 is the first guard
      // that carries it. In body 1 the tap has no history and guard 1's raw
      // estimate lacks it, so it must be sent from body 2 on only.
      if (bodies_expected < 3) script_error("steady_echo runs fewer than three bodies");
      for (int b = 0; b < bodies_expected && b < TAP_BODIES; b++) begin
        if ((sent_taps[b][STEADY_TAP] != 28'h0) != (b >= 2)) begin
          script_error($sformatf("tap %0d of body %0d sent %s, the echo is kept once two guards carry it", STEADY_TAP, b,
                                 b >= 2 ? "as zero" : "nonzero"));
        end
      end
    end
    $display("[%0d] part %s ends with %0d errors so far", cycle, name, monitor_errors + script_errors + apb_monitor_errors);
  endtask

  task automatic check_overflow();
    logic [31:0] data;
    string count;
    apb_read(ADDR_STATUS, data);
    count = expect_overflow == 1 ? "more than" : "at most";
    if (32'(data[0]) != 32'(expect_overflow)) begin
      script_error($sformatf("STATUS.KEPT_OVERFLOW read %0d, the case has %s K_MAX taps over a threshold", data[0], count));
    end
  endtask

  // main sequence
  initial begin
    int hash;
    int from;
    string parts [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 40;
    hash = seed * 7919;
    for (int n = 0; n < test_name.len(); n++) hash = hash * 31 + int'(test_name[n]);
    if (hash < 0) hash = -hash;
    void'($urandom(hash));
    pclk_phase_ns = real'(hash % 20000) / 1000.0;
    $display("test %s seed %0d clk %.3f ns apb_pclk phase %.3f ns", test_name, seed, period_ns, pclk_phase_ns);

    // tests joined by '+' run in turn
    from = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == "+") begin
        parts.push_back(test_name.substr(from, n - 1));
        from = n + 1;
      end
    end

    // clocks
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_phase_ns);
        forever begin
          #10.0;
          apb_pclk = ~apb_pclk;
        end
      end
    join_none

    // both resets from time zero, released apart
    repeat (8) @(posedge clk);
    #(real'($urandom % 5000) / 1000.0);
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #(real'($urandom % 7000) / 1000.0);
    rst_n = 1'b1;
    wait_core_ready();

    foreach (parts[n]) begin
      if (n > 0) fresh_start();
      run_part(parts[n]);
    end
    finish_run();
  end

endmodule
