// Correlator bank
//
// In correlate mode a pass broadcasts one ring word (two samples) a cycle to
// every lane, and lane l weighs them with the chips of tap first_tap + l. In
// convolve mode the canceller feeds one kept tap a cycle and lane l takes the
// chip at guard position base + l of the step's own phase, which rebuilds
// NUM_LANES consecutive positions of the sequence. Afterwards the lanes shift one a cycle towards
// lane 0 and its two-stage vector-merge adder; zeros shift in at the top, so a
// full drain also clears the lanes. The next pass or group fills the pipeline
// while the lanes drain: a pass is started so that its first sample meets
// empty lanes, and a convolve step that reaches the lanes early holds the
// whole step pipeline until the drain ends.

module ceq_correlator #(
  parameter int NUM_LANES = ceq_pkg::NUM_LANES
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,

  // pass and group control
  input  logic               pass_start,
  input  logic [16:0]        pass_base_number,
  input  logic [11:0]        pass_base_word,
  input  logic [9:0]         pass_first_tap,
  input  logic [6:0]         pass_tap_count,
  input  logic [15:0]        written_words,
  input  logic               convolve_mode,
  input  logic [7:0]         sequence_phase,
  input  logic [7:0]         tail_phase,
  output logic               busy,
  output logic               start_ready,
  output logic               step_hold,

  // ring reads
  output logic               read_valid,
  output logic [11:0]        read_word,
  output logic [15:0]        read_number,
  input  logic               read_grant,
  input  logic               read_data_valid,
  input  logic [55:0]        read_data,

  // convolve steps, value three cycles after its step
  input  logic               step_valid,
  input  logic signed [12:0] step_base,
  input  logic               step_tail,
  input  logic [4:0]         step_last_lane,
  input  logic signed [12:0] step_value_i,
  input  logic signed [12:0] step_value_q,
  input  logic               group_end,
  input  logic               drain_ready,
  output logic               drain_issue,
  output logic               drain_valid,
  output logic signed [18:0] drain_sum_i,
  output logic signed [18:0] drain_sum_q,

  // local sequence
  output logic [8:0]         chip_position,
  input  logic [NUM_LANES:0] chip_window,

  // taps to the merge unit, with the next tap's index a cycle ahead and the partner index of the
  // tap after it two cycles ahead
  output logic               lookup_valid,
  output logic [9:0]         lookup_index,
  output logic               next_tap_valid,
  output logic [9:0]         next_tap_index,
  output logic               tap_valid,
  output logic [9:0]         tap_index,
  output logic signed [15:0] tap_i,
  output logic signed [15:0] tap_q
);

  localparam int LANES = NUM_LANES;
  localparam int REPLICAS = (LANES + 7) / 8;
  localparam logic signed [12:0] CORRELATE_OFFSET = 13'sd1533;
  localparam logic signed [12:0] CONVOLVE_OFFSET = 13'sd1316;
  localparam logic signed [12:0] SEQUENCE_LAST = 13'sd510;
  localparam logic signed [12:0] GUARD_LAST = 13'sd944;
  localparam logic signed [12:0] LANE_SPAN = 13'(LANES - 1);
  localparam logic [6:0] LANE_COUNT = 7'(LANES);

  // Read issue in correlate mode
  logic               issue_active;
  logic [9:0]         words_left;
  logic signed [12:0] even_position;
  logic               drain_pending;
  logic               draining;
  logic [15:0]        next_read_number;
  logic [15:0]        unwritten;
  logic               word_written;

  // A read waits until capture has written its word, so a pass of iteration 1 can start before
  // the last samples of its window arrive. The check looks at the count of the cycle before,
  // which can only be lower.
  assign next_read_number = pass_start ? pass_base_number[16:1]
                          : (read_valid && read_grant) ? read_number + 16'd1 : read_number;
  assign unwritten = next_read_number - written_words;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_written <= 1'b0;
    end else begin
      word_written <= unwritten[15];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_active <= 1'b0;
      words_left <= '0;
      even_position <= '0;
      read_word <= '0;
      read_number <= '0;
    end else if (pass_start) begin
      issue_active <= 1'b1;
      words_left <= 10'((11'(pass_base_number[0]) + 11'd509 + 11'(pass_tap_count)) >> 1) + 10'd1;
      even_position <= pass_base_number[0] ? -13'sd1 : 13'sd0;
      read_word <= pass_base_word;
      read_number <= pass_base_number[16:1];
    end else if (read_valid && read_grant) begin
      words_left <= words_left - 10'd1;
      issue_active <= (words_left != 10'd1);
      even_position <= even_position + 13'sd2;
      read_word <= (read_word == 12'(ceq_pkg::RING_WORDS - 1)) ? 12'd0 : read_word + 12'd1;
      read_number <= next_read_number;
    end
  end

  assign read_valid = issue_active && word_written;

  // Step into the chip pipeline
  //
  // A granted read enters a cycle late, because ring data comes back four
  // cycles after the grant and the chips must meet it at stage 4. Convolve
  // steps enter at once, with their value three cycles behind.
  logic               grant_valid;
  logic signed [12:0] grant_base;
  logic               issue;
  logic signed [12:0] issue_base;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_valid <= 1'b0;
      grant_base <= '0;
    end else begin
      grant_valid <= read_valid && read_grant;
      if (read_valid && read_grant) begin
        grant_base <= even_position - LANE_SPAN;
      end
    end
  end

  assign issue = convolve_mode ? step_valid : grant_valid;
  assign issue_base = convolve_mode ? step_base : grant_base;

  // Stage 1: sequence index and validity bounds
  logic               stage1_valid;
  logic [11:0]        stage1_index;
  logic signed [12:0] stage1_low;
  logic signed [12:0] stage1_high;
  logic [11:0]        index_sum;
  logic [7:0]         issue_phase;
  logic signed [12:0] guard_room;

  assign issue_phase = (convolve_mode && step_tail) ? tail_phase : sequence_phase;
  assign index_sum = 12'(issue_base + 13'($unsigned(issue_phase))
                   + (convolve_mode ? CONVOLVE_OFFSET : CORRELATE_OFFSET));

  // A spill step stops at guard position 944 of the body, whatever its tap.
  assign guard_room = GUARD_LAST - issue_base;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_index <= '0;
      stage1_low <= '0;
      stage1_high <= '0;
    end else if (!step_hold) begin
      stage1_valid <= issue;
      if (issue) begin
        stage1_index <= index_sum;
        stage1_low <= -issue_base;
        if (!convolve_mode) begin
          stage1_high <= SEQUENCE_LAST - issue_base;
        end else if (guard_room > $signed({8'd0, step_last_lane})) begin
          stage1_high <= $signed({8'd0, step_last_lane});
        end else begin
          stage1_high <= guard_room;
        end
      end
    end
  end

  // Stage 2: reduction mod 511 and clamped bounds
  logic        stage2_valid;
  logic [8:0]  stage2_position;
  logic [6:0]  stage2_first;
  logic [6:0]  stage2_last;
  logic        stage2_none;
  logic [9:0]  folded_index;
  logic [8:0]  reduced_index;

  assign folded_index = {1'b0, stage1_index[8:0]} + {7'd0, stage1_index[11:9]};
  assign reduced_index = (folded_index >= 10'd511) ? 9'(folded_index - 10'd511) : folded_index[8:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_position <= '0;
      stage2_first <= '0;
      stage2_last <= '0;
      stage2_none <= 1'b1;
    end else if (!step_hold) begin
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_position <= reduced_index;
        if (stage1_low < 13'sd0) begin
          stage2_first <= '0;
        end else if (stage1_low > $signed({6'd0, LANE_COUNT})) begin
          stage2_first <= LANE_COUNT + 7'd1;
        end else begin
          stage2_first <= stage1_low[6:0];
        end
        if (stage1_high > $signed({6'd0, LANE_COUNT})) begin
          stage2_last <= LANE_COUNT;
        end else begin
          stage2_last <= stage1_high[6:0];
        end
        stage2_none <= (stage1_high < 13'sd0);
      end
    end
  end

  // Stage 3: chip validity over the window (the window itself is registered in the generator)
  logic             stage3_valid;
  logic [8:0]       stage3_position;
  logic [LANES:0]   stage3_chip_ok;
  logic [LANES:0]   chip_ok;

  // The generator registers its window every cycle. While the pipeline holds, it is given the
  // position of the step in stage 3 again, so that the window still belongs to that step when
  // the step moves on.
  assign chip_position = step_hold ? stage3_position : stage2_position;

  always_comb begin
    for (int offset = 0; offset <= LANES; offset++) begin
      chip_ok[offset] = !stage2_none && (7'(offset) >= stage2_first) && (7'(offset) <= stage2_last);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_position <= '0;
      stage3_chip_ok <= '0;
    end else if (!step_hold) begin
      stage3_valid <= stage2_valid;
      if (stage2_valid) begin
        stage3_position <= stage2_position;
        stage3_chip_ok <= chip_ok;
      end
    end
  end

  // Stage 4: lane chips and the replicated sample broadcast
  logic               lane_chip_clk;
  logic [LANES-1:0]   even_negate;
  logic [LANES-1:0]   even_valid;
  logic [LANES-1:0]   odd_negate;
  logic [LANES-1:0]   odd_valid;

  ceq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (stage3_valid && !step_hold),
    .test_enable (scan_mode),
    .gated_clk   (lane_chip_clk)
  );

  // In convolve mode the chip is inverted, so the lanes build the negated sequence.
  always_ff @(posedge lane_chip_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      even_negate <= '0;
      even_valid <= '0;
      odd_negate <= '0;
      odd_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (convolve_mode) begin
          even_negate[lane] <= !chip_window[lane];
          even_valid[lane] <= stage3_chip_ok[lane];
          odd_valid[lane] <= 1'b0;
        end else begin
          even_negate[lane] <= chip_window[LANES - 1 - lane];
          even_valid[lane] <= stage3_chip_ok[LANES - 1 - lane];
          odd_valid[lane] <= stage3_chip_ok[LANES - lane];
        end
        odd_negate[lane] <= chip_window[LANES - lane];
      end
    end
  end

  logic [55:0] broadcast_source;

  assign broadcast_source[27:0] = convolve_mode
                                ? {step_value_q[12], step_value_q, step_value_i[12], step_value_i}
                                : read_data[27:0];
  assign broadcast_source[55:28] = read_data[55:28];

  // One broadcast register per group of eight lanes keeps the fanout local.
  (* keep *) logic [REPLICAS-1:0][55:0] broadcast;
  (* keep *) logic [REPLICAS-1:0]       accumulate;

  for (genvar replica = 0; replica < REPLICAS; replica++) begin : g_broadcast
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        accumulate[replica] <= 1'b0;
      end else if (!step_hold) begin
        accumulate[replica] <= stage3_valid;
      end
    end

    always_ff @(posedge lane_chip_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        broadcast[replica] <= '0;
      end else begin
        broadcast[replica] <= broadcast_source;
      end
    end
  end

  // Drain control
  //
  // The drain starts in the cycle after the last accumulate. A pass may start while
  // the lanes still drain, once no more than PASS_LEAD drain steps remain, because
  // its first sample reaches the lanes seven cycles after the scheduler sees
  // start_ready and a drain in correlate mode never stalls.
  localparam logic [6:0] PASS_LEAD = 7'd7;

  logic [6:0] drain_count;
  logic [6:0] drain_taps;
  logic [9:0] drain_first_tap;
  logic       drain_begin;
  logic       drain_step;

  assign drain_begin = drain_pending && !draining && !issue_active && !issue
                    && !stage1_valid && !stage2_valid && !stage3_valid;
  assign drain_step = draining && (!convolve_mode || drain_ready);
  assign drain_issue = drain_step && convolve_mode && (drain_count < drain_taps);
  assign busy = issue_active || drain_pending || draining;
  assign start_ready = !issue_active && !drain_pending
                    && (!draining || convolve_mode || drain_count >= LANE_COUNT - PASS_LEAD);

  // A convolve step that reaches the lanes while they drain waits there, and every
  // stage before it waits with it.
  assign step_hold = convolve_mode && draining && accumulate[0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_pending <= 1'b0;
    end else if (pass_start || group_end) begin
      drain_pending <= 1'b1;
    end else if (drain_begin) begin
      drain_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
      drain_taps <= '0;
      drain_first_tap <= '0;
    end else if (drain_begin) begin
      draining <= 1'b1;
      drain_count <= '0;
      drain_taps <= convolve_mode ? LANE_COUNT : pass_tap_count;
      drain_first_tap <= convolve_mode ? 10'd0 : pass_first_tap;
    end else if (drain_step) begin
      drain_count <= drain_count + 7'd1;
      draining <= (drain_count != LANE_COUNT - 7'd1);
    end
  end

  // Partner index of the tap after next, for the store lookup of iteration 1. We count it here
  // from the pass's first tap, so that no adder sits ahead of the merge unit's comparators.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_index <= '0;
    end else if (drain_begin) begin
      lookup_index <= pass_first_tap + 10'd513;
    end else if (drain_step) begin
      lookup_index <= lookup_index + 10'd1;
    end
  end

  assign lookup_valid = drain_step && (drain_count < drain_taps) && !convolve_mode;

  // Lanes
  logic [LANES:0][23:0] lane_sum_i;
  logic [LANES:0][23:0] lane_carry_i;
  logic [LANES:0][23:0] lane_sum_q;
  logic [LANES:0][23:0] lane_carry_q;

  assign lane_sum_i[LANES] = '0;
  assign lane_carry_i[LANES] = '0;
  assign lane_sum_q[LANES] = '0;
  assign lane_carry_q[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    localparam int REPLICA = lane / 8;

    ceq_corr_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .accumulate    (accumulate[REPLICA] && !draining),
      .drain         (draining),
      .drain_step    (drain_step),
      .even_i        (broadcast[REPLICA][13:0]),
      .even_q        (broadcast[REPLICA][27:14]),
      .odd_i         (broadcast[REPLICA][41:28]),
      .odd_q         (broadcast[REPLICA][55:42]),
      .even_negate   (even_negate[lane]),
      .even_valid    (even_valid[lane]),
      .odd_negate    (odd_negate[lane]),
      .odd_valid     (odd_valid[lane]),
      .upper_sum_i   (lane_sum_i[lane + 1]),
      .upper_carry_i (lane_carry_i[lane + 1]),
      .upper_sum_q   (lane_sum_q[lane + 1]),
      .upper_carry_q (lane_carry_q[lane + 1]),
      .sum_i         (lane_sum_i[lane]),
      .carry_i       (lane_carry_i[lane]),
      .sum_q         (lane_sum_q[lane]),
      .carry_q       (lane_carry_q[lane])
    );
  end

  // Vector-merge adder, stage 1: low half with the rounding constant
  // The two 12-bit halves and the rounding reach 8,446, so the low sum keeps two carry bits.
  logic        merge1_valid;
  logic        merge1_convolve;
  logic [9:0]  merge1_index;
  logic [13:0] merge1_low_i;
  logic [13:0] merge1_low_q;
  logic [11:0] merge1_sum_high_i;
  logic [11:0] merge1_carry_high_i;
  logic [11:0] merge1_sum_high_q;
  logic [11:0] merge1_carry_high_q;
  logic [13:0] rounding;
  logic        merge_clk;

  assign rounding = convolve_mode ? 14'd0 : 14'd256;

  ceq_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (drain_step | merge1_valid),
    .test_enable (scan_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge1_valid <= 1'b0;
    end else begin
      merge1_valid <= drain_step && (drain_count < drain_taps);
    end
  end

  always_ff @(posedge merge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge1_convolve <= 1'b0;
      merge1_index <= '0;
      merge1_low_i <= '0;
      merge1_low_q <= '0;
      merge1_sum_high_i <= '0;
      merge1_carry_high_i <= '0;
      merge1_sum_high_q <= '0;
      merge1_carry_high_q <= '0;
    end else begin
    merge1_convolve <= convolve_mode;
    merge1_index <= drain_first_tap + {3'd0, drain_count};
    merge1_low_i <= {2'b0, lane_sum_i[0][11:0]} + {2'b0, lane_carry_i[0][11:0]} + rounding;
    merge1_low_q <= {2'b0, lane_sum_q[0][11:0]} + {2'b0, lane_carry_q[0][11:0]} + rounding;
    merge1_sum_high_i <= lane_sum_i[0][23:12];
    merge1_carry_high_i <= lane_carry_i[0][23:12];
    merge1_sum_high_q <= lane_sum_q[0][23:12];
    merge1_carry_high_q <= lane_carry_q[0][23:12];
    end
  end

  // Stage 2: high half, then the outputs
  logic [23:0] merged_i;
  logic [23:0] merged_q;

  assign merged_i = {merge1_sum_high_i + merge1_carry_high_i + {10'd0, merge1_low_i[13:12]}, merge1_low_i[11:0]};
  assign merged_q = {merge1_sum_high_q + merge1_carry_high_q + {10'd0, merge1_low_q[13:12]}, merge1_low_q[11:0]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      tap_valid <= merge1_valid && !merge1_convolve;
      drain_valid <= merge1_valid && merge1_convolve;
    end
  end

  assign next_tap_valid = merge1_valid && !merge1_convolve;
  assign next_tap_index = merge1_index;

  // The tap is (acc + 256) >>> 9; the rounding constant went in at stage 1.
  always_ff @(posedge merge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_index <= '0;
      tap_i <= '0;
      tap_q <= '0;
      drain_sum_i <= '0;
      drain_sum_q <= '0;
    end else begin
    tap_index <= merge1_index;
    tap_i <= {merged_i[23], merged_i[23:9]};
    tap_q <= {merged_q[23], merged_q[23:9]};
    drain_sum_i <= merged_i[18:0];
    drain_sum_q <= merged_q[18:0];
    end
  end

  // Ring data must line up with the chip pipeline, and a pass never meets a drain in the lanes.
  always @(posedge clk) begin
    if (!convolve_mode) begin
      assert (read_data_valid == stage3_valid);
      assert (!(draining && accumulate[0]));
    end
  end

endmodule
