// Decoupler of taps 511 apart, between the correlator drain and the merge pipeline
//
// In iteration 2 the passes come in pairs, A (taps 24p to 24p + 23) then B (the same plus 511), and
// the A pass drains into the pair buffer. As the B pass drains, lane j of both is decoupled at once:
// the A result goes straight to the merge and the B result replaces the A tap in the buffer, to be
// merged after the drain. The chains of taps 0, 1, 511, 512, 1022 and 1023 are computed on a slow
// serial path from taps held since pair 21 and the A pass of pair 0. In iteration 1 a tap from 511
// on meets its stored partner on the same pair path, the upper result goes on to the merge and the
// lower one waits in the buffer as a rewrite of the store until the pass has been ranked.

module ceq_decoupler (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,
  input  logic               merge_begin,
  input  logic               merge_iteration,

  // correlator taps
  input  logic               in_valid,
  input  logic [9:0]         in_index,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  // partner of the next tap in the kept-tap store, iteration 1
  input  logic               next_valid,
  input  logic               partner_hit,
  input  logic signed [11:0] partner_i,
  input  logic signed [11:0] partner_q,

  // merge taps
  input  logic               merge_clear,
  output logic               tap_valid,
  output logic               tap_rewrite,
  output logic [9:0]         tap_index,
  output logic signed [15:0] tap_i,
  output logic signed [15:0] tap_q,
  output logic               upper_valid,
  output logic signed [15:0] upper_i,
  output logic signed [15:0] upper_q,
  output logic               rewrite_busy
);

  localparam int LANES = ceq_pkg::NUM_LANES;
  localparam int SEQ_LEN = ceq_pkg::SEQ_LEN;
  localparam int PAIRS = (SEQ_LEN + 1 + LANES) / LANES;
  localparam logic [9:0] PAIR_LAST_A = 10'((PAIRS - 1) * LANES);
  localparam logic [9:0] PAIR_LAST_B = 10'((PAIRS - 1) * LANES + SEQ_LEN);
  localparam logic [4:0] PAIR_LAST_MERGED = 5'(SEQ_LEN - (PAIRS - 1) * LANES);

  // Chain weights in steps of 1/4,096 of the near, middle and far tap, indexed by the output
  // (0 near, 1 middle, 2 far) and taken a bit a cycle from the bottom
  localparam int WEIGHT_BITS = 13;
  localparam logic [3*WEIGHT_BITS-1:0] NEAR_WEIGHT = {13'd1155, 13'd2721, 13'd5251};
  localparam logic [3*WEIGHT_BITS-1:0] MIDDLE_WEIGHT = {13'd2721, 13'd6407, 13'd2721};
  localparam logic [3*WEIGHT_BITS-1:0] FAR_WEIGHT = {13'd5251, 13'd2721, 13'd1155};

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic [17:0] value);
    if ((&value[17:11]) | ~(|value[17:11])) begin
      return value[11:0];
    end
    return {value[17], {11{~value[17]}}};
  endfunction

  logic second;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second <= 1'b0;
    end else if (merge_begin) begin
      second <= merge_iteration;
    end
  end

  // Lane of the drain and the kind of pass, taken from the first tap of each drain
  logic       previous_valid;
  logic [4:0] lane_count;
  logic [4:0] lane;
  logic       pass_b;
  logic       pass_b_held;
  logic       pair_last;
  logic       pair_last_held;
  logic       pair_first;
  logic       pair_first_held;
  logic [9:0] b_first;

  assign lane = previous_valid ? lane_count : 5'd0;
  assign pass_b = previous_valid ? pass_b_held : (in_index >= 10'(SEQ_LEN));
  assign pair_last = previous_valid ? pair_last_held : (in_index == PAIR_LAST_A || in_index == PAIR_LAST_B);
  assign pair_first = previous_valid ? pair_first_held : (in_index == 10'd0 || in_index == 10'(SEQ_LEN));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      previous_valid <= 1'b0;
      lane_count <= '0;
      pass_b_held <= 1'b0;
      pair_last_held <= 1'b0;
      pair_first_held <= 1'b0;
      b_first <= '0;
    end else begin
      previous_valid <= in_valid;
      if (in_valid) begin
        lane_count <= lane + 5'd1;
        pass_b_held <= pass_b;
        pair_last_held <= pair_last;
        pair_first_held <= pair_first;
        if (second && pass_b && lane == 5'd0) begin
          b_first <= in_index;
        end else if (!second && lane == 5'd0) begin
          b_first <= in_index + 10'd513;
        end
      end
    end
  end

  // Lane jobs. In iteration 1 the stored partner of a tap is read a cycle before it arrives.
  logic decouple;
  logic chain;
  logic hold_middle;
  logic hold_far;
  logic partner_found;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partner_found <= 1'b0;
    end else begin
      partner_found <= ~second & next_valid & partner_hit;
    end
  end

  assign decouple = in_valid & (second ? pass_b & ~(pair_last & lane >= PAIR_LAST_MERGED) : partner_found);
  assign chain = pair_first & (lane < 5'd2);
  assign hold_middle = second & in_valid & ~pass_b & pair_last & (lane >= PAIR_LAST_MERGED);
  assign hold_far = second & in_valid & pass_b & pair_last & (lane >= PAIR_LAST_MERGED);

  // Pair buffer and the held chain taps. Slots 0 and 1 and the held taps change meaning in pair 0,
  // when the chain results replace the raw taps (near in held_far, middle in the slot, far in
  // held_middle).
  logic [LANES-1:0][1:0][15:0] pair_buffer;
  logic [1:0][1:0][15:0]       held_middle;
  logic [1:0][1:0][15:0]       held_far;
  logic [1:0][15:0]            drain_tap;
  logic [4:0]                  lane_next;
  logic [4:0]                  read_slot_next;
  logic                        read_clock;
  logic [1:0][15:0]            read_tap;

  assign drain_tap[0] = in_i;
  assign drain_tap[1] = in_q;

  // The B drain and the replay never overlap, so they share one read port. We read it a cycle
  // ahead, at the lane or replay slot of the next cycle, to keep the 24:1 select out of the pair
  // adders. A slot written in that cycle would be read stale, which assertions after the replay
  // rule out. In iteration 1 the register takes the stored partner instead while the pass drains.
  logic       replay_active;
  logic       replay_active_next;
  logic [4:0] replay_slot;
  logic [4:0] replay_slot_next;
  logic [4:0] replay_count;

  assign lane_next = in_valid ? lane + 5'd1 : 5'd0;
  assign read_slot_next = replay_active_next ? replay_slot_next : lane_next;

  ceq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (second | next_valid | replay_active_next),
    .test_enable (scan_mode),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (next_valid && !second) begin
      read_tap[0] <= {{4{partner_i[11]}}, partner_i};
      read_tap[1] <= {{4{partner_q[11]}}, partner_q};
    end else begin
      read_tap <= pair_buffer[read_slot_next];
    end
  end

  // Pair stage 1: 23 s and 63 d, with s = a + b and d = a - b of the A and B taps
  logic                    sum_clock;
  logic [1:0][21:0]        sum_23;
  logic [1:0][22:0]        difference_63;
  logic [4:0]              sum_lane;
  logic                    sum_valid;
  logic                    sum_chain;

  ceq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (decouple),
    .test_enable (scan_mode),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int rail = 0; rail < 2; rail++) begin
      logic signed [21:0] sum;
      logic signed [22:0] difference;

      sum = 22'($signed(read_tap[rail])) + 22'($signed(drain_tap[rail]));
      difference = 23'($signed(read_tap[rail])) - 23'($signed(drain_tap[rail]));
      sum_23[rail] <= (sum <<< 4) + (sum <<< 3) - sum;
      difference_63[rail] <= (difference <<< 6) - difference;
    end
    sum_lane <= lane;
    sum_chain <= chain;
  end

  // Pair stage 2: twice the A sum is 2875 s + 7119 d and twice the B sum is 2875 s - 7119 d, with
  // 2875 = 23 * 125 and 7119 = 63 * 113. Only bits 13 and up of the sums are kept, so the stage
  // stores the upper parts of the two products with the carry and borrow of their low 13 bits,
  // and the sums are finished in stage 3.
  logic                    product_clock;
  logic [1:0][15:0]        sum_high;
  logic [1:0][16:0]        difference_high;
  logic [1:0]              low_carry;
  logic [1:0]              low_borrow;
  logic [1:0][17:0]        result_a_wide;
  logic [1:0][17:0]        result_b_wide;
  logic [1:0][15:0]        result_a;
  logic [1:0][15:0]        result_b;
  logic [4:0]              result_lane;
  logic [9:0]              result_index;
  logic                    result_valid;
  logic                    result_chain;

  ceq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_mode),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int rail = 0; rail < 2; rail++) begin
      logic signed [28:0] sum;
      logic signed [29:0] difference;
      logic signed [28:0] sum_2875;
      logic signed [29:0] difference_7119;
      logic        [13:0] low_sum;

      sum = 29'($signed(sum_23[rail]));
      difference = 30'($signed(difference_63[rail]));
      sum_2875 = (sum <<< 7) - (sum <<< 2) + sum + 29'sd4096;
      difference_7119 = (difference <<< 7) - (difference <<< 4) + difference;

      sum_high[rail] <= sum_2875[28:13];
      difference_high[rail] <= difference_7119[29:13];
      low_sum = 14'(sum_2875[12:0]) + 14'(difference_7119[12:0]);
      low_carry[rail] <= low_sum[13];
      low_borrow[rail] <= sum_2875[12:0] < difference_7119[12:0];
    end
    result_lane <= sum_lane;
    result_chain <= sum_chain;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= decouple;
      result_valid <= sum_valid;
    end
  end

  // Pair stage 3: sums and saturation
  for (genvar rail = 0; rail < 2; rail++) begin : g_saturate
    assign result_a_wide[rail] = 18'($signed(sum_high[rail])) + 18'($signed(difference_high[rail]))
                               + 18'(low_carry[rail]);
    assign result_b_wide[rail] = 18'($signed(sum_high[rail])) - 18'($signed(difference_high[rail]))
                               - 18'(low_borrow[rail]);
    assign result_a[rail] = saturate16(result_a_wide[rail]);
    assign result_b[rail] = saturate16(result_b_wide[rail]);
  end

  // Iteration 1: the A input is the stored partner p and the B input the tap u = p + 511, so the B
  // result is the upper tap, merged as u, and the A result the new value of p. It is kept at 12
  // bits with its lane, packed into the next free buffer slot, for the rewrite after the pass.
  logic [1:0][15:0] rewrite_record;

  assign upper_valid = result_valid & ~second;
  assign upper_i = result_b[0];
  assign upper_q = result_b[1];
  assign rewrite_record[0] = {result_lane[3:0], saturate12(result_a_wide[0])};
  assign rewrite_record[1] = {3'd0, result_lane[4], saturate12(result_a_wide[1])};

  // Chains, on a serial path: each output is a sum over the 13 weight bits of
  // t = wn[k] n - wm[k] m + wf[k] f, one bit a cycle from the bottom, the three outputs of one rail
  // before the other rail. The middle output takes -t.
  // Pair 0 starts it as its A pass drains taps 0 and 1, and it needs 157 cycles, well inside the
  // B pass of pair 0 that must find its results.
  logic                    chain_start;
  logic                    chain_clock;
  logic                    chain_busy;
  logic                    chain_number;
  logic [1:0]              chain_output;
  logic                    chain_rail;
  logic [3:0]              chain_step;
  logic                    chain_last_step;
  logic [1:0][15:0]        chain_near_tap;
  logic [1:0][15:0]        chain_middle_tap;
  logic [1:0][15:0]        chain_far_tap;
  logic signed [15:0]      chain_near;
  logic signed [15:0]      chain_middle;
  logic signed [15:0]      chain_far;
  logic signed [17:0]      chain_term;
  logic [WEIGHT_BITS-1:0]  weight_near;
  logic [WEIGHT_BITS-1:0]  weight_middle;
  logic [WEIGHT_BITS-1:0]  weight_far;
  logic [3:0]              weight_bit;

  assign chain_start = second & in_valid & ~pass_b & pair_first & (lane == 5'd1);
  assign chain_last_step = chain_step == 4'(WEIGHT_BITS - 1);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chain_busy <= 1'b0;
      chain_number <= 1'b0;
      chain_output <= '0;
      chain_rail <= 1'b0;
      chain_step <= '0;
    end else if (chain_start) begin
      chain_busy <= 1'b1;
      chain_number <= 1'b0;
      chain_output <= '0;
      chain_rail <= 1'b0;
      chain_step <= '0;
    end else if (chain_busy) begin
      chain_step <= chain_last_step ? 4'd0 : chain_step + 4'd1;
      if (chain_last_step) begin
        chain_output <= (chain_output == 2'd2) ? 2'd0 : chain_output + 2'd1;
        if (chain_output == 2'd2) begin
          chain_rail <= ~chain_rail;
          if (chain_rail) begin
            chain_number <= ~chain_number;
            chain_busy <= ~chain_number;
          end
        end
      end
    end
  end

  // Chain term
  assign chain_near_tap = pair_buffer[chain_number];
  assign chain_middle_tap = held_middle[chain_number];
  assign chain_far_tap = held_far[chain_number];
  assign chain_near = chain_near_tap[chain_rail];
  assign chain_middle = chain_middle_tap[chain_rail];
  assign chain_far = chain_far_tap[chain_rail];

  assign weight_bit = chain_step;
  assign weight_near = NEAR_WEIGHT[chain_output * WEIGHT_BITS +: WEIGHT_BITS];
  assign weight_middle = MIDDLE_WEIGHT[chain_output * WEIGHT_BITS +: WEIGHT_BITS];
  assign weight_far = FAR_WEIGHT[chain_output * WEIGHT_BITS +: WEIGHT_BITS];

  // Chain accumulate, a cycle behind the term
  logic                    accumulate_first;
  logic                    accumulate_round;
  logic                    accumulate_negate;
  logic                    accumulate_number;
  logic                    accumulate_rail;
  logic                    accumulate_done;
  logic                    accumulate_write;
  logic signed [18:0]      accumulate_sum;
  logic signed [17:0]      chain_partial;
  logic signed [15:0]      chain_result;
  logic [1:0][15:0]        chain_results;

  ceq_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_busy | accumulate_done),
    .test_enable (scan_mode),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    chain_term <= (weight_near[weight_bit] ? 18'(chain_near) : 18'sd0)
                - (weight_middle[weight_bit] ? 18'(chain_middle) : 18'sd0)
                + (weight_far[weight_bit] ? 18'(chain_far) : 18'sd0);
    accumulate_first <= chain_step == 4'd0;
    accumulate_round <= chain_step == 4'd11;
    accumulate_negate <= chain_output == 2'd1;
    accumulate_number <= chain_number;
    accumulate_rail <= chain_rail;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulate_done <= 1'b0;
      accumulate_write <= 1'b0;
    end else begin
      accumulate_done <= chain_busy & chain_last_step;
      accumulate_write <= chain_busy & chain_last_step & (chain_output == 2'd2);
    end
  end

  // Each step adds its term to the partial sum and halves it with an arithmetic shift, which
  // floors, so the partial sum fits 18 bits. The last step adds without halving and leaves
  // floor(total / 4096). The rounding 2^11 goes in with weight bit 11.
  always_comb begin
    accumulate_sum = accumulate_first ? 19'sd0 : 19'(chain_partial);
    if (accumulate_negate) begin
      accumulate_sum = accumulate_sum - 19'(chain_term);
    end else begin
      accumulate_sum = accumulate_sum + 19'(chain_term);
    end
    accumulate_sum = accumulate_sum + 19'(accumulate_round);
    if (accumulate_sum > 19'sd32767) begin
      chain_result = 16'sh7fff;
    end else if (accumulate_sum < -19'sd32768) begin
      chain_result = 16'sh8000;
    end else begin
      chain_result = accumulate_sum[15:0];
    end
  end

  always_ff @(posedge chain_clock) begin
    chain_partial <= accumulate_sum[18:1];
    if (accumulate_done) begin
      chain_results <= {chain_results[0], chain_result};
    end
  end

  // The chain results of pair 0 must be in place before its B pass drains lanes 0 and 1
  always @(posedge clk) begin
    assert (!(decouple && chain && (chain_busy || accumulate_done)));
  end

  // Buffer slots: raw A taps, B results, and the middle chain results in slots 0 and 1. Only one
  // source writes in any cycle, so the slots share one data bus. A chain result replaces one rail,
  // so slots 0 and 1 and the held taps have a clock gate for each rail.
  logic [1:0][15:0] write_tap;
  logic [4:0]       result_slot;

  assign write_tap = (result_valid & second) ? result_b
                   : result_valid ? rewrite_record
                   : accumulate_write ? {2{chain_results[0]}}
                   : drain_tap;
  assign result_slot = second ? result_lane : replay_count;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_buffer
    logic raw_write;
    logic result_write;

    assign raw_write = second & in_valid & ~pass_b & (lane == 5'(slot));
    assign result_write = result_valid & ~result_chain & (result_slot == 5'(slot));

    if (slot < 2) begin : g_chain
      for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        logic slot_clock;
        ceq_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (raw_write | result_write
                      | (accumulate_write & (accumulate_number == 1'(slot))
                         & (accumulate_rail == 1'(rail)))),
          .test_enable (scan_mode),
          .gated_clk   (slot_clock)
        );
        always_ff @(posedge slot_clock) begin
          pair_buffer[slot][rail] <= write_tap[rail];
        end
      end
    end else begin : g_pair
      logic slot_clock;
      ceq_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (raw_write | result_write),
        .test_enable (scan_mode),
        .gated_clk   (slot_clock)
      );
      always_ff @(posedge slot_clock) begin
        pair_buffer[slot] <= write_tap;
      end
    end
  end

  // Held taps: raw taps 511, 512, 1022 and 1023 from pair 21, then the far and near chain results
  for (genvar held = 0; held < 2; held++) begin : g_held
    logic middle_raw;
    logic far_raw;
    logic result_write;

    assign middle_raw = hold_middle & (lane[0] == 1'(held + 1));
    assign far_raw = hold_far & (lane[0] == 1'(held + 1));
    assign result_write = accumulate_write & (accumulate_number == 1'(held));

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
      logic middle_clock;
      logic far_clock;
      logic rail_write;

      assign rail_write = result_write & (accumulate_rail == 1'(rail));

      ceq_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (middle_raw | rail_write),
        .test_enable (scan_mode),
        .gated_clk   (middle_clock)
      );

      ceq_clock_gate u_far_gate (
        .clk         (clk),
        .enable      (far_raw | rail_write),
        .test_enable (scan_mode),
        .gated_clk   (far_clock)
      );

      always_ff @(posedge middle_clock) begin
        held_middle[held][rail] <= result_write ? chain_result : drain_tap[rail];
      end

      always_ff @(posedge far_clock) begin
        held_far[held][rail] <= result_write ? chain_results[1] : drain_tap[rail];
      end
    end
  end

  // B taps from the buffer, one every other cycle once the merge pipeline is clear, then the far
  // chain taps after pair 0. The gaps leave a free history port cycle after every read. In
  // iteration 1 the same replay sends the rewrites of the pass, one a cycle, and their count is
  // that of the pass's pair results.
  logic       replay_pending;
  logic       replay_gap;
  logic       replay_chain;
  logic       replay_issue;
  logic       replay_from_held;
  logic [1:0] drain_delay;
  logic       replay_ready;

  assign replay_from_held = replay_chain & (replay_slot >= replay_count);
  assign replay_issue = replay_active & ~replay_gap;
  assign replay_ready = replay_pending & merge_clear & ~tap_valid;

  always_comb begin
    replay_active_next = replay_active;
    replay_slot_next = replay_slot;
    if (!drain_delay[1]) begin
      if (replay_ready) begin
        replay_active_next = 1'b1;
        replay_slot_next = '0;
      end else if (replay_issue) begin
        replay_slot_next = replay_slot + 5'd1;
        replay_active_next = replay_slot_next != replay_count + (replay_chain ? 5'd2 : 5'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      replay_pending <= 1'b0;
      replay_active <= 1'b0;
      replay_gap <= 1'b0;
      replay_slot <= '0;
      replay_count <= '0;
      replay_chain <= 1'b0;
      drain_delay <= '0;
    end else begin
      drain_delay <= {drain_delay[0], previous_valid & ~in_valid & (pass_b_held | ~second)};
      if (merge_begin) begin
        replay_count <= '0;
      end else if (drain_delay[1] && second) begin
        replay_count <= pair_last_held ? PAIR_LAST_MERGED : 5'(LANES);
      end else if (!second && result_valid) begin
        replay_count <= replay_count + 5'd1;
      end else if (!second && replay_active && !replay_active_next) begin
        replay_count <= '0;
      end
      if (drain_delay[1]) begin
        replay_pending <= second | (replay_count != '0);
        replay_chain <= second & pair_first_held;
      end else if (replay_ready) begin
        replay_pending <= 1'b0;
        replay_gap <= 1'b0;
      end else if (replay_active) begin
        replay_gap <= second & ~replay_gap;
      end
      replay_active <= replay_active_next;
      replay_slot <= replay_slot_next;
    end
  end

  assign rewrite_busy = ~second & (replay_pending | replay_active | tap_rewrite);

  // Reads taken a cycle ahead. The rewrites of a pass must be sent long before the next pass drains.
  always @(posedge clk) begin
    assert (!(decouple && second) || read_tap == pair_buffer[lane]);
    assert (!(replay_issue && !replay_from_held) || read_tap == pair_buffer[replay_slot]);
    assert (second || !(in_valid && (replay_pending || replay_active)));
  end

  // Output register to the merge unit
  logic             output_clock;
  logic             output_load;
  logic [1:0][15:0] near_tap;
  logic [1:0][15:0] replay_tap;
  logic [9:0]       replay_index;

  assign near_tap = held_far[result_lane[0]];
  assign replay_tap = replay_from_held ? held_middle[replay_slot[0]] : read_tap;
  assign replay_index = replay_from_held ? 10'(2 * SEQ_LEN) + 10'(replay_slot[0])
                                         : b_first + 10'(second ? replay_slot : {read_tap[1][12], read_tap[0][15:12]});
  assign output_load = (second & result_valid) | (~second & in_valid) | replay_issue;

  // The drain gives the lanes consecutive taps, and the next B pass comes long after the replay, so
  // the tap index follows from the first B tap
  assign result_index = b_first - 10'(SEQ_LEN) + 10'(result_lane);

  ceq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_valid <= 1'b0;
      tap_rewrite <= 1'b0;
    end else begin
      tap_valid <= second ? output_load : in_valid;
      tap_rewrite <= ~second & replay_issue;
    end
  end

  always_ff @(posedge output_clock) begin
    if (!second && !replay_issue) begin
      tap_index <= in_index;
      tap_i <= in_i;
      tap_q <= in_q;
    end else if (second && result_valid) begin
      tap_index <= result_index;
      tap_i <= result_chain ? near_tap[0] : result_a[0];
      tap_q <= result_chain ? near_tap[1] : result_a[1];
    end else begin
      tap_index <= replay_index;
      tap_i <= replay_tap[0];
      tap_q <= replay_tap[1];
    end
  end

endmodule
