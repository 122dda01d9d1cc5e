// Merge unit: each tap is compared with the threshold one tap a cycle. Iteration 1 takes the fresh
// correlation, decouples each tap from 511 on against its partner in the kept-tap store, ranks the
// taps at or over T into the store by magnitude, keeps the peak magnitude and then prunes the store
// to the frame threshold without the partners that the decoupling marked. Iteration 2 takes the
// decoupled taps in pair order, adds the store back, aligns them with the previous guard's estimate
// and averages them with the kept history, writes the history a pair or a single tap at a time and
// ranks the kept taps into the index list, then updates the noise level and the next frame's
// threshold.
module ceq_merge #(
  parameter int K_MAX = 32
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,
  input  logic               merge_begin,
  input  logic               merge_iteration,
  input  logic        [7:0]  thr_mult,
  input  logic        [1:0]  avg_shift,
  input  logic        [13:0] thr_min,
  input  logic               lookup_valid,
  input  logic        [9:0]  lookup_index,
  input  logic               next_tap_valid,
  input  logic        [9:0]  next_tap_index,
  input  logic               tap_valid,
  input  logic        [9:0]  tap_index,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  output logic               merge_done,
  input  logic        [4:0]  kept_read_address,
  output logic        [9:0]  kept_read_index,
  output logic signed [11:0] kept_read_i,
  output logic signed [11:0] kept_read_q,
  output logic        [5:0]  kept_count,
  input  logic        [4:0]  list_read_address,
  output logic        [9:0]  list_read_index,
  output logic        [5:0]  list_count,
  output logic        [5:0]  kept_reported,
  output logic        [5:0]  list_reported,
  input  logic               hist_read_valid,
  input  logic        [9:0]  hist_read_index,
  output logic               hist_data_valid,
  output logic signed [15:0] hist_data_i,
  output logic signed [15:0] hist_data_q,
  output logic               kept_overflow_set,
  output logic        [15:0] noise_level,
  output logic        [13:0] threshold
);

  typedef struct packed {
    logic [9:0]  index;
    logic [11:0] value_i;
    logic [11:0] value_q;
  } kept_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_PEAK,
    STATE_PRUNE,
    STATE_NOISE,
    STATE_TRACK,
    STATE_SCALE,
    STATE_LIMIT
  } state_t;

  localparam int STAGES = 7;
  localparam int LAST = STAGES - 1;
  localparam int SLOT_BITS = $clog2(K_MAX);
  localparam logic [9:0] TAP_LAST = 10'd1023;
  localparam int PEAK_SHIFT = 4;
  localparam int KEEP_SHIFT = 5;

  // Taps of its own pass that a partner lookup in iteration 1 does not see ranked
  localparam int LOOKUP_LEAD = 9;

  function automatic logic [15:0] saturate16(logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  function automatic logic [11:0] saturate12(logic [15:0] value);
    if ((&value[15:11]) | ~(|value[15:11])) begin
      return value[11:0];
    end
    return {value[15], {11{~value[15]}}};
  endfunction

  function automatic logic [16:0] magnitude(logic [1:0][15:0] value);
    return 17'(value[0] ^ {16{value[0][15]}}) + 17'(value[1] ^ {16{value[1][15]}})
         + 17'(value[0][15]) + 17'(value[1][15]);
  endfunction

  function automatic logic [12:0] stored_magnitude(logic [11:0] value_i, logic [11:0] value_q);
    return 13'(value_i ^ {12{value_i[11]}}) + 13'(value_q ^ {12{value_q[11]}})
         + 13'(value_i[11]) + 13'(value_q[11]);
  endfunction

  function automatic logic [13:0] larger14(logic [13:0] base, logic [16:0] peak_part);
    return (peak_part > 17'(base)) ? peak_part[13:0] : base;
  endfunction

  // The 32 key comparators are written as ripples from the lowest bit, which map to about 30%
  // less area than a plain >. A single 27-bit ripple missed the cycle at global route, so each
  // key is compared as three 9-bit parts, joined from the top by the parts' equality.
  function automatic logic outranks(logic [26:0] probe, logic [26:0] key);
    logic [2:0] above;
    logic [2:0] equal;
    for (int part = 0; part < 3; part++) begin
      above[part] = 1'b0;
      for (int b = 9 * part; b < 9 * part + 9; b++) begin
        above[part] = (probe[b] & ~key[b]) | (~(probe[b] ^ key[b]) & above[part]);
      end
      equal[part] = probe[9*part +: 9] == key[9*part +: 9];
    end
    return above[2] | (equal[2] & above[1]) | (equal[2] & equal[1] & above[0]);
  endfunction

  // At most one bit set, as a tree of pairs
  function automatic logic single(logic [K_MAX-1:0] value);
    logic [K_MAX-1:0] any;
    logic [K_MAX-1:0] several;
    any = value;
    several = '0;
    for (int width = K_MAX; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        several[j] = several[2*j] | several[2*j+1] | (any[2*j] & any[2*j+1]);
        any[j] = any[2*j] | any[2*j+1];
      end
    end
    return ~several[0];
  endfunction

  // decoupled taps
  logic                    pipe_clear;
  logic                    merged_valid;
  logic                    merged_rewrite;
  logic [9:0]              merged_index;
  logic signed [15:0]      merged_i;
  logic signed [15:0]      merged_q;
  logic                    upper_valid;
  logic signed [15:0]      upper_i;
  logic signed [15:0]      upper_q;
  logic                    rewrite_busy;

  // control
  state_t                  state;
  logic                    second;
  logic                    running;
  logic [1:0]              history_valid;
  logic                    threshold_known;
  logic [13:0]             threshold_value;
  logic [26:0]             noise_sum;
  logic                    noise_carry;
  logic [15:0]             noise_limited;
  logic [14:0]             noise_step;
  logic [23:0]             scale_product;
  logic [16:0]             scale_partial;
  logic [2:0]              scale_step;
  logic [20:0]             scaled_noise;
  logic [10:0]             merged_taps;

  // frame thresholds from the iteration-1 peak
  logic [16:0]             peak;
  logic [13:0]             frame_threshold;
  logic [13:0]             keep_threshold;
  logic [13:0]             drain_threshold;
  logic [16:0]             left_out;
  logic                    left_out_valid;
  logic [16:0]             left_candidate;
  logic                    left_offered;

  // tap pipeline, stage k holds a tap k cycles after it entered
  logic [STAGES-1:0]       stage_valid;
  logic                    pipe_clock;
  logic [STAGES-1:0][9:0]  index;
  logic [STAGES-1:0]       joined;
  logic                    joined_in;
  logic [2:0][1:0][15:0]   estimate;
  logic [1:0][11:0]        kept_add;
  logic [9:0]              match_index;
  logic [K_MAX-1:0]        store_match;
  logic [SLOT_BITS-1:0]    match_slot;
  logic                    store_hit;
  logic [SLOT_BITS-1:0]    store_slot;
  logic                    partner_hit;
  logic [23:0]             store_add;
  logic [1:0][15:0]        aligned;
  logic [1:0][15:0]        aligned_next;
  logic [1:0][15:0]        aligned_copy;
  logic [1:0][15:0]        history;
  logic                    history_zero;
  logic [STAGES-2:4]       restart;
  logic [16:0]             raw_magnitude;
  logic [STAGES-2:3]       raw_strong;
  logic [1:0][15:0]        average;
  logic [1:0][15:0]        average_next;
  logic [1:0][15:0]        average_copy;
  logic [16:0]             magnitude_next;
  logic [16:0]             magnitude_average;
  logic [13:0]             average_threshold;
  logic                    keep;
  logic                    keep_restart;
  logic                    keep_average;
  logic [1:0][15:0]        outcome;
  logic [16:0]             result_magnitude;
  logic [1:0][15:0]        hist_tap_0;
  logic [1:0][15:0]        hist_tap_1;

  // ranking of the store (iteration 1) and the index list (iteration 2) on one bank of magnitudes
  kept_t [K_MAX-1:0]                kept_entry;
  logic [K_MAX-1:0][9:0]            list_entry;
  logic [K_MAX-1:0][16:0]           rank_magnitude;
  logic [K_MAX-1:0][SLOT_BITS-1:0]  ranked_slot;
  logic                             last_valid;
  logic                             candidate;
  logic [5:0]                       rank_count;
  logic                             rank_full;
  logic [26:0]                      new_key;
  logic [26:0]                      probe_key;
  logic                             probe_clock;
  logic [K_MAX-1:0]                 rank_filled;
  logic [K_MAX-1:0]                 probe_above;
  logic [K_MAX-1:0]                 stronger;
  logic                             refused;
  logic                             rank_write;
  logic [SLOT_BITS-1:0]             new_slot;
  logic [K_MAX-1:0]                 slot_write;
  logic [16:0]                      left_magnitude;
  kept_t                            new_entry;
  kept_t                            store_write_word;

  // rank order, written a cycle after the compare
  logic                             held_clock;
  logic [K_MAX-1:0]                 held;
  logic [15:0][1:0]                 held_2;
  logic [7:0][2:0]                  held_4;
  logic [3:0][3:0]                  held_8;
  logic [1:0][4:0]                  held_16;
  logic [5:0]                       held_count;
  logic                             order_pending;
  logic [SLOT_BITS-1:0]             order_slot;
  logic                             order_last;
  logic [SLOT_BITS-1:0]             weakest_slot;

  // partner lookup and rewrite, iteration 1
  logic [SLOT_BITS-1:0]             kept_select;
  logic                             rewrite_stage;
  logic                             rewrite_write;
  logic [12:0]                      old_magnitude;
  logic [12:0]                      new_magnitude;
  logic                             rewrite_mark;
  logic                             mark_valid;
  logic [SLOT_BITS-1:0]             mark_slot;
  logic                             mark_clock;
  logic [K_MAX-1:0]                 marked;

  // prune sweep and store compaction
  logic [5:0]                       prune_read;
  logic                             prune_loaded;
  logic                             prune_active;
  logic                             prune_first;
  logic                             move;
  logic [K_MAX-1:0]                 move_target;
  logic [SLOT_BITS-1:0]             move_source;
  logic                             move_pending;
  logic [K_MAX-1:0]                 move_written;

  // store read port
  logic                        kept_read_clock;
  kept_t                       kept_word;
  kept_t                       kept_read_word;

  // history macros
  logic                    read_now;
  logic [1:0]              write_now;
  logic                    port_read_now;
  logic [1:0]              hist_enable;
  logic [1:0][8:0]         hist_address;
  logic [1:0]              hist_loaded;
  logic [1:0][63:0]        hist_write_data;
  logic [1:0][1:0]         hist_write_half;
  logic [1:0][63:0]        hist_word;
  logic [1:0]              write_pending;
  logic [1:0][31:0]        new_half;
  logic                    port_request;
  logic [9:0]              port_index;
  logic                    port_reading;
  logic [1:0]              port_half;
  logic [31:0]             port_tap;

  assign running = state == STATE_RUN;
  assign prune_active = state == STATE_PRUNE;
  assign pipe_clear = ~(|stage_valid) & ~(|write_pending);

  // Iteration 2 takes its taps in pair order through the decoupler
  ceq_decoupler u_decoupler (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .merge_begin     (merge_begin),
    .merge_iteration (merge_iteration),
    .in_valid        (tap_valid),
    .in_index        (tap_index),
    .in_i            (tap_i),
    .in_q            (tap_q),
    .next_valid      (next_tap_valid & running),
    .partner_hit     (partner_hit),
    .partner_i       (kept_word.value_i),
    .partner_q       (kept_word.value_q),
    .merge_clear     (pipe_clear),
    .tap_valid       (merged_valid),
    .tap_rewrite     (merged_rewrite),
    .tap_index       (merged_index),
    .tap_i           (merged_i),
    .tap_q           (merged_q),
    .upper_valid     (upper_valid),
    .upper_i         (upper_i),
    .upper_q         (upper_q),
    .rewrite_busy    (rewrite_busy)
  );

  // sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      second <= 1'b0;
      merge_done <= 1'b0;
      history_valid <= 2'b00;
      threshold_known <= 1'b0;
      threshold_value <= '0;
      noise_level <= '0;
      noise_step <= '0;
      scale_product <= '0;
      scale_step <= '0;
      frame_threshold <= '0;
      keep_threshold <= '0;
      prune_read <= '0;
    end else begin
      merge_done <= 1'b0;
      if (merge_begin) begin
        state <= STATE_RUN;
        second <= merge_iteration;
      end else begin
        case (state)
          STATE_RUN: begin
            if (last_valid && merged_taps == 11'(TAP_LAST)) begin
              state <= STATE_FLUSH;
            end
          end
          STATE_FLUSH: begin
            if (!(|write_pending) && second) begin
              state <= STATE_NOISE;
            end else if (!second && !rewrite_busy && !rewrite_stage) begin
              state <= STATE_PEAK;
            end
          end
          STATE_PEAK: begin
            frame_threshold <= larger14(threshold, peak >> PEAK_SHIFT);
            keep_threshold <= larger14(threshold, peak >> KEEP_SHIFT);
            prune_read <= '0;
            state <= STATE_PRUNE;
          end
          STATE_PRUNE: begin
            if (prune_read != kept_count) begin
              prune_read <= prune_read + 6'd1;
            end
            if (prune_read == kept_count && !prune_loaded) begin
              state <= STATE_IDLE;
              merge_done <= 1'b1;
            end
          end
          STATE_NOISE: begin
            noise_step <= 15'(({1'b0, noise_limited} - {1'b0, noise_level}) >> 2);
            state <= STATE_TRACK;
          end
          STATE_TRACK: begin
            noise_level <= 16'({1'b0, noise_level} + {{2{noise_step[14]}}, noise_step});
            scale_product <= {16'd0, thr_mult};
            scale_step <= '0;
            state <= STATE_SCALE;
          end
          STATE_SCALE: begin
            scale_product <= {scale_partial, scale_product[7:1]};
            scale_step <= scale_step + 3'd1;
            if (scale_step == 3'd7) begin
              state <= STATE_LIMIT;
            end
          end
          STATE_LIMIT: begin
            threshold_value <= (scaled_noise > 21'd16383) ? 14'd16383
                             : (scaled_noise < 21'(thr_min)) ? thr_min : scaled_noise[13:0];
            threshold_known <= 1'b1;
            history_valid <= 2'b11;
            merge_done <= 1'b1;
            state <= STATE_IDLE;
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // noise tracker and threshold; N moves toward the new level and can never leave 0 .. 65535,
  // so the clamp needs no logic
  assign noise_limited = noise_sum[26] ? 16'hffff : noise_sum[25:10];
  assign scale_partial = {1'b0, scale_product[23:8]} + (scale_product[0] ? {1'b0, noise_level} : 17'd0);
  assign scaled_noise = scale_product[23:3];
  assign threshold = threshold_known ? threshold_value : thr_min;

  // Threshold of the drain comparators: T for the store's admission, T_keep for the keep of
  // iteration 2
  assign drain_threshold = second ? keep_threshold : threshold;

  // tap pipeline
  ceq_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (merged_valid | merged_rewrite | rewrite_stage | (|stage_valid[STAGES-2:0])),
    .test_enable(scan_mode),
    .gated_clk  (pipe_clock)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], merged_valid};
    end
  end

  // An odd tap that directly follows its even partner shares the partner's history read and write.
  assign joined_in = merged_index[0] & (stage_valid[0] ? (index[0] == merged_index - 10'd1)
                                                       : (stage_valid[1] & (index[1] == merged_index - 10'd1)));

  // stage 1: store value of the same index, iteration 2 only
  // The store holds an index at most once, so the matching slot is encoded by OR. The match is
  // taken on the incoming index and registered, and stage 1 reads the value through the store's
  // own read multiplexer, which is idle while a merge runs. A rewrite after the pass of iteration
  // 1 is matched on its own index in the same way.
  //
  // In iteration 1 the comparators look for the partner 511 below the tap after next from the
  // correlator (lookup_index, the tap plus 513 modulo 1,024), and the slot is read a cycle later
  // as next_tap_valid announces the tap. A tap ranked in between may take that slot, so the hit is
  // dropped when the pending rank order names it, and the lookup sees exactly the store of the
  // read cycle. A tap under 511 finds nothing, because the taps drain in index order and none
  // above it is stored yet.
  assign match_index = (second | merged_rewrite) ? merged_index : lookup_index;

  for (genvar j = 0; j < K_MAX; j++) begin : g_match
    assign store_match[j] = (6'(j) < kept_count) & (kept_entry[j].index == match_index);
  end

  always_comb begin
    match_slot = '0;
    for (int j = 0; j < K_MAX; j++) begin
      if (store_match[j]) begin
        match_slot = match_slot | SLOT_BITS'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    store_hit <= |store_match;
    store_slot <= match_slot;
  end

  assign partner_hit = store_hit & ~(order_pending & (order_slot == store_slot));

  assign store_add = ((second | rewrite_stage) & store_hit) ? {kept_word.value_q, kept_word.value_i} : '0;

  // The upper tap of a decoupled pair replaces the raw correlation on its way to stage 2
  always @(posedge clk) begin
    assert (!upper_valid || (stage_valid[0] && !second));
  end

  // stage 2: c + v1 (v1 is zero in iteration 1)
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      aligned_next[rail] = saturate16(17'($signed(estimate[1][rail])) + 17'($signed(kept_add[rail])));
    end
  end

  // stage 3: align with the previous guard in iteration 2; an invalid history macro reads as zero
  assign hist_tap_0 = index[2][0] ? hist_word[0][63:32] : hist_word[0][31:0];
  assign hist_tap_1 = index[2][0] ? hist_word[1][63:32] : hist_word[1][31:0];

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      if (history_valid[0] && second) begin
        aligned[rail] = 16'((17'($signed(hist_tap_0[rail])) + 17'($signed(estimate[2][rail]))) >> 1);
      end else begin
        aligned[rail] = estimate[2][rail];
      end
    end
  end

  // A tap with a zero history is kept in iteration 2 only if the raw estimate of the previous
  // guard reaches the threshold as well. An invalid macro reads as zero, which reaches only a
  // zero threshold.
  assign raw_magnitude = magnitude(hist_tap_0);

  // stage 4: a = h1 + ((e - h1) >>> W) taken as (e + (2^W - 1) h1) >>> W; the average lies
  // between h1 and e, so it cannot leave 16 bits and needs no saturation. A tap with a zero
  // history restarts from e. Iteration 1 takes e as it is, but still reads h1 for the zero test.
  assign history_zero = history == '0;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      average_next[rail] = 16'(($signed(19'($signed(aligned_copy[rail])))
                              - $signed(19'($signed(history[rail])))
                              + $signed(19'($signed(history[rail])) <<< avg_shift)) >>> avg_shift);
    end
  end

  // The average comparator decides every tap with a nonzero history. It takes the drain threshold
  // through kit multiplexers of its own, whose inputs keep their nets through synthesis, so that
  // a metal change can move each one a bit down and compare against half the threshold.
  for (genvar k = 0; k < 14; k++) begin : g_average_threshold
    sg13g2_mux2_1 u_select (
      .A0 (threshold[k]),
      .A1 (keep_threshold[k]),
      .S  (second),
      .X  (average_threshold[k])
    );
  end

  // stage 5: the magnitude goes to both comparators, the drain comparator for a restarted tap and
  // the average comparator for any other, and the registered zero test only selects in stage 6.
  // Separate registers keep synthesis from sharing one comparator behind the select.
  assign magnitude_next = magnitude(average);

  always_ff @(posedge pipe_clock) begin
    index[0] <= merged_index;
    joined[0] <= joined_in;
    estimate[0][0] <= merged_i;
    estimate[0][1] <= merged_q;
    for (int k = 1; k < STAGES; k++) begin
      index[k] <= index[k-1];
      joined[k] <= joined[k-1];
    end
    estimate[1] <= upper_valid ? {upper_q, upper_i} : estimate[0];
    estimate[2] <= aligned_next;
    for (int rail = 0; rail < 2; rail++) begin
      kept_add[rail] <= store_add[rail*12 +: 12];
    end
    aligned_copy <= aligned;
    history <= history_valid[1] ? hist_tap_1 : '0;
    raw_strong[3] <= history_valid[0] ? raw_magnitude >= {3'd0, drain_threshold} : drain_threshold == '0;
    restart[4] <= history_zero;
    raw_strong[4] <= raw_strong[3];
    average <= (history_zero | ~second) ? aligned_copy : average_next;
    restart[5] <= restart[4];
    raw_strong[5] <= raw_strong[4];
    average_copy <= average;
    magnitude_average <= magnitude_next;
    keep_restart <= magnitude_next >= {3'd0, drain_threshold};
    keep_average <= magnitude_next >= {3'd0, average_threshold};
    outcome <= average_copy;
    result_magnitude <= magnitude_average;
    keep <= restart[5] ? keep_restart & (raw_strong[5] | ~second) : keep_average;
  end

  // stage 7: ranking, peak, noise sum and the h1 write
  assign last_valid = stage_valid[LAST] & running;
  assign candidate = last_valid & keep;
  assign rank_count = second ? list_count : kept_count;
  assign rank_full = rank_count == 6'(K_MAX);

  // An entry stays in the slot where it was written, and only its rank moves. The key is the
  // magnitude over the inverted index, so of equal magnitudes the lower index ranks higher, and
  // keys are unique because an index comes once a pass. The list registers take every ranked
  // index, in iteration 1 too, so that the ranking reads one bank of keys. The list is not read
  // between the two iterations.
  assign new_key = {result_magnitude, ~index[LAST]};

  // The prune puts T_f over a zero index on the comparators, so an entry passes when the probe
  // does not rank above it. The probe is a register of its own, loaded with the key as the tap
  // enters stage 7 and with T_f as the prune starts, so that the 32 comparators take their
  // 864 inputs straight from flops and no state decode lies ahead of them.
  ceq_clock_gate u_probe_gate (
    .clk        (clk),
    .enable     (merged_valid | (|stage_valid[STAGES-2:0]) | (state == STATE_PEAK)),
    .test_enable(scan_mode),
    .gated_clk  (probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_key <= (state == STATE_PEAK) ? {3'd0, larger14(threshold, peak >> PEAK_SHIFT), 10'd0}
                                       : {magnitude_average, ~index[LAST-1]};
  end

  for (genvar j = 0; j < K_MAX; j++) begin : g_rank
    assign rank_filled[j] = 6'(j) < rank_count;
    assign probe_above[j] = outranks(probe_key, {rank_magnitude[j], ~list_entry[j]});
    assign stronger[j] = rank_filled[j] & ~probe_above[j];
  end

  // A kept tap takes the next free slot, or in a full bank the slot of the weakest entry, which
  // falls out. A tap under every entry of a full bank is refused.
  assign refused = &stronger;
  assign rank_write = candidate & ~refused;
  assign new_slot = rank_full ? weakest_slot : rank_count[SLOT_BITS-1:0];
  assign left_magnitude = refused ? result_magnitude : rank_magnitude[weakest_slot];

  for (genvar j = 0; j < K_MAX; j++) begin : g_slot_write
    assign slot_write[j] = rank_write & (new_slot == SLOT_BITS'(j));
  end

  // ranked_slot[p] is the slot of the entry of rank p. The new tap's rank is the number of entries
  // above it, and every rank from there down moves one place. Counting them does not fit in the
  // cycle of the compare, so the compare is held and the order is written in the next cycle. The
  // weakest slot is taken past a pending write: the new tap itself if it ranks last, else the
  // entry one rank up.
  ceq_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (rank_write | prune_first | move),
    .test_enable(scan_mode),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= move ? (held | move_target) & ~(K_MAX'(1) << move_source)
                 : stronger & ~(marked & {K_MAX{prune_active}});
    order_slot <= new_slot;
    order_last <= single(~stronger);
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_pending <= 1'b0;
    end else begin
      order_pending <= rank_write;
    end
  end

  // rank of the held tap, or K1 in the prune
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      held_2[j] = 2'(held[2*j]) + 2'(held[2*j+1]);
    end
    for (int j = 0; j < 8; j++) begin
      held_4[j] = 3'(held_2[2*j]) + 3'(held_2[2*j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      held_8[j] = 4'(held_4[2*j]) + 4'(held_4[2*j+1]);
    end
    for (int j = 0; j < 2; j++) begin
      held_16[j] = 5'(held_8[2*j]) + 5'(held_8[2*j+1]);
    end
    held_count = 6'(held_16[0]) + 6'(held_16[1]);
  end

  assign weakest_slot = !order_pending ? ranked_slot[K_MAX-1]
                      : order_last ? order_slot : ranked_slot[K_MAX-2];

  for (genvar p = 0; p < K_MAX; p++) begin : g_order
    logic                 rank_clock;
    logic [SLOT_BITS-1:0] slot;
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (order_pending & (held_count <= 6'(p))),
      .test_enable(scan_mode),
      .gated_clk  (rank_clock)
    );
    if (p == 0) begin : g_first
      always_ff @(posedge rank_clock) begin
        slot <= order_slot;
      end
    end else begin : g_next
      always_ff @(posedge rank_clock) begin
        slot <= (held_count == 6'(p)) ? order_slot : ranked_slot[p-1];
      end
    end
    assign ranked_slot[p] = slot;
  end

  always_ff @(posedge clk) begin
    left_candidate <= left_magnitude;
  end

  assign new_entry.index = index[LAST];
  assign new_entry.value_i = saturate12(outcome[0]);
  assign new_entry.value_q = saturate12(outcome[1]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kept_count <= '0;
      noise_carry <= 1'b0;
      left_offered <= 1'b0;
      list_count <= '0;
      noise_sum <= '0;
      kept_overflow_set <= 1'b0;
      merged_taps <= '0;
      peak <= '0;
      left_out <= '0;
      left_out_valid <= 1'b0;
    end else begin
      kept_overflow_set <= (candidate & rank_full & second)
                         | (prune_active & (prune_read == kept_count) & ~prune_loaded
                            & left_out_valid & (left_out >= 17'(frame_threshold)));

      // counts and sums of the pass
      if (merge_begin) begin
        merged_taps <= '0;
      end else if (last_valid) begin
        merged_taps <= merged_taps + 11'd1;
      end

      // A tap left out of a full store is weighed a cycle later, long before the prune reads left_out.
      left_offered <= candidate & rank_full & ~second;

      if (merge_begin && !merge_iteration) begin
        kept_count <= '0;
        peak <= '0;
        left_out <= '0;
        left_out_valid <= 1'b0;
      end else if (prune_active && prune_read == kept_count && !prune_loaded) begin
        kept_count <= prune_first ? 6'd0 : held_count;
      end else begin
        if (left_offered) begin
          left_out_valid <= 1'b1;
          if (left_candidate > left_out) begin
            left_out <= left_candidate;
          end
        end
        if (last_valid && !second) begin
          if (candidate && !rank_full) begin
            kept_count <= kept_count + 6'd1;
          end
          if (result_magnitude > peak) begin
            peak <= result_magnitude;
          end
        end
      end

      // The carry out of the low 17 bits of S reaches the high bits a cycle later, which keeps the
      // adder short. S is read only after the flush, several cycles after the last tap.
      if (merge_begin && merge_iteration) begin
        list_count <= '0;
        noise_sum <= '0;
        noise_carry <= 1'b0;
      end else begin
        noise_carry <= 1'b0;
        noise_sum[26:17] <= noise_sum[26:17] + 10'(noise_carry);
        if (last_valid && second) begin
          if (candidate && !rank_full) begin
            list_count <= list_count + 6'd1;
          end
          if (!keep) begin
            {noise_carry, noise_sum[16:0]} <= 18'(noise_sum[16:0]) + 18'(result_magnitude);
          end
        end
      end
    end
  end

  // Partner rewrites, iteration 1. The decoupler sends the new values of a pass only after its last
  // tap has been ranked, because a rewrite and a ranked tap would need the store's write bus in the
  // same cycle. Each finds its slot by index as a tap of iteration 2 does, and a partner that a tap
  // of the pass has pushed out since the lookup finds none and is left alone. Every filled slot was
  // written in this iteration, so no mark outlives its entry.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rewrite_stage <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      rewrite_stage <= merged_rewrite;
      mark_valid <= rewrite_write;
    end
  end

  assign rewrite_write = rewrite_stage & store_hit;

  // The mark is decided a cycle after the rewrite, on the old value that stage 1 holds as kept_add
  // and the new one in estimate[1]. Taken straight from the read multiplexer, the magnitudes would
  // extend the canceller's late store address, which shares that multiplexer, by two adders.
  always_ff @(posedge clk) begin
    if (rewrite_write) begin
      mark_slot <= store_slot;
    end
  end

  assign old_magnitude = stored_magnitude(kept_add[0], kept_add[1]);
  assign new_magnitude = stored_magnitude(estimate[1][0][11:0], estimate[1][1][11:0]);
  assign rewrite_mark = {new_magnitude, 2'b00} < {2'b00, old_magnitude};

  ceq_clock_gate u_mark_gate (
    .clk        (clk),
    .enable     (~second & (order_pending | mark_valid)),
    .test_enable(scan_mode),
    .gated_clk  (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    for (int j = 0; j < K_MAX; j++) begin
      if (order_pending && order_slot == SLOT_BITS'(j)) begin
        marked[j] <= 1'b0;
      end else if (mark_valid && mark_slot == SLOT_BITS'(j)) begin
        marked[j] <= rewrite_mark;
      end
    end
  end

  // The lookup sees every tap ranked LOOKUP_LEAD or more cycles before it and reads the slot that
  // holds p, or finds none. A rewrite lands only on the slot that still holds p, with no tap in the
  // ranking stage.
  always @(posedge clk) begin : lookup_check
    logic [K_MAX-1:0] holds_partner;
    for (int j = 0; j < K_MAX; j++) begin
      holds_partner[j] = (6'(j) < kept_count) && (kept_entry[j].index == next_tap_index + 10'd513);
    end
    if (next_tap_valid && running && !second) begin
      assert (partner_hit == (|holds_partner));
      assert (!partner_hit || kept_word.index == next_tap_index + 10'd513);
      if (stage_valid[LAST]) begin
        assert (index[LAST] + 10'(LOOKUP_LEAD) == next_tap_index);
      end
    end
    if (rewrite_write) begin
      assert (kept_word.index == index[0] && !(|stage_valid) && !order_pending);
    end
    assert (!(merged_rewrite && (lookup_valid || next_tap_valid || merged_valid)));
  end

  // Prune: the comparators find the entries at or over T_f in the first cycle and the held mask
  // takes those that are not marked. The store is then packed into slots 0 to K1 - 1, one move a
  // cycle from the highest kept slot into the lowest free one, and a store of n entries needs at
  // most n / 2 moves. The sweep still takes a cycle an entry, because the frame's schedule is built
  // on its length. An empty store ends the prune in its first cycle, before the mask is held.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prune_loaded <= 1'b0;
    end else begin
      prune_loaded <= prune_active && (prune_read != kept_count);
    end
  end

  assign prune_first = prune_active & ~prune_loaded & (prune_read == 6'd0);
  assign move = prune_active & ~prune_first & (|(held[K_MAX-1:1] & ~held[K_MAX-2:0]));
  assign move_target = ~held & (held + K_MAX'(1));

  // A move reads its entry into kept_read_word and writes it a cycle later, so that the store's
  // write data never comes through the read multiplexer. The next move never reads the slot being
  // written, because that slot would be the highest kept one and leave no gap.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      move_pending <= 1'b0;
    end else begin
      move_pending <= move;
    end
  end

  always_ff @(posedge held_clock) begin
    move_written <= move_target;
  end

  always_comb begin
    move_source = '0;
    for (int j = 0; j < K_MAX; j++) begin
      if (held[j]) begin
        move_source = SLOT_BITS'(j);
      end
    end
  end

  always @(posedge clk) begin
    assert (!(prune_active && prune_read == kept_count && !prune_loaded && move));
    assert (!(move_pending && move && move_written[move_source]));
    assert (!move_pending || prune_active);
  end

  // KEPT shows the counts of the last completed iterations, and each loads whole when its
  // iteration ends, since the live counts run up while the store and the list fill.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kept_reported <= '0;
      list_reported <= '0;
    end else if (merge_done && second) begin
      list_reported <= list_count;
    end else if (merge_done) begin
      kept_reported <= kept_count;
    end
  end

  // store write data, from registers only
  assign store_write_word.index = prune_active ? kept_read_word.index
                                : rewrite_stage ? index[0] : new_entry.index;
  assign store_write_word.value_i = prune_active ? kept_read_word.value_i
                                  : rewrite_stage ? estimate[0][0][11:0] : new_entry.value_i;
  assign store_write_word.value_q = prune_active ? kept_read_word.value_q
                                  : rewrite_stage ? estimate[0][1][11:0] : new_entry.value_q;

  for (genvar j = 0; j < K_MAX; j++) begin : g_kept
    logic  entry_clock;
    kept_t entry;
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     ((slot_write[j] & ~second) | (move_pending & move_written[j]) | (rewrite_write & (store_slot == SLOT_BITS'(j)))),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      entry <= store_write_word;
    end
    assign kept_entry[j] = entry;
  end

  // The list and the magnitudes are written together, so each pair of entries shares one gate
  for (genvar j = 0; j < K_MAX; j++) begin : g_list
    logic        entry_clock;
    logic [9:0]  entry;
    logic [16:0] magnitude;
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[j]),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      entry <= index[LAST];
      magnitude <= result_magnitude;
    end
    assign list_entry[j] = entry;
    assign rank_magnitude[j] = magnitude;
  end

  always_ff @(posedge clk) begin
    list_read_index <= list_entry[list_read_address];
  end

  // store read: the partner lookup and the rewrites of iteration 1, cancel 1, the store add of
  // iteration 2, the prune's moves, cancel 2 and the restore
  assign kept_select = (running | rewrite_stage) ? store_slot
                     : prune_active ? move_source : kept_read_address;
  assign kept_word = kept_entry[kept_select];

  ceq_clock_gate u_kept_read_gate (
    .clk        (clk),
    .enable     (~running),
    .test_enable(scan_mode),
    .gated_clk  (kept_read_clock)
  );

  always_ff @(posedge kept_read_clock) begin
    kept_read_word <= kept_word;
  end

  assign kept_read_index = kept_read_word.index;
  assign kept_read_i = kept_read_word.value_i;
  assign kept_read_q = kept_read_word.value_q;

  // History port: a tap reads its word as it enters unless it is joined to its partner, a write
  // takes the next free cycle, and cancel 2 reads only between merges. The decoupled taps come in
  // pair order, so a word can be written one tap at a time with the other half masked. Iteration 1
  // reads u_hist[1] only, for the zero test that picks the comparator.
  assign read_now = running & stage_valid[0] & ~joined[0];
  assign port_read_now = port_request & ~running & ~(|write_pending);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_loaded <= 2'b00;
      port_request <= 1'b0;
      port_reading <= 1'b0;
      hist_data_valid <= 1'b0;
    end else begin
      hist_loaded[0] <= read_now & second;
      hist_loaded[1] <= read_now | port_read_now;
      port_request <= hist_read_valid;
      port_reading <= port_request;
      hist_data_valid <= port_reading;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= hist_read_index;
    port_half <= {port_half[0], port_index[0]};
  end

  assign port_tap = port_half[1] ? hist_word[1][63:32] : hist_word[1][31:0];
  assign hist_data_i = history_valid[1] ? port_tap[15:0] : 16'd0;
  assign hist_data_q = history_valid[1] ? port_tap[31:16] : 16'd0;

  // Write staging: an even tap waits for its joined partner, any other tap is written alone.
  // The raw estimate is final in stage 2 and goes to u_hist[0] from there, so it does not ride
  // along to stage 6 with the average. Both stages are even, so each macro sees the same spacing
  // of reads and writes, and the assertion checks that a write is done before the next is made.
  assign new_half[0] = estimate[2];
  assign new_half[1] = keep ? outcome : 32'd0;

  for (genvar k = 0; k < 2; k++) begin : g_write
    localparam int STAGE = (k == 0) ? 2 : LAST;

    logic        partner_joined;
    logic        write_make;
    logic        pending;
    logic        low_clock;
    logic        write_clock;
    logic [31:0] low_half;
    logic [63:0] write_data;
    logic [1:0]  write_half;
    logic [8:0]  write_address;

    assign partner_joined = stage_valid[STAGE-1] ? joined[STAGE-1] : (stage_valid[STAGE-2] & joined[STAGE-2]);
    assign write_make = stage_valid[STAGE] & running & second & (index[STAGE][0] | ~partner_joined);
    assign write_now[k] = pending & ~read_now;
    assign write_pending[k] = pending;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending <= 1'b0;
      end else if (write_make) begin
        pending <= 1'b1;
      end else if (write_now[k]) begin
        pending <= 1'b0;
      end
    end

    always @(posedge clk) begin
      assert (!(write_make && pending && !write_now[k]));
    end

    ceq_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (stage_valid[STAGE] & running & second & ~index[STAGE][0]),
      .test_enable(scan_mode),
      .gated_clk  (low_clock)
    );

    ceq_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_make),
      .test_enable(scan_mode),
      .gated_clk  (write_clock)
    );

    always_ff @(posedge low_clock) begin
      low_half <= new_half[k];
    end

    always_ff @(posedge write_clock) begin
      write_data <= {new_half[k], index[STAGE][0] ? low_half : new_half[k]};
      write_half <= {index[STAGE][0], ~index[STAGE][0] | joined[STAGE]};
      write_address <= index[STAGE][9:1];
    end

    assign hist_write_data[k] = write_data;
    assign hist_write_half[k] = write_half;
    assign hist_address[k] = read_now ? index[0][9:1] : write_now[k] ? write_address : port_index[9:1];
  end

  assign hist_enable[0] = (read_now & second) | write_now[0];
  assign hist_enable[1] = read_now | write_now[1] | port_read_now;

  // history macros, every A_DOUT bit registered with nothing in front of it
  for (genvar k = 0; k < 2; k++) begin : u_hist
    logic [63:0] read_data;
    logic        read_clock;
    logic [63:0] word;
    ceq_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (hist_enable[k]),
      .write      (write_now[k]),
      .address    (hist_address[k]),
      .write_data (hist_write_data[k]),
      .write_mask ({{32{hist_write_half[k][1]}}, {32{hist_write_half[k][0]}}}),
      .read_data  (read_data)
    );
    ceq_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (hist_loaded[k]),
      .test_enable(scan_mode),
      .gated_clk  (read_clock)
    );
    always_ff @(posedge read_clock) begin
      word <= read_data;
    end
    assign hist_word[k] = word;
  end

endmodule
