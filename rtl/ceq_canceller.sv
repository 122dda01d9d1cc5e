// Canceller and transform request port
//
// Cancel 1 rebuilds the kept taps' sequence over the whole window, NUM_LANES
// positions a group, and writes the residual back into the ring. Cancel 2
// removes the tail of the frame's own sequence from the body head, adds the
// residual of the final taps over the next guard and streams the body, then
// the 1,024 taps. The restore then adds the kept taps' sequence back onto the
// next body's head. The feeder hands one tap a cycle to the lanes, the fill
// reads ring words ahead into a sum queue, and the emitter joins the queue
// with the drained lane values, one position a cycle, which a result stage
// adds and saturates in the next cycle. In cancel 1 and the restore the next
// group is fed while the lanes drain, and the correlator's step_hold stops the
// feeder and the step and value registers until the lanes are free.

module ceq_canceller #(
  parameter int NUM_LANES = ceq_pkg::NUM_LANES
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,

  // control
  input  logic               cancel_start,
  input  logic               cancel_restore,
  input  logic               stream_start,
  input  logic [16:0]        guard_number,
  input  logic [11:0]        guard_word,
  input  logic [5:0]         kept_count,
  input  logic [5:0]         list_count,
  output logic               cancel_done,
  output logic               stream_done,

  // kept-tap store, index list and history
  output logic [4:0]         kept_read_address,
  input  logic [9:0]         kept_read_index,
  input  logic signed [11:0] kept_read_i,
  input  logic signed [11:0] kept_read_q,
  output logic [4:0]         list_read_address,
  input  logic [9:0]         list_read_index,
  output logic               hist_read_valid,
  output logic [9:0]         hist_read_index,
  input  logic               hist_data_valid,
  input  logic signed [15:0] hist_data_i,
  input  logic signed [15:0] hist_data_q,

  // correlator in convolve mode
  input  logic               corr_busy,
  input  logic               corr_start_ready,
  input  logic               step_hold,
  output logic               step_valid,
  output logic signed [12:0] step_base,
  output logic               step_tail,
  output logic [4:0]         step_last_lane,
  output logic signed [12:0] step_value_i,
  output logic signed [12:0] step_value_q,
  output logic               group_end,
  output logic               drain_ready,
  input  logic               drain_issue,
  input  logic               drain_valid,
  input  logic signed [18:0] drain_sum_i,
  input  logic signed [18:0] drain_sum_q,

  // ring
  output logic               read_valid,
  output logic [11:0]        read_word,
  output logic [15:0]        read_number,
  output logic               read_late_allowed,
  input  logic               read_grant,
  input  logic               read_data_valid,
  input  logic               read_late,
  input  logic [55:0]        read_data,
  output logic               write_valid,
  output logic [11:0]        write_word,
  output logic [55:0]        write_data,
  output logic [1:0]         write_slots,
  input  logic               write_grant,

  // transform request port
  output logic               tfm_req_valid,
  input  logic               tfm_req_ready,
  output logic [13:0]        tfm_req_i,
  output logic [13:0]        tfm_req_q,
  output logic [1:0]         tfm_req_kind,
  output logic               tfm_req_last,

  // status
  output logic               stream_late_set,
  output logic               body_done
);

  localparam int LANES = NUM_LANES;
  localparam int GUARD_LEN = ceq_pkg::GUARD_LEN;
  localparam int BODY_LEN = ceq_pkg::BODY_LEN;
  localparam int WINDOW_LEN = ceq_pkg::EXT_LEN + ceq_pkg::SEQ_LEN - 1 + ceq_pkg::NUM_TAPS;
  localparam int GROUPS_CANCEL = (WINDOW_LEN + LANES - 1) / LANES;
  localparam int GROUPS_RESTORE = (WINDOW_LEN - GUARD_LEN + LANES - 1) / LANES;
  localparam int GROUPS_STREAM = (ceq_pkg::NUM_TAPS + LANES - 1) / LANES;
  localparam logic [11:0] POSITIONS_STREAM = 12'(GROUPS_STREAM * LANES);
  localparam logic [11:0] GUARD_LAST = 12'(GUARD_LEN - 1);
  localparam logic [11:0] WINDOW_LAST = 12'(WINDOW_LEN - 1);
  localparam logic [11:0] BODY_LAST = 12'(BODY_LEN - 1);
  localparam int BODY_WORDS = BODY_LEN / 2;
  localparam logic [11:0] RING_WORD_LAST = 12'(ceq_pkg::RING_WORDS - 1);
  localparam logic [4:0] LANE_LAST = 5'(LANES - 1);
  localparam logic [1:0] KIND_BODY = 2'd0;
  localparam logic [1:0] KIND_TAP = 2'd1;
  localparam logic [1:0] KIND_LATE = 2'd2;
  localparam logic [1:0] KIND_RESTART = 2'd3;
  localparam int QUEUE_DEPTH = 4;
  localparam int VALUE_DEPTH = 4;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CANCEL,
    PHASE_STREAM,
    PHASE_TAPS
  } phase_t;

  // Steps of a group: the tail of the frame's own sequence over the list, then for positions on
  // the next guard the list's and the store's sequences over it
  typedef enum logic [1:0] {
    PART_TAIL,
    PART_LIST,
    PART_STORE,
    PART_NONE
  } part_t;

  phase_t      phase;
  logic        parity;
  logic        restore;
  logic [11:0] cancel_first;
  logic [11:0] cancel_last;
  logic [11:0] emit_position;
  logic [11:0] emit_word;
  logic        emit_odd;
  logic        emit_body;
  logic        emit_cancel;
  logic        emit_tap;
  logic        tap_read;
  logic [9:0]  tap_read_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      parity <= 1'b0;
      restore <= 1'b0;
    end else begin
      if (cancel_start) begin
        phase <= PHASE_CANCEL;
        parity <= guard_number[0];
        restore <= cancel_restore;
      end else if (stream_start) begin
        phase <= PHASE_STREAM;
        parity <= guard_number[0];
        restore <= 1'b0;
      end else if (cancel_done || stream_done) begin
        phase <= PHASE_IDLE;
      end else if (phase == PHASE_STREAM && emit_body && emit_position == BODY_LAST) begin
        phase <= PHASE_TAPS;
      end
    end
  end

  // Cancel 1 covers window positions 0 to 1,750, the restore 945 to 1,750, in whole groups
  assign cancel_first = restore ? GUARD_LAST + 12'd1 : 12'd0;
  assign cancel_last = restore ? GUARD_LAST + 12'(GROUPS_RESTORE * LANES)
                               : 12'(GROUPS_CANCEL * LANES) - 12'd1;

  // Ring word and global word number of the first position of a cancel
  logic [11:0] first_offset;
  logic [12:0] first_word_sum;
  logic [11:0] first_word;
  logic [15:0] first_number;

  assign first_offset = cancel_restore ? 12'((GUARD_LEN + 1) / 2 - 1) + 12'(guard_number[0]) : 12'd0;
  assign first_word_sum = {1'b0, guard_word} + {1'b0, first_offset};
  assign first_word = (first_word_sum > {1'b0, RING_WORD_LAST}) ? 12'(first_word_sum - 13'(ceq_pkg::RING_WORDS))
                                                                : first_word_sum[11:0];
  assign first_number = guard_number[16:1] + 16'(first_offset);

  //--------------------------------------------------------------------------
  // Feeder: one tap a cycle into the lanes, one group at a time

  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_START,
    FEED_READ,
    FEED_FLUSH
  } feed_t;

  feed_t              feed_state;
  part_t              feed_part;
  part_t              first_part;
  part_t              next_part;
  logic [5:0]         feed_tap;
  logic [5:0]         part_count;
  logic [6:0]         feed_group;
  logic [6:0]         feed_groups;
  logic [11:0]        feed_base;
  logic               guard_group;
  logic               feed_reading;
  logic               feed_part_last;
  logic               feed_read_last;
  logic               read1_valid;
  logic               read1_last;
  part_t              read1_part;
  logic               direct_end;
  logic [11:0]        guard_room;
  logic [4:0]         read1_tap;
  logic               group_end_held;
  logic               feed_go;

  // Groups that hold positions of the next guard also take its spill
  assign guard_group = (phase == PHASE_STREAM) && (feed_base <= GUARD_LAST);
  assign guard_room = GUARD_LAST - feed_base;

  always_comb begin
    first_part = PART_NONE;
    if (phase == PHASE_STREAM && list_count != '0) begin
      first_part = PART_TAIL;
    end else if ((phase == PHASE_CANCEL || guard_group) && kept_count != '0) begin
      first_part = PART_STORE;
    end
    next_part = PART_NONE;
    if (feed_part == PART_TAIL && guard_group) begin
      next_part = PART_LIST;
    end else if (feed_part == PART_LIST && kept_count != '0) begin
      next_part = PART_STORE;
    end
  end

  assign part_count = (feed_part == PART_STORE) ? kept_count : list_count;
  assign feed_reading = (feed_state == FEED_READ);
  assign feed_part_last = feed_reading && (feed_tap == part_count - 6'd1);
  assign feed_read_last = feed_part_last && (next_part == PART_NONE);
  // The store's read register reloads every cycle, so during a hold it is given the address of
  // the step that waits in read1.
  assign kept_read_address = step_hold ? read1_tap : feed_tap[4:0];
  assign list_read_address = feed_tap[4:0];

  // The stream's history reads cannot wait, so its groups still start on idle lanes.
  assign feed_go = (phase == PHASE_CANCEL) ? corr_start_ready : !corr_busy;

  always @(posedge clk) begin
    assert (!(step_hold && phase == PHASE_STREAM));
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      feed_state <= FEED_IDLE;
      feed_part <= PART_NONE;
      feed_tap <= '0;
      feed_group <= '0;
      feed_groups <= '0;
      feed_base <= '0;
      direct_end <= 1'b0;
    end else if (feed_state == FEED_IDLE || !step_hold) begin
      direct_end <= 1'b0;
      case (feed_state)
        FEED_IDLE: begin
          if (cancel_start || stream_start) begin
            feed_state <= FEED_START;
            feed_group <= '0;
            feed_groups <= !cancel_start ? 7'(GROUPS_STREAM)
                         : cancel_restore ? 7'(GROUPS_RESTORE) : 7'(GROUPS_CANCEL);
            feed_base <= (cancel_start && cancel_restore) ? GUARD_LAST + 12'd1 : 12'd0;
          end
        end
        FEED_START: begin
          feed_tap <= '0;
          feed_part <= first_part;
          if (feed_go) begin
            if (first_part == PART_NONE) begin
              direct_end <= 1'b1;
              feed_state <= FEED_FLUSH;
            end else begin
              feed_state <= FEED_READ;
            end
          end
        end
        FEED_READ: begin
          feed_tap <= feed_part_last ? 6'd0 : feed_tap + 6'd1;
          if (feed_part_last) begin
            feed_part <= next_part;
          end
          if (feed_read_last) begin
            feed_state <= FEED_FLUSH;
          end
        end
        FEED_FLUSH: begin
          if (group_end) begin
            feed_group <= feed_group + 7'd1;
            feed_base <= feed_base + 12'(LANES);
            if (feed_group == feed_groups - 7'd1) begin
              feed_state <= FEED_IDLE;
            end else begin
              feed_state <= FEED_START;
            end
          end
        end
        default: begin
          feed_state <= FEED_IDLE;
        end
      endcase
    end
  end

  // Step registers; the value follows three cycles after its step. A tail step lies on guard k,
  // 945 positions before the body sample, in the phase of frame k.
  logic [11:0] step_origin;
  logic [9:0]  step_index;
  part_t       step_part;

  assign step_origin = (read1_part == PART_TAIL) ? feed_base + 12'(GUARD_LEN) : feed_base;
  assign step_index = (read1_part == PART_STORE) ? kept_read_index : list_read_index;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_read_valid <= 1'b0;
      hist_read_index <= '0;
    end else begin
      hist_read_valid <= (read1_valid && phase == PHASE_STREAM && read1_part != PART_STORE) || tap_read;
      hist_read_index <= tap_read ? tap_read_index : list_read_index;
    end
  end

  // A held group end is passed on once, in the cycle the hold ends.
  assign group_end = group_end_held && !step_hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read1_valid <= 1'b0;
      read1_last <= 1'b0;
      read1_part <= PART_NONE;
      read1_tap <= '0;
      step_valid <= 1'b0;
      step_base <= '0;
      step_tail <= 1'b0;
      step_last_lane <= '0;
      step_part <= PART_NONE;
      group_end_held <= 1'b0;
    end else if (!step_hold) begin
      read1_valid <= feed_reading;
      read1_last <= feed_read_last;
      read1_part <= feed_part;
      read1_tap <= feed_tap[4:0];
      step_valid <= read1_valid;
      group_end_held <= (read1_valid && read1_last) || direct_end;
      if (read1_valid) begin
        step_base <= $signed({1'b0, step_origin}) - $signed({3'd0, step_index});
        step_tail <= (read1_part == PART_TAIL);
        step_part <= read1_part;
        if (read1_part == PART_TAIL || phase == PHASE_CANCEL || guard_room >= 12'(LANE_LAST)) begin
          step_last_lane <= LANE_LAST;
        end else begin
          step_last_lane <= guard_room[4:0];
        end
      end
    end
  end

  // Store values wait four cycles to meet their step. The store's sequence is added back in
  // cancel 2 and in the restore, so its value goes in negated there, which needs a 13th bit.
  logic                           value_clk;
  logic [VALUE_DEPTH-1:0][23:0]   kept_delay;
  logic [2:0]                     store_delay;
  logic [2:0]                     negate_delay;
  logic signed [11:0]             kept_value_i;
  logic signed [11:0]             kept_value_q;
  logic signed [12:0]             store_value_i;
  logic signed [12:0]             store_value_q;

  ceq_clock_gate u_value_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_CANCEL || phase == PHASE_STREAM) && !step_hold),
    .test_enable (scan_mode),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      kept_delay <= '0;
    end else begin
      kept_delay <= {kept_delay[VALUE_DEPTH-2:0], kept_read_q, kept_read_i};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      store_delay <= '0;
      negate_delay <= '0;
    end else if (!step_hold) begin
      store_delay <= {store_delay[1:0], step_part == PART_STORE};
      negate_delay <= {negate_delay[1:0], step_part == PART_STORE && (phase == PHASE_STREAM || restore)};
    end
  end

  assign kept_value_i = kept_delay[VALUE_DEPTH-1][11:0];
  assign kept_value_q = kept_delay[VALUE_DEPTH-1][23:12];
  assign store_value_i = negate_delay[2] ? -13'(kept_value_i) : 13'(kept_value_i);
  assign store_value_q = negate_delay[2] ? -13'(kept_value_q) : 13'(kept_value_q);

  logic signed [11:0] hist_value_i;
  logic signed [11:0] hist_value_q;

  assign hist_value_i = saturate12(hist_data_i);
  assign hist_value_q = saturate12(hist_data_q);
  assign step_value_i = store_delay[2] ? store_value_i : 13'(hist_value_i);
  assign step_value_q = store_delay[2] ? store_value_q : 13'(hist_value_q);

  //--------------------------------------------------------------------------
  // Fill: ring words into the sum queue, body word then residual word

  logic [10:0] fill_words_left;
  logic [9:0]  fill_residual_left;
  logic [11:0] fill_body_word;
  logic [15:0] fill_body_number;
  logic [11:0] fill_residual_word;
  logic [15:0] fill_residual_number;
  logic        fill_residual_next;
  logic [2:0]  fill_outstanding;
  logic [2:0]  queue_count;
  logic        fill_load;
  logic        fill_body_load;
  logic        fill_residual_load;
  logic        read_is_residual;
  logic        read_has_residual;
  logic        read_odd_residual;
  logic        queue_push;
  logic        queue_pop;
  logic [15:0] body_number;
  logic [11:0] body_word;
  logic [11:0] cancel_positions;

  // The body starts 3,780 samples (1,890 words) before the guard
  assign body_number = guard_number[16:1] - 16'(BODY_WORDS);
  assign body_word = (guard_word >= 12'(BODY_WORDS))
                   ? guard_word - 12'(BODY_WORDS)
                   : guard_word + 12'(ceq_pkg::RING_WORDS - BODY_WORDS);
  assign cancel_positions = cancel_restore ? 12'(GROUPS_RESTORE * LANES) : 12'(GROUPS_CANCEL * LANES);

  assign fill_load = !read_valid || read_grant;
  assign fill_residual_load = fill_load && fill_residual_next;
  // A queue word popped in this cycle already counts as free. The residual write-back comes a
  // cycle after the emit and takes the macro in the cycle the refill would read it, so without
  // that cycle the queue ran dry about twice a group (130 cycles over cancel 1).
  assign fill_body_load = fill_load && !fill_residual_next && (fill_words_left != '0)
                       && ((queue_count + fill_outstanding - 3'(queue_pop)) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_words_left <= '0;
      fill_residual_left <= '0;
      fill_body_word <= '0;
      fill_body_number <= '0;
      fill_residual_word <= '0;
      fill_residual_number <= '0;
      fill_residual_next <= 1'b0;
      read_valid <= 1'b0;
      read_word <= '0;
      read_number <= '0;
      read_late_allowed <= 1'b0;
      read_is_residual <= 1'b0;
      read_has_residual <= 1'b0;
      read_odd_residual <= 1'b0;
    end else if (cancel_start || stream_start) begin
      fill_words_left <= cancel_start
                       ? 11'(({1'b0, cancel_positions} + 13'(guard_number[0] ^ cancel_restore) - 13'd1) >> 1) + 11'd1
                       : 11'(({1'b0, BODY_LAST} + 13'(guard_number[0])) >> 1) + 11'd1;
      fill_residual_left <= cancel_start ? 10'd0 : 10'(({1'b0, GUARD_LAST} + 13'(guard_number[0])) >> 1) + 10'd1;
      fill_body_word <= cancel_start ? first_word : body_word;
      fill_body_number <= cancel_start ? first_number : body_number;
      fill_residual_word <= guard_word;
      fill_residual_number <= guard_number[16:1];
      fill_residual_next <= 1'b0;
      read_late_allowed <= stream_start;
    end else if (fill_residual_load) begin
      read_valid <= 1'b1;
      read_word <= fill_residual_word;
      read_number <= fill_residual_number;
      read_is_residual <= 1'b1;
      read_has_residual <= 1'b0;
      read_odd_residual <= !(fill_residual_left == 10'd1 && !parity);
      fill_residual_next <= 1'b0;
      fill_residual_left <= fill_residual_left - 10'd1;
      fill_residual_word <= (fill_residual_word == RING_WORD_LAST) ? 12'd0 : fill_residual_word + 12'd1;
      fill_residual_number <= fill_residual_number + 16'd1;
    end else if (fill_body_load) begin
      read_valid <= 1'b1;
      read_word <= fill_body_word;
      read_number <= fill_body_number;
      read_is_residual <= 1'b0;
      read_has_residual <= (fill_residual_left != '0);
      fill_residual_next <= (fill_residual_left != '0);
      fill_words_left <= fill_words_left - 11'd1;
      fill_body_word <= (fill_body_word == RING_WORD_LAST) ? 12'd0 : fill_body_word + 12'd1;
      fill_body_number <= fill_body_number + 16'd1;
    end else if (fill_load) begin
      read_valid <= 1'b0;
    end
  end

  // Returning reads, in grant order four cycles later
  logic [3:0][2:0] return_tag;
  logic            return_residual;
  logic            return_has_residual;
  logic            return_odd_residual;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_tag <= '0;
    end else begin
      return_tag <= {return_tag[2:0], {read_odd_residual, read_has_residual, read_is_residual}};
    end
  end

  assign return_residual = return_tag[3][0];
  assign return_has_residual = return_tag[3][1];
  assign return_odd_residual = return_tag[3][2];

  // Body word held until its residual word arrives
  logic [55:0] body_hold;
  logic        body_hold_late;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      body_hold <= '0;
      body_hold_late <= 1'b0;
    end else if (read_data_valid && !return_residual) begin
      body_hold <= read_data;
      body_hold_late <= read_late;
    end
  end

  assign queue_push = read_data_valid && (return_residual || !return_has_residual);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_outstanding <= '0;
    end else begin
      fill_outstanding <= fill_outstanding + 3'(fill_body_load) - 3'(queue_push);
    end
  end

  // Sum queue: four words, each two samples of 15 bits per rail
  logic [55:0]  sum_body;
  logic [55:0]  sum_residual;
  logic [59:0]  sum_word;
  logic         sum_late;

  assign sum_body = return_residual ? body_hold : read_data;
  assign sum_residual = return_residual
                      ? {return_odd_residual ? read_data[55:28] : 28'd0, read_data[27:0]}
                      : 56'd0;
  assign sum_late = return_residual ? (body_hold_late || read_late) : read_late;

  for (genvar field = 0; field < 4; field++) begin : g_sum
    assign sum_word[field*15 +: 15] = {sum_body[field*14 + 13], sum_body[field*14 +: 14]}
                                    + {sum_residual[field*14 + 13], sum_residual[field*14 +: 14]};
  end

  logic [QUEUE_DEPTH-1:0][59:0] queue_word;
  logic [QUEUE_DEPTH-1:0]       queue_late;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [59:0] entry_word;
    logic        entry_late;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 2'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_word <= '0;
        entry_late <= 1'b0;
      end else begin
        entry_word <= sum_word;
        entry_late <= sum_late;
      end
    end

    assign queue_word[entry] = entry_word;
    assign queue_late[entry] = entry_late;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (cancel_start || stream_start) begin
        queue_write <= '0;
        queue_read <= '0;
      end else begin
        queue_write <= queue_write + 2'(queue_push);
        queue_read <= queue_read + 2'(queue_pop);
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  //--------------------------------------------------------------------------
  // Sequence FIFO: drained lane values, or history taps in the tap phase

  logic [VALUE_DEPTH-1:0][37:0] value_word;
  logic [1:0]                   value_write;
  logic [1:0]                   value_read;
  logic [2:0]                   value_count;
  logic [2:0]                   value_inflight;
  logic                         value_push;
  logic                         value_pop;
  logic [37:0]                  value_in;
  logic                         tap_reads_done;

  assign value_push = drain_valid || (phase == PHASE_TAPS && hist_data_valid);
  assign value_in = drain_valid
                  ? {drain_sum_q, drain_sum_i}
                  : {{3{hist_data_q[15]}}, hist_data_q, {3{hist_data_i[15]}}, hist_data_i};
  assign drain_ready = (value_count + value_inflight) < 3'(VALUE_DEPTH);
  assign tap_read = (phase == PHASE_TAPS) && !tap_reads_done && drain_ready;

  for (genvar entry = 0; entry < VALUE_DEPTH; entry++) begin : g_value
    logic        entry_clk;
    logic [37:0] entry_word;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (value_push && value_write == 2'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= value_in;
      end
    end

    assign value_word[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      value_write <= '0;
      value_read <= '0;
      value_count <= '0;
      value_inflight <= '0;
      tap_read_index <= '0;
      tap_reads_done <= 1'b0;
    end else begin
      value_write <= value_write + 2'(value_push);
      value_read <= value_read + 2'(value_pop);
      value_count <= value_count + 3'(value_push) - 3'(value_pop);
      value_inflight <= value_inflight + 3'(drain_issue || tap_read) - 3'(value_push);
      if (stream_start) begin
        tap_read_index <= '0;
        tap_reads_done <= 1'b0;
      end else if (tap_read) begin
        tap_read_index <= tap_read_index + 10'd1;
        tap_reads_done <= (tap_read_index == 10'd1023);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Emitter: one position a cycle

  logic               queue_ready;
  logic               value_ready;
  logic               uses_value;
  logic               emit_any;
  logic [59:0]        queue_head;
  logic [37:0]        value_head;
  logic signed [14:0] head_i;
  logic signed [14:0] head_q;
  logic signed [18:0] sequence_i;
  logic signed [18:0] sequence_q;
  logic               head_late;
  logic               assembly_full;
  logic               assembly_free;
  logic [1:0]         skid_count;
  logic [9:0]         tap_emit_index;
  logic               result_free;

  assign queue_head = queue_word[queue_read];
  assign head_late = queue_late[queue_read];
  assign value_head = value_word[value_read];
  assign head_i = emit_odd ? $signed(queue_head[44:30]) : $signed(queue_head[14:0]);
  assign head_q = emit_odd ? $signed(queue_head[59:45]) : $signed(queue_head[29:15]);
  assign queue_ready = (queue_count != '0);
  assign value_ready = (value_count != '0);
  assign assembly_free = !assembly_full || write_grant;

  always_comb begin
    uses_value = 1'b1;
    if (phase == PHASE_STREAM && emit_position >= POSITIONS_STREAM) begin
      uses_value = 1'b0;
    end
  end

  assign emit_cancel = (phase == PHASE_CANCEL) && (emit_position <= cancel_last)
                    && queue_ready && value_ready && result_free;
  assign emit_body = (phase == PHASE_STREAM) && queue_ready && (value_ready || !uses_value) && result_free;
  assign emit_tap = (phase == PHASE_TAPS) && value_ready && result_free;
  assign emit_any = emit_cancel || emit_body || emit_tap;

  assign queue_pop = (emit_cancel || emit_body) && (emit_odd || emit_position == BODY_LAST
                                                    || (phase == PHASE_CANCEL && emit_position == cancel_last));
  assign value_pop = (emit_cancel || (emit_body && uses_value) || emit_tap);

  assign sequence_i = (emit_tap || uses_value) ? $signed(value_head[18:0]) : 19'sd0;
  assign sequence_q = (emit_tap || uses_value) ? $signed(value_head[37:19]) : 19'sd0;

  // emit_odd is kept as a flop of its own, equal to parity ^ emit_position[0], because it
  // selects every bit of the queue head.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      emit_position <= '0;
      emit_word <= '0;
      emit_odd <= 1'b0;
      tap_emit_index <= '0;
    end else begin
      if (cancel_start) begin
        emit_position <= cancel_restore ? GUARD_LAST + 12'd1 : 12'd0;
        emit_word <= first_word;
        emit_odd <= guard_number[0] ^ cancel_restore;
        tap_emit_index <= '0;
      end else if (stream_start) begin
        emit_position <= '0;
        emit_word <= guard_word;
        emit_odd <= guard_number[0];
        tap_emit_index <= '0;
      end else begin
        if (emit_cancel || emit_body) begin
          emit_position <= emit_position + 12'd1;
          emit_odd <= !emit_odd;
          if (emit_odd) begin
            emit_word <= (emit_word == RING_WORD_LAST) ? 12'd0 : emit_word + 12'd1;
          end
        end
        if (emit_tap) begin
          tap_emit_index <= tap_emit_index + 10'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    assert (emit_odd == (parity ^ emit_position[0]));
  end

  //--------------------------------------------------------------------------
  // Result stage: queue sample plus lane value, saturated, a cycle after the emit

  logic               result_valid;
  logic               result_take;
  logic               result_push;
  logic               result_odd;
  logic               result_first;
  logic               result_window_last;
  logic               result_last;
  logic [1:0]         result_kind;
  logic [11:0]        result_word;
  logic               result_leave;
  logic               result_clk;
  logic signed [14:0] result_head_i;
  logic signed [14:0] result_head_q;
  logic signed [18:0] result_sequence_i;
  logic signed [18:0] result_sequence_q;
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic [13:0]        result_i;
  logic [13:0]        result_q;

  // A result waits here while the skid is full or the write-back word is still pending, and
  // the emitter waits with it.
  assign result_leave = result_push ? (skid_count != 2'd2) : (!result_take || assembly_free);
  assign result_free = !result_valid || result_leave;

  ceq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (emit_any),
    .test_enable (scan_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else if (result_free) begin
      result_valid <= emit_any;
    end
  end

  always_ff @(posedge result_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_take <= 1'b0;
      result_push <= 1'b0;
      result_odd <= 1'b0;
      result_first <= 1'b0;
      result_window_last <= 1'b0;
      result_last <= 1'b0;
      result_kind <= KIND_BODY;
      result_word <= '0;
      result_head_i <= '0;
      result_head_q <= '0;
      result_sequence_i <= '0;
      result_sequence_q <= '0;
    end else begin
      result_take <= emit_cancel && (emit_position <= WINDOW_LAST);
      result_push <= emit_body || emit_tap;
      result_odd <= emit_odd;
      result_first <= (emit_position == cancel_first);
      result_window_last <= (emit_position == WINDOW_LAST);
      result_last <= emit_tap ? (tap_emit_index == 10'd1023) : (emit_position == BODY_LAST);
      result_kind <= emit_tap ? KIND_TAP : head_late ? KIND_LATE : KIND_BODY;
      result_word <= emit_word;
      result_head_i <= emit_tap ? 15'sd0 : head_i;
      result_head_q <= emit_tap ? 15'sd0 : head_q;
      result_sequence_i <= sequence_i;
      result_sequence_q <= sequence_q;
    end
  end

  assign total_i = 20'(result_head_i) + 20'(result_sequence_i);
  assign total_q = 20'(result_head_q) + 20'(result_sequence_q);
  assign result_i = saturate14(total_i);
  assign result_q = saturate14(total_q);

  // Residual write-back, one word or a single slot at the ends of the window
  logic        assembly_take;
  logic        even_slot_clk;
  logic        odd_slot_clk;
  logic [27:0] even_slot;
  logic [27:0] odd_slot;

  assign assembly_take = result_valid && result_take && assembly_free;

  ceq_clock_gate u_even_slot_gate (
    .clk         (clk),
    .enable      (assembly_take && !result_odd),
    .test_enable (scan_mode),
    .gated_clk   (even_slot_clk)
  );

  ceq_clock_gate u_odd_slot_gate (
    .clk         (clk),
    .enable      (assembly_take && result_odd),
    .test_enable (scan_mode),
    .gated_clk   (odd_slot_clk)
  );

  always_ff @(posedge even_slot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      even_slot <= '0;
    end else begin
      even_slot <= {result_q, result_i};
    end
  end

  always_ff @(posedge odd_slot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      odd_slot <= '0;
    end else begin
      odd_slot <= {result_q, result_i};
    end
  end

  assign write_data = {odd_slot, even_slot};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      assembly_full <= 1'b0;
      write_word <= '0;
      write_slots <= '0;
    end else begin
      if (assembly_take) begin
        write_word <= result_word;
        if (result_odd) begin
          write_slots <= {1'b1, !result_first};
          assembly_full <= 1'b1;
        end else begin
          write_slots <= 2'b01;
          assembly_full <= result_window_last;
        end
      end else if (write_grant) begin
        assembly_full <= 1'b0;
      end
    end
  end

  assign write_valid = assembly_full;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cancel_done <= 1'b0;
      stream_done <= 1'b0;
      stream_late_set <= 1'b0;
    end else begin
      cancel_done <= (phase == PHASE_CANCEL) && !cancel_done && (emit_position == cancel_last + 12'd1)
                  && !result_valid && !assembly_full;
      stream_done <= result_valid && result_push && result_leave && (result_kind == KIND_TAP) && result_last;
      stream_late_set <= emit_body && head_late;
    end
  end

  //--------------------------------------------------------------------------
  // Skid buffer and port registers

  logic [1:0][30:0] skid_word;
  logic             skid_write;
  logic             skid_read;
  logic             skid_push;
  logic             skid_pop;
  logic [30:0]      skid_in;
  logic [30:0]      skid_head;
  logic [30:0]      port_word;
  logic [30:0]      port_hold;
  logic [30:0]      port_ready_word;
  logic             port_valid;
  logic             port_next_valid;
  logic             restart_pending;

  assign skid_push = result_valid && result_push && (skid_count != 2'd2);
  assign skid_in = {result_last, result_kind, result_q, result_i};
  assign skid_head = skid_word[skid_read];
  assign skid_pop = (skid_count != '0) && (tfm_req_ready || !port_valid);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic        entry_clk;
    logic [30:0] entry_word;

    ceq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push && skid_write == 1'(entry)),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= skid_in;
      end
    end

    assign skid_word[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  // The first word after a reset is the restart, which tells the engine to drop
  // this client's partial body. It enters both mux inputs, so tfm_req_ready still
  // only selects between the two inputs of each port register's mux.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_pending <= 1'b1;
    end else begin
      restart_pending <= 1'b0;
    end
  end

  assign port_ready_word = restart_pending ? {1'b1, KIND_RESTART, 28'd0} : skid_head;
  assign port_hold = port_valid ? port_word : port_ready_word;
  assign port_next_valid = port_valid || (skid_count != '0) || restart_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_word <= '0;
    end else begin
      port_valid <= tfm_req_ready ? ((skid_count != '0) || restart_pending) : port_next_valid;
      port_word <= tfm_req_ready ? port_ready_word : port_hold;
    end
  end

  assign tfm_req_valid = port_valid;
  assign tfm_req_i = port_word[13:0];
  assign tfm_req_q = port_word[27:14];
  assign tfm_req_kind = port_word[29:28];
  assign tfm_req_last = port_word[30];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      body_done <= 1'b0;
    end else begin
      // last word of kind 0 or 2
      body_done <= port_valid && tfm_req_ready && port_word[30] && !port_word[28];
    end
  end

  //--------------------------------------------------------------------------
  // Saturation

  function automatic logic signed [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic [13:0] saturate14(input logic signed [19:0] value);
    if (value > 20'sd8191) begin
      return 14'h1FFF;
    end else if (value < -20'sd8192) begin
      return 14'h2000;
    end else begin
      return value[13:0];
    end
  endfunction

endmodule
