// Merge unit: each tap from the correlator is aligned with the previous guard's estimate,
// averaged with the kept history and compared with the threshold, one tap a cycle. The even tap
// of a pair reads the history word, whose registered copy meets the tap two stages later, and in
// iteration 2 each finished pair is written back in a cycle between reads. Iteration 1 fills the
// kept-tap store, and iteration 2 the index list, the noise level and the next frame's threshold.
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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_FLUSH,
    STATE_NOISE,
    STATE_TRACK,
    STATE_SCALE,
    STATE_LIMIT
  } state_t;

  localparam logic [9:0] LAST_TAP = 10'd1023;
  localparam int STAGES = 7;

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

  // control
  state_t                  state;
  logic                    second;
  logic                    running;
  logic                    lookup_active;
  logic                    lookup_start;
  logic [1:0]              history_valid;
  logic                    threshold_known;
  logic [13:0]             threshold_value;
  logic [26:0]             noise_sum;
  logic [15:0]             noise_limited;
  logic [14:0]             noise_step;
  logic [23:0]             scale_product;
  logic [16:0]             scale_partial;
  logic [2:0]              scale_step;
  logic [20:0]             scaled_noise;

  // tap pipeline, stage k holds a tap k cycles after it entered
  logic [STAGES-1:0]       stage_valid;
  logic                    pipe_clock;
  logic [STAGES-1:0][9:0]  index;
  logic [STAGES-1:0][1:0][15:0] estimate;
  logic [1:0][11:0]        kept_add;
  logic [1:0][15:0]        aligned;
  logic [1:0][15:0]        aligned_next;
  logic [STAGES-2:3][1:0][15:0] aligned_copy;
  logic [STAGES-2:3][1:0][15:0] history;
  logic [1:0][15:0]        average;
  logic [1:0][15:0]        average_next;
  logic [1:0][15:0]        average_copy;
  logic [16:0]             magnitude_aligned;
  logic [16:0]             magnitude_aligned_copy;
  logic [16:0]             magnitude_average;
  logic                    history_zero;
  logic [16:0]             compared;
  logic [13:0]             average_threshold;
  logic                    keep;
  logic                    keep_restart;
  logic                    keep_average;
  logic [1:0][15:0]        result;
  logic [1:0][15:0]        outcome;
  logic [16:0]             result_magnitude;
  logic [1:0][15:0]        hist_tap_0;
  logic [1:0][15:0]        hist_tap_1;

  // kept-tap lookup in iteration 2
  kept_t                   head;
  logic                    head_clock;
  logic [5:0]              remaining;
  logic [5:0]              lookup_pointer;
  logic                    match;
  logic                    kept_read_clock;
  logic                    kept_read_enable;
  logic [4:0]              kept_address;
  kept_t                   kept_read_word;

  // stores
  kept_t [K_MAX-1:0]       kept_entry;
  logic [K_MAX-1:0][9:0]   list_entry;
  logic                    kept_write;
  logic                    list_write;
  kept_t                   kept_write_word;

  // history macros
  logic                    read_now;
  logic                    write_now;
  logic                    port_read_now;
  logic [1:0]              hist_enable;
  logic [8:0]              hist_address;
  logic [1:0]              hist_loaded;
  logic [1:0][63:0]        hist_write_data;
  logic [1:0][63:0]        hist_word;
  logic                    write_pending;
  logic [8:0]              write_address;
  logic                    low_clock;
  logic                    write_clock;
  logic [1:0][31:0]        low_half;
  logic [1:0][31:0]        new_half;
  logic                    port_request;
  logic [9:0]              port_index;
  logic                    port_reading;
  logic [1:0]              port_half;
  logic [31:0]             port_tap;

  assign running = state == STATE_RUN;
  assign lookup_active = running & second;
  assign lookup_start = merge_begin & merge_iteration;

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
    end else begin
      merge_done <= 1'b0;
      if (merge_begin) begin
        state <= STATE_RUN;
        second <= merge_iteration;
      end else begin
        case (state)
          STATE_RUN: begin
            if (stage_valid[STAGES-1] && index[STAGES-1] == LAST_TAP) begin
              state <= STATE_FLUSH;
            end
          end
          STATE_FLUSH: begin
            if (!write_pending) begin
              if (second) begin
                state <= STATE_NOISE;
              end else begin
                state <= STATE_IDLE;
                merge_done <= 1'b1;
              end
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

  // tap pipeline
  ceq_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (tap_valid | (|stage_valid[STAGES-2:0])),
    .test_enable(scan_mode),
    .gated_clk  (pipe_clock)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], tap_valid};
    end
  end

  assign match = lookup_active & stage_valid[0] & (remaining != 6'd0) & (index[0] == head.index);

  // stage 2: c + v1 (v1 is zero in iteration 1)
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      aligned_next[rail] = saturate16(17'($signed(estimate[1][rail])) + 17'($signed(kept_add[rail])));
    end
  end

  // stage 3: align with the previous guard; an invalid history macro reads as zero
  assign hist_tap_0 = index[2][0] ? hist_word[0][63:32] : hist_word[0][31:0];
  assign hist_tap_1 = index[2][0] ? hist_word[1][63:32] : hist_word[1][31:0];

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      if (history_valid[0]) begin
        aligned[rail] = 16'((17'($signed(hist_tap_0[rail])) + 17'($signed(estimate[2][rail]))) >> 1);
      end else begin
        aligned[rail] = estimate[2][rail];
      end
    end
  end

  // stage 4: a = h1 + ((e - h1) >>> W) taken as (e + (2^W - 1) h1) >>> W; the average lies
  // between h1 and e, so it cannot leave 16 bits and needs no saturation
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      average_next[rail] = 16'(($signed(19'($signed(aligned_copy[3][rail])))
                              - $signed(19'($signed(history[3][rail])))
                              + $signed(19'($signed(history[3][rail])) <<< avg_shift)) >>> avg_shift);
    end
  end

  // The average comparator takes the threshold through kit multiplexers of its own. Their
  // inputs keep their nets through synthesis, so a metal change can move each one a bit down
  // and compare against half the threshold.
  for (genvar k = 0; k < 14; k++) begin : g_average_threshold
    sg13g2_mux2_1 u_select (
      .A0 (thr_min[k]),
      .A1 (threshold_value[k]),
      .S  (threshold_known),
      .X  (average_threshold[k])
    );
  end

  // stage 6: a tap with a zero history restarts from e
  // Both magnitudes are compared one stage earlier and the zero test of the history tap only
  // selects, so the path from the registered history read keeps the slack that a later change
  // to the threshold on this path needs. Separate registers keep synthesis from sharing one
  // comparator behind the select.
  assign history_zero = history[5] == '0;
  assign compared = history_zero ? magnitude_aligned_copy : magnitude_average;
  assign result = history_zero ? aligned_copy[STAGES-2] : average_copy;

  always_ff @(posedge pipe_clock) begin
    index[0] <= tap_index;
    estimate[0][0] <= tap_i;
    estimate[0][1] <= tap_q;
    for (int k = 1; k < STAGES; k++) begin
      index[k] <= index[k-1];
    end
    for (int k = 1; k < STAGES; k++) begin
      estimate[k] <= (k == 2) ? aligned_next : estimate[k-1];
    end
    for (int rail = 0; rail < 2; rail++) begin
      kept_add[rail] <= match ? (rail == 0 ? head.value_i : head.value_q) : 12'd0;
    end
    aligned_copy[3] <= aligned;
    history[3] <= history_valid[1] ? hist_tap_1 : '0;
    aligned_copy[4] <= aligned_copy[3];
    history[4] <= history[3];
    average <= average_next;
    magnitude_aligned <= magnitude(aligned_copy[3]);
    aligned_copy[5] <= aligned_copy[4];
    history[5] <= history[4];
    average_copy <= average;
    magnitude_aligned_copy <= magnitude_aligned;
    magnitude_average <= magnitude(average);
    keep_restart <= magnitude_aligned >= {3'd0, threshold};
    keep_average <= magnitude(average) >= {3'd0, average_threshold};
    outcome <= result;
    result_magnitude <= compared;
    keep <= history_zero ? keep_restart : keep_average;
  end

  // stage 7: the kept store, the index list, the noise sum and the history write
  assign kept_write = stage_valid[STAGES-1] & keep & running & ~second & (kept_count != 6'(K_MAX));
  assign list_write = stage_valid[STAGES-1] & keep & running & second & (list_count != 6'(K_MAX));
  assign kept_write_word.index = index[STAGES-1];
  assign kept_write_word.value_i = saturate12(outcome[0]);
  assign kept_write_word.value_q = saturate12(outcome[1]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kept_count <= '0;
      list_count <= '0;
      noise_sum <= '0;
      kept_overflow_set <= 1'b0;
    end else begin
      kept_overflow_set <= stage_valid[STAGES-1] & keep & running
                         & ((second ? list_count : kept_count) == 6'(K_MAX));
      if (merge_begin && !merge_iteration) begin
        kept_count <= '0;
      end else if (kept_write) begin
        kept_count <= kept_count + 6'd1;
      end
      if (lookup_start) begin
        list_count <= '0;
        noise_sum <= '0;
      end else if (stage_valid[STAGES-1] && running && second) begin
        if (list_write) begin
          list_count <= list_count + 6'd1;
        end
        if (!keep) begin
          noise_sum <= noise_sum + 27'(result_magnitude);
        end
      end
    end
  end

  for (genvar j = 0; j < K_MAX; j++) begin : g_kept
    logic  entry_clock;
    kept_t entry;
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (kept_write & (kept_count == 6'(j))),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      entry <= kept_write_word;
    end
    assign kept_entry[j] = entry;
  end

  for (genvar j = 0; j < K_MAX; j++) begin : g_list
    logic       entry_clock;
    logic [9:0] entry;
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (list_write & (list_count == 6'(j))),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );
    always_ff @(posedge entry_clock) begin
      entry <= index[STAGES-1];
    end
    assign list_entry[j] = entry;
  end

  always_ff @(posedge clk) begin
    list_read_index <= list_entry[list_read_address];
  end

  // kept store read: cancel 1 addresses it, iteration 2 walks it in index order with the
  // registered word as the entry after the head
  assign kept_address = lookup_start ? 5'd1 : lookup_active ? lookup_pointer[4:0] : kept_read_address;
  assign kept_read_enable = lookup_start | ~lookup_active | match;

  ceq_clock_gate u_kept_read_gate (
    .clk        (clk),
    .enable     (kept_read_enable),
    .test_enable(scan_mode),
    .gated_clk  (kept_read_clock)
  );

  always_ff @(posedge kept_read_clock) begin
    kept_read_word <= kept_entry[kept_address];
  end

  assign kept_read_index = kept_read_word.index;
  assign kept_read_i = kept_read_word.value_i;
  assign kept_read_q = kept_read_word.value_q;

  ceq_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (lookup_start | match),
    .test_enable(scan_mode),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= lookup_start ? kept_entry[0] : kept_read_word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remaining <= '0;
      lookup_pointer <= '0;
    end else if (lookup_start) begin
      remaining <= kept_count;
      lookup_pointer <= 6'd2;
    end else if (match) begin
      remaining <= remaining - 6'd1;
      lookup_pointer <= lookup_pointer + 6'd1;
    end
  end

  // history port: a merge read takes the port when the even tap of a pair enters, a write
  // takes the next free cycle, and cancel 2 reads only between merges
  assign read_now = running & stage_valid[0] & ~index[0][0];
  assign write_now = write_pending & ~read_now;
  assign port_read_now = port_request & ~running & ~write_pending;
  assign hist_address = read_now ? index[0][9:1] : write_now ? write_address : port_index[9:1];
  assign hist_enable[0] = read_now | write_now;
  assign hist_enable[1] = read_now | write_now | port_read_now;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_loaded <= 2'b00;
      write_pending <= 1'b0;
      port_request <= 1'b0;
      port_reading <= 1'b0;
      hist_data_valid <= 1'b0;
    end else begin
      hist_loaded[0] <= read_now;
      hist_loaded[1] <= read_now | port_read_now;
      if (stage_valid[STAGES-1] && running && second && index[STAGES-1][0]) begin
        write_pending <= 1'b1;
      end else if (write_now) begin
        write_pending <= 1'b0;
      end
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

  // write staging: a pair is written once its odd tap is done, at most one cycle late
  assign new_half[0] = estimate[STAGES-1];
  assign new_half[1] = keep ? outcome : 32'd0;

  ceq_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (stage_valid[STAGES-1] & second & ~index[STAGES-1][0]),
    .test_enable(scan_mode),
    .gated_clk  (low_clock)
  );

  ceq_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (stage_valid[STAGES-1] & second & index[STAGES-1][0]),
    .test_enable(scan_mode),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge low_clock) begin
    low_half <= new_half;
  end

  always_ff @(posedge write_clock) begin
    for (int k = 0; k < 2; k++) begin
      hist_write_data[k] <= {new_half[k], low_half[k]};
    end
    write_address <= index[STAGES-1][9:1];
  end

  // history macros, every A_DOUT bit registered with nothing in front of it
  for (genvar k = 0; k < 2; k++) begin : u_hist
    logic [63:0] read_data;
    logic        read_clock;
    logic [63:0] word;
    ceq_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (hist_enable[k]),
      .write      (write_now),
      .address    (hist_address),
      .write_data (hist_write_data[k]),
      .write_mask ({64{1'b1}}),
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
