// Frame scheduler
//
// Frame k is processed against the window of guard k+1 in five steps:
// iteration 1, cancel 1 over the window, iteration 2 in pairs of passes 511
// taps apart, cancel 2 with the body stream and the taps, and the restore of
// the next body's head. A frame starts once capture has written the last
// sample of its first pass. Each later pass starts as the lanes drain the one
// before, and in iteration 1 its reads wait for capture. If a newer frame has
// already started when a frame is due, we move on to the newest guard, so that
// no step reads a window that the ring has begun to overwrite. After a reset
// guard 0 is estimated without a body and goes from iteration 2 straight to
// the restore, so that frame 0 finds a history.

module ceq_sched #(
  parameter int NUM_LANES = ceq_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        core_rst_n,

  // configuration, held for the frame
  input  logic [7:0]  config_thr_mult,
  input  logic [1:0]  config_avg_shift,
  input  logic [13:0] config_thr_min,
  output logic [7:0]  thr_mult,
  output logic [1:0]  avg_shift,
  output logic [13:0] thr_min,

  // ring fill
  input  logic [15:0] written_words,
  input  logic [16:0] frame_start_number,
  input  logic [12:0] frame_start_slot,
  input  logic [7:0]  sfi_current,
  input  logic [7:0]  sfi_previous,

  // correlator
  output logic        pass_start,
  output logic [16:0] pass_base_number,
  output logic [11:0] pass_base_word,
  output logic [9:0]  pass_first_tap,
  output logic [6:0]  pass_tap_count,
  output logic        convolve_mode,
  output logic [7:0]  sequence_phase,
  output logic [7:0]  tail_phase,
  input  logic        corr_busy,
  input  logic        corr_start_ready,

  // merge
  output logic        merge_begin,
  output logic        merge_iteration,
  input  logic        merge_done,

  // canceller
  output logic        cancel_start,
  output logic        cancel_restore,
  output logic        stream_start,
  output logic [16:0] guard_number,
  output logic [11:0] guard_word,
  input  logic        cancel_done,
  input  logic        stream_done
);

  localparam int LANES = NUM_LANES;
  localparam int PASSES = (ceq_pkg::NUM_TAPS + LANES - 1) / LANES;
  localparam int PAIRS = (ceq_pkg::SEQ_LEN + 1 + LANES) / LANES;
  localparam int PAIR_PASSES = 2 * PAIRS;
  localparam logic [6:0] PAIR_LAST_TAPS = 7'(ceq_pkg::SEQ_LEN + 2 - (PAIRS - 1) * LANES);
  localparam logic [16:0] FRAME_LEN = 17'(ceq_pkg::FRAME_LEN);
  localparam logic [12:0] RING_LEN = 13'(ceq_pkg::RING_LEN);
  localparam logic [12:0] EXT_LEN = 13'(ceq_pkg::EXT_LEN);
  localparam logic [16:0] PASS_DATA = 17'(ceq_pkg::EXT_LEN + ceq_pkg::SEQ_LEN - 1);

  typedef enum logic [2:0] {
    WAIT_FRAME,
    PASSES_1,
    MERGE_1,
    CANCEL_1,
    PASSES_2,
    MERGE_2,
    STREAM,
    RESTORE
  } state_t;

  state_t      state;
  logic [16:0] base_number;
  logic [12:0] base_slot;
  logic [5:0]  pass_index;
  logic [10:0] next_first_tap;
  logic [6:0]  next_tap_count;
  logic [10:0] plain_first_tap;
  logic [6:0]  plain_tap_count;
  logic [5:0]  pair_number;
  logic [10:0] pair_first_tap;
  logic [16:0] filled;
  logic [16:0] pass_need;
  logic        pass_data_ready;
  logic [16:0] newer_frame;
  logic        frame_overtaken;
  logic        pass_allowed;
  logic        last_pass;
  logic [13:0] pass_slot_sum;
  logic [12:0] pass_slot;
  logic [13:0] next_slot_sum;
  logic [12:0] next_base_slot;
  logic        merge_finished;
  logic        preframe;

  assign guard_number = base_number;
  assign guard_word = base_slot[12:1];

  // Pass geometry: index order in iteration 1. Iteration 2 runs pair 21 (A 504 to 512, B 1015 to
  // 1023) first, then pairs 0 to 20, each pass A (24p to 24p + 23) followed by B (A + 511).
  assign plain_first_tap = 11'(pass_index) * 11'(LANES);
  assign plain_tap_count = ((11'(ceq_pkg::NUM_TAPS) - plain_first_tap) < 11'(LANES))
                         ? 7'(11'(ceq_pkg::NUM_TAPS) - plain_first_tap)
                         : 7'(LANES);
  assign pair_number = (pass_index[5:1] == '0) ? 6'(PAIRS - 1) : 6'(pass_index[5:1]) - 6'd1;
  assign pair_first_tap = 11'(pair_number) * 11'(LANES) + (pass_index[0] ? 11'(ceq_pkg::SEQ_LEN) : 11'd0);
  assign next_first_tap = (state == PASSES_2) ? pair_first_tap : plain_first_tap;
  assign next_tap_count = (state == PASSES_2 && pair_number == 6'(PAIRS - 1)) ? PAIR_LAST_TAPS
                        : (state == PASSES_2) ? 7'(LANES) : plain_tap_count;
  assign last_pass = (state == PASSES_2) ? (pass_index == 6'(PAIR_PASSES - 1)) : (pass_index == 6'(PASSES - 1));

  // The frame may start once window position 727 + NUM_LANES - 1 is written.
  assign filled = {written_words, 1'b0} - base_number;
  assign pass_need = PASS_DATA + 17'(LANES);

  // Registered, so the fill compare has a cycle of its own. It is cleared whenever the base moves,
  // because the value computed in that cycle still belongs to the old base.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_data_ready <= 1'b0;
    end else if ((state == RESTORE && cancel_done) || (state == WAIT_FRAME && frame_overtaken)) begin
      pass_data_ready <= 1'b0;
    end else begin
      pass_data_ready <= $signed(filled) >= $signed(pass_need);
    end
  end
  assign newer_frame = frame_start_number - base_number;
  assign frame_overtaken = !newer_frame[16] && (newer_frame != '0);
  assign pass_allowed = corr_start_ready && !pass_start;

  // Ring slots wrap at 7,168; the sums need one bit more than a slot
  assign pass_slot_sum = {1'b0, base_slot} + 14'(EXT_LEN) + 14'(next_first_tap);
  assign pass_slot = (pass_slot_sum >= {1'b0, RING_LEN}) ? 13'(pass_slot_sum - {1'b0, RING_LEN}) : pass_slot_sum[12:0];
  assign next_slot_sum = {1'b0, base_slot} + 14'(ceq_pkg::FRAME_LEN);
  assign next_base_slot = (next_slot_sum >= {1'b0, RING_LEN}) ? 13'(next_slot_sum - {1'b0, RING_LEN}) : next_slot_sum[12:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= WAIT_FRAME;
      preframe <= 1'b1;
      base_number <= '0;
      base_slot <= '0;
      pass_index <= '0;
      pass_start <= 1'b0;
      pass_base_number <= '0;
      pass_base_word <= '0;
      pass_first_tap <= '0;
      pass_tap_count <= '0;
      convolve_mode <= 1'b0;
      sequence_phase <= '0;
      tail_phase <= '0;
      merge_begin <= 1'b0;
      merge_iteration <= 1'b0;
      cancel_start <= 1'b0;
      cancel_restore <= 1'b0;
      stream_start <= 1'b0;
      thr_mult <= 8'd24;
      avg_shift <= 2'd2;
      thr_min <= 14'd64;
    end else begin
      pass_start <= 1'b0;
      merge_begin <= 1'b0;
      cancel_start <= 1'b0;
      stream_start <= 1'b0;

      case (state)
        WAIT_FRAME: begin
          pass_index <= '0;
          convolve_mode <= 1'b0;
          if (frame_overtaken) begin
            base_number <= frame_start_number;
            base_slot <= frame_start_slot;
          end else if (pass_allowed && pass_data_ready) begin
            state <= PASSES_1;
            sequence_phase <= sfi_current;
            tail_phase <= sfi_previous;
            thr_mult <= config_thr_mult;
            avg_shift <= config_avg_shift;
            thr_min <= config_thr_min;
            merge_begin <= 1'b1;
            merge_iteration <= 1'b0;
          end
        end

        PASSES_1,
        PASSES_2: begin
          if (pass_allowed) begin
            pass_start <= 1'b1;
            pass_base_number <= base_number + 17'(EXT_LEN) + 17'(next_first_tap);
            pass_base_word <= pass_slot[12:1];
            pass_first_tap <= next_first_tap[9:0];
            pass_tap_count <= next_tap_count;
            pass_index <= pass_index + 6'd1;
            if (last_pass && state == PASSES_1) begin
              state <= MERGE_1;
            end else if (last_pass) begin
              state <= MERGE_2;
            end
          end
        end

        MERGE_1: begin
          if (merge_finished && !corr_busy) begin
            state <= CANCEL_1;
            convolve_mode <= 1'b1;
            cancel_restore <= 1'b0;
            cancel_start <= 1'b1;
          end
        end

        CANCEL_1: begin
          if (cancel_done) begin
            state <= PASSES_2;
            convolve_mode <= 1'b0;
            pass_index <= '0;
            merge_begin <= 1'b1;
            merge_iteration <= 1'b1;
          end
        end

        MERGE_2: begin
          if (merge_finished && !corr_busy && preframe) begin
            state <= RESTORE;
            convolve_mode <= 1'b1;
            cancel_restore <= 1'b1;
            cancel_start <= 1'b1;
          end else if (merge_finished && !corr_busy) begin
            state <= STREAM;
            convolve_mode <= 1'b1;
            stream_start <= 1'b1;
          end
        end

        // The head of body k+1 gets its raw samples back once the stream has read body k.
        STREAM: begin
          if (stream_done) begin
            state <= RESTORE;
            cancel_restore <= 1'b1;
            cancel_start <= 1'b1;
          end
        end

        RESTORE: begin
          if (cancel_done) begin
            state <= WAIT_FRAME;
            preframe <= 1'b0;
            convolve_mode <= 1'b0;
            base_number <= base_number + FRAME_LEN;
            base_slot <= next_base_slot;
          end
        end

        default: begin
          state <= WAIT_FRAME;
        end
      endcase
    end
  end

  // The last pass may still be clearing its lanes when the merge finishes.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_finished <= 1'b0;
    end else if (merge_begin) begin
      merge_finished <= 1'b0;
    end else if (merge_done) begin
      merge_finished <= 1'b1;
    end
  end

  // A ring slot has the parity of its sample number, because the ring length is even.
  always @(posedge clk) begin
    if (state == PASSES_1) begin
      assert (pass_slot[0] == base_number[0] ^ next_first_tap[0] ^ 1'b1);
    end
  end

endmodule
